// ============================================================================
// dbf.sv
// Doppler beamformer top level
// ============================================================================

// Lane count from the level's design description
module dbf #(
  parameter int LANES = `DBF_LANES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic        sample_first,
  input  logic [63:0] sample_data,

  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [63:0] beam_data,
  output logic [6:0]  beam_gate,
  output logic [4:0]  beam_pair,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Read by the scan chains, which the layout flow stitches
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int ROTATION    = 8 / LANES;
  localparam int SLOT_BITS   = $clog2(ROTATION);
  localparam int BEAM_BITS   = SLOT_BITS + 3;

  // Advancing edges from a beat to the steering unit's result
  localparam int STEER_EDGES = 8;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic apb_reset_n;

  dbf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  dbf_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================

  logic        command_valid;
  logic        command_restart;
  logic        command_enable;
  logic [23:0] command_offset;
  logic [23:0] command_slope;
  logic        command_clear_frame_error;
  logic        command_clear_ecc_fatal;
  logic        command_clear_counts;
  logic        command_clear_beam_stall;
  logic        command_inject_arm;
  logic [5:0]  command_inject_bit_a;
  logic [5:0]  command_inject_bit_b;
  logic        command_inject_both;
  logic [6:0]  command_inject_gate;
  logic [5:0]  command_inject_beam;
  logic        status_need_config;
  logic        status_running;
  logic        status_clearing;
  logic        status_framed;
  logic        status_frame_error;
  logic        status_ecc_fatal;
  logic        status_inject_armed;
  logic        status_beam_stall;
  logic [15:0] status_ecc_single;
  logic [15:0] status_ecc_double;
  logic [13:0] status_ecc_last;

  dbf_regs #(
    .LANES (LANES)
  ) u_regs (
    .apb_clk                   (apb_clk),
    .apb_rst_n                 (apb_reset_n),
    .apb_psel                  (apb_psel),
    .apb_penable               (apb_penable),
    .apb_pwrite                (apb_pwrite),
    .apb_paddr                 (apb_paddr),
    .apb_pwdata                (apb_pwdata),
    .apb_prdata                (apb_prdata),
    .apb_pready                (apb_pready),
    .apb_pslverr               (apb_pslverr),
    .core_clk                  (core_clk),
    .core_rst_n                (core_reset_n),
    .scan_en                   (scan_en),
    .command_valid             (command_valid),
    .command_restart           (command_restart),
    .command_enable            (command_enable),
    .command_offset            (command_offset),
    .command_slope             (command_slope),
    .command_clear_frame_error (command_clear_frame_error),
    .command_clear_ecc_fatal   (command_clear_ecc_fatal),
    .command_clear_counts      (command_clear_counts),
    .command_clear_beam_stall  (command_clear_beam_stall),
    .command_inject_arm        (command_inject_arm),
    .command_inject_bit_a      (command_inject_bit_a),
    .command_inject_bit_b      (command_inject_bit_b),
    .command_inject_both       (command_inject_both),
    .command_inject_gate       (command_inject_gate),
    .command_inject_beam       (command_inject_beam),
    .status_need_config        (status_need_config),
    .status_running            (status_running),
    .status_clearing           (status_clearing),
    .status_framed             (status_framed),
    .status_frame_error        (status_frame_error),
    .status_ecc_fatal          (status_ecc_fatal),
    .status_inject_armed       (status_inject_armed),
    .status_beam_stall         (status_beam_stall),
    .status_ecc_single         (status_ecc_single),
    .status_ecc_double         (status_ecc_double),
    .status_ecc_last           (status_ecc_last)
  );

  // ==========================================================================
  // Sample input and steering
  // ==========================================================================

  logic        freeze;
  logic        admit;
  logic        framed;
  logic [6:0]  gate_count;
  logic        leave_zero;
  logic        beat_taken;
  logic        beat_first;
  logic        steer_in_valid;
  logic        steer_in_session_start;
  logic        steer_in_leave_zero;
  logic [6:0]  steer_in_gate;

  dbf_sample_in u_sample_in (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .sample_valid        (sample_valid),
    .sample_ready        (sample_ready),
    .sample_first        (sample_first),
    .admit               (admit),
    .framed              (framed),
    .gate_count          (gate_count),
    .leave_zero          (leave_zero),
    .beat_taken          (beat_taken),
    .beat_first          (beat_first),
    .steer_valid         (steer_in_valid),
    .steer_session_start (steer_in_session_start),
    .steer_leave_zero    (steer_in_leave_zero),
    .steer_gate          (steer_in_gate)
  );

  logic [23:0]        config_offset;
  logic [23:0]        config_slope;
  logic               steer_valid;
  logic [6:0]         steer_gate;
  logic signed [25:0] steer_diff_re;
  logic signed [25:0] steer_diff_im;
  logic signed [16:0] steer_leave_re;
  logic signed [16:0] steer_leave_im;

  dbf_steer u_steer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .advance          (!freeze),
    .offset           (config_offset),
    .slope            (config_slope),
    .in_valid         (steer_in_valid),
    .in_session_start (steer_in_session_start),
    .in_leave_zero    (steer_in_leave_zero),
    .in_gate          (steer_in_gate),
    .in_data          (sample_data),
    .out_valid        (steer_valid),
    .out_gate         (steer_gate),
    .out_diff_re      (steer_diff_re),
    .out_diff_im      (steer_diff_im),
    .out_leave_re     (steer_leave_re),
    .out_leave_im     (steer_leave_im)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                        issue_start;
  logic [6:0]                  issue_gate;
  logic                        lane_clock_enable;
  logic                        clear_write;
  logic [9:0]                  clear_address;
  logic                        inject_armed;
  logic [6:0]                  inject_gate;
  logic [5:0]                  inject_beam;
  logic [5:0]                  inject_bit_a;
  logic [5:0]                  inject_bit_b;
  logic                        inject_both;
  logic [LANES-1:0]            inject_fired;
  logic [LANES-1:0]            error_single;
  logic [LANES-1:0]            error_double;
  logic [LANES-1:0][9:0]       error_word;
  logic [LANES-1:0][2:0]       error_bank;
  logic                        freeze_request;
  logic                        window_busy;
  logic                        output_empty;

  dbf_seq #(
    .LANES       (LANES),
    .STEER_EDGES (STEER_EDGES)
  ) u_seq (
    .clk                       (core_clk),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .command_valid             (command_valid),
    .command_restart           (command_restart),
    .command_enable            (command_enable),
    .command_offset            (command_offset),
    .command_slope             (command_slope),
    .command_clear_frame_error (command_clear_frame_error),
    .command_clear_ecc_fatal   (command_clear_ecc_fatal),
    .command_clear_counts      (command_clear_counts),
    .command_inject_arm        (command_inject_arm),
    .command_inject_bit_a      (command_inject_bit_a),
    .command_inject_bit_b      (command_inject_bit_b),
    .command_inject_both       (command_inject_both),
    .command_inject_gate       (command_inject_gate),
    .command_inject_beam       (command_inject_beam),
    .status_need_config        (status_need_config),
    .status_running            (status_running),
    .status_clearing           (status_clearing),
    .status_framed             (status_framed),
    .status_frame_error        (status_frame_error),
    .status_ecc_fatal          (status_ecc_fatal),
    .status_inject_armed       (status_inject_armed),
    .status_ecc_single         (status_ecc_single),
    .status_ecc_double         (status_ecc_double),
    .status_ecc_last           (status_ecc_last),
    .config_offset             (config_offset),
    .config_slope              (config_slope),
    .admit                     (admit),
    .beat_taken                (beat_taken),
    .beat_first                (beat_first),
    .framed                    (framed),
    .gate_count                (gate_count),
    .leave_zero                (leave_zero),
    .issue_start               (issue_start),
    .issue_gate                (issue_gate),
    .lane_clock_enable         (lane_clock_enable),
    .clear_write               (clear_write),
    .clear_address             (clear_address),
    .inject_armed              (inject_armed),
    .inject_gate               (inject_gate),
    .inject_beam               (inject_beam),
    .inject_bit_a              (inject_bit_a),
    .inject_bit_b              (inject_bit_b),
    .inject_both               (inject_both),
    .inject_fired              (inject_fired),
    .error_single              (error_single),
    .error_double              (error_double),
    .error_word                (error_word),
    .error_bank                (error_bank),
    .freeze_request            (freeze_request),
    .window_busy               (window_busy),
    .output_empty              (output_empty),
    .freeze                    (freeze)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]                     lane_clk;
  logic [LANES-1:0][ROTATION-1:0]       lane_bank_read;
  logic [LANES-1:0][ROTATION-1:0]       lane_bank_capture;
  logic [LANES-1:0][ROTATION-1:0]       lane_bank_write;
  logic [LANES-1:0][9:0]                lane_read_address;
  logic [LANES-1:0][9:0]                lane_write_address;
  logic [LANES-1:0][63:0]               lane_write_data;
  logic [LANES-1:0][ROTATION-1:0][54:0] lane_read_data;
  logic [LANES-1:0]                     lane_result_valid;
  logic [LANES-1:0][BEAM_BITS-1:0]      lane_result_beam;
  logic [LANES-1:0][6:0]                lane_result_gate;
  logic [LANES-1:0][47:0]               lane_result_data;
  logic [7:0][54:0]                     bank_read_data;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    dbf_clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (lane_clock_enable),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[l])
    );

    for (genvar i = 0; i < ROTATION; i++) begin : gen_slot
      assign lane_read_data[l][i] = bank_read_data[i * LANES + l];
    end

    dbf_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk            (lane_clk[l]),
      .rst_n          (core_reset_n),
      .start          (issue_start),
      .start_gate     (issue_gate),
      .steer_valid    (steer_valid),
      .steer_gate     (steer_gate),
      .steer_diff_re  (steer_diff_re),
      .steer_diff_im  (steer_diff_im),
      .steer_leave_re (steer_leave_re),
      .steer_leave_im (steer_leave_im),
      .clear_write    (clear_write),
      .clear_address  (clear_address),
      .inject_armed   (inject_armed),
      .inject_gate    (inject_gate),
      .inject_beam    (inject_beam),
      .inject_bit_a   (inject_bit_a),
      .inject_bit_b   (inject_bit_b),
      .inject_both    (inject_both),
      .inject_fired   (inject_fired[l]),
      .bank_read      (lane_bank_read[l]),
      .bank_capture   (lane_bank_capture[l]),
      .bank_write     (lane_bank_write[l]),
      .read_address   (lane_read_address[l]),
      .write_address  (lane_write_address[l]),
      .write_data     (lane_write_data[l]),
      .bank_read_data (lane_read_data[l]),
      .error_single   (error_single[l]),
      .error_double   (error_double[l]),
      .error_word     (error_word[l]),
      .error_bank     (error_bank[l]),
      .result_valid   (lane_result_valid[l]),
      .result_beam    (lane_result_beam[l]),
      .result_gate    (lane_result_gate[l]),
      .result_data    (lane_result_data[l])
    );
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Bank s holds beams k with k mod 8 = s and belongs to lane s mod LANES
  for (genvar s = 0; s < 8; s++) begin : gen_bank
    localparam int LANE = s % LANES;
    localparam int SLOT = s / LANES;

    dbf_bank u_bank (
      .clk           (lane_clk[LANE]),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .read          (lane_bank_read[LANE][SLOT]),
      .capture       (lane_bank_capture[LANE][SLOT]),
      .write         (lane_bank_write[LANE][SLOT]),
      .read_address  (lane_read_address[LANE]),
      .write_address (lane_write_address[LANE]),
      .write_data    (lane_write_data[LANE]),
      .read_data     (bank_read_data[s])
    );
  end

  // ==========================================================================
  // Window and beam output
  // ==========================================================================

  logic        pair_valid;
  logic [63:0] pair_data;
  logic [6:0]  pair_gate;
  logic [4:0]  pair_index;

  dbf_window #(
    .LANES (LANES)
  ) u_window (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .freeze       (freeze),
    .result_valid (lane_result_valid[0]),
    .result_beam  (lane_result_beam[0]),
    .result_gate  (lane_result_gate[0]),
    .result_data  (lane_result_data),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_gate    (pair_gate),
    .pair_index   (pair_index),
    .busy         (window_busy)
  );

  dbf_beam_out u_beam_out (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .freeze         (freeze),
    .stall_clear    (command_valid && command_clear_beam_stall),
    .stall          (status_beam_stall),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_gate      (pair_gate),
    .pair_index     (pair_index),
    .freeze_request (freeze_request),
    .empty          (output_empty),
    .beam_valid     (beam_valid),
    .beam_ready     (beam_ready),
    .beam_data      (beam_data),
    .beam_gate      (beam_gate),
    .beam_pair      (beam_pair)
  );

  assign scan_out = 8'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The lanes run in step, so the window takes its tags from lane 0
  for (genvar l = 1; l < LANES; l++) begin : gen_step_check
    assert property (@(posedge core_clk) disable iff (!core_reset_n)
                     lane_result_valid[l] == lane_result_valid[0]
                     && (!lane_result_valid[0]
                         || (lane_result_beam[l] == lane_result_beam[0]
                             && lane_result_gate[l] == lane_result_gate[0])))
      else $error("lanes out of step");
  end

endmodule
