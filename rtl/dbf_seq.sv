// ============================================================================
// dbf_seq.sv
// Sequencer: framing, gate schedule, restart, clear and status
// ============================================================================

module dbf_seq #(
  parameter  int LANES       = 2,
  parameter  int STEER_EDGES = 4,
  localparam int ROTATION    = 8 / LANES,
  localparam int SLOT_BITS   = $clog2(ROTATION),
  localparam int LANE_BEAMS  = 64 / LANES,
  localparam int LEAD        = STEER_EDGES - 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Commands
  input  logic                  command_valid,
  input  logic                  command_restart,
  input  logic                  command_enable,
  input  logic [23:0]           command_offset,
  input  logic [23:0]           command_slope,
  input  logic                  command_clear_frame_error,
  input  logic                  command_clear_ecc_fatal,
  input  logic                  command_clear_counts,
  input  logic                  command_inject_arm,
  input  logic [5:0]            command_inject_bit_a,
  input  logic [5:0]            command_inject_bit_b,
  input  logic                  command_inject_both,
  input  logic [6:0]            command_inject_gate,
  input  logic [5:0]            command_inject_beam,

  // Status
  output logic                  status_need_config,
  output logic                  status_running,
  output logic                  status_clearing,
  output logic                  status_framed,
  output logic                  status_frame_error,
  output logic                  status_ecc_fatal,
  output logic                  status_inject_armed,
  output logic [15:0]           status_ecc_single,
  output logic [15:0]           status_ecc_double,
  output logic [13:0]           status_ecc_last,

  // Phase law
  output logic [23:0]           config_offset,
  output logic [23:0]           config_slope,

  // Sample link
  output logic                  admit,
  input  logic                  beat_taken,
  input  logic                  beat_first,
  output logic                  framed,
  output logic [6:0]            gate_count,
  output logic                  leave_zero,

  // Lanes
  output logic                  issue_start,
  output logic [6:0]            issue_gate,
  output logic                  lane_clock_enable,
  output logic                  clear_write,
  output logic [9:0]            clear_address,
  output logic                  inject_armed,
  output logic [6:0]            inject_gate,
  output logic [5:0]            inject_beam,
  output logic [5:0]            inject_bit_a,
  output logic [5:0]            inject_bit_b,
  output logic                  inject_both,
  input  logic [LANES-1:0]      inject_fired,
  input  logic [LANES-1:0]      error_single,
  input  logic [LANES-1:0]      error_double,
  input  logic [LANES-1:0][9:0] error_word,
  input  logic [LANES-1:0][2:0] error_bank,

  // Output side
  input  logic                  freeze_request,
  input  logic                  window_busy,
  input  logic                  output_empty,
  output logic                  freeze
);

  // A beat taken at edge B starts its gate in the issue stage at edge
  // B + LEAD, so the steering result arrives as the first beam reaches the
  // lane's product stage. Beats are admitted in the slot that puts that start
  // on slot 0.
  localparam logic [SLOT_BITS-1:0] ADMIT_SLOT = SLOT_BITS'((ROTATION - (LEAD + 1) % ROTATION) % ROTATION);

  // Work counts from the first beam in the issue stage to the last write-back
  localparam logic [6:0] LANE_WORK  = 7'(LANE_BEAMS + 7);
  localparam logic [6:0] ADMIT_WORK = 7'(LEAD + 8);

  typedef enum logic [1:0] {
    RUN   = 2'd0,
    DRAIN = 2'd1,
    CLEAR = 2'd2
  } state_t;

  // ==========================================================================
  // Freeze
  // ==========================================================================

  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze <= 1'b0;
    end else begin
      freeze <= freeze_request;
    end
  end

  assign advance = ~freeze;

  // ==========================================================================
  // Events
  // ==========================================================================

  state_t      state;
  logic        config_enable;
  logic        config_loaded;
  logic        disable_pending;
  logic        fatal_pending;
  logic [6:0]  pulse_count;
  logic        restart_staged;
  logic        restart_enable;
  logic [23:0] restart_offset;
  logic [23:0] restart_slope;
  logic [9:0]  clear_count;
  logic [6:0]  work_count;
  logic [SLOT_BITS-1:0] rotation;
  logic [LEAD-1:0]      start_pipe;

  logic        restart_command;
  logic        disable_command;
  logic        processed;
  logic        boundary;
  logic        fatal_restart;
  logic        drained;
  logic        clear_done;

  // Setting ENABLE always restarts, flagged or not. During a restart, a
  // command without the flag only updates the staged ENABLE.
  assign restart_command = command_valid
                           && (command_restart || (state == RUN && command_enable && !config_enable));
  assign disable_command = command_valid && !restart_command && !command_enable && config_enable;

  assign processed = beat_taken && (framed || beat_first);
  assign boundary  = beat_taken && framed && gate_count == 7'd127;

  // framed and gate_count hold the count before this cycle's beat, so every
  // decision on the pulse counts a beat taken in this cycle as well: a pulse
  // is under way once its gate-0 beat is taken, the framing beat included,
  // until its gate-127 beat
  logic pulse_open;

  assign pulse_open = (processed || (framed && gate_count != 7'd0)) && !boundary;

  // A double error restarts at the next pulse boundary, or at once when no
  // pulse is running
  assign fatal_restart = fatal_pending && (boundary || !(framed || processed) || !config_enable);

  assign drained = start_pipe == '0 && work_count == 7'd0
                   && !window_busy && output_empty;

  assign clear_done = state == CLEAR && advance && clear_count == 10'd1023;

  // ==========================================================================
  // Restart, drain and clear
  // ==========================================================================

  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (restart_command || fatal_restart) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = CLEAR;
        end
      end
      default: begin
        if (clear_done) begin
          state_next = RUN;
        end
      end
    endcase
  end

  // Configuration held for the end of the clear
  logic        staged_next;
  logic        staged_enable_next;
  logic [23:0] staged_offset_next;
  logic [23:0] staged_slope_next;

  always_comb begin
    staged_next        = restart_staged;
    staged_enable_next = restart_enable;
    staged_offset_next = restart_offset;
    staged_slope_next  = restart_slope;
    if (restart_command) begin
      staged_next        = 1'b1;
      staged_enable_next = command_enable;
      staged_offset_next = command_offset;
      staged_slope_next  = command_slope;
    end else if (state == RUN && fatal_restart) begin
      staged_next        = 1'b1;
      staged_enable_next = config_enable && !disable_pending;
      staged_offset_next = config_offset;
      staged_slope_next  = config_slope;
    end else if (state != RUN && command_valid && restart_staged) begin
      // The block is unframed until the restart ends, so a disable is immediate
      staged_enable_next = command_enable;
    end
  end

  logic config_enable_next;

  always_comb begin
    config_enable_next = config_enable;
    if (state == RUN && disable_command && !pulse_open) begin
      config_enable_next = 1'b0;
    end
    if (state == RUN && boundary && disable_pending) begin
      config_enable_next = 1'b0;
    end
    if (clear_done && staged_next) begin
      config_enable_next = staged_enable_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= CLEAR;
      clear_count     <= 10'd0;
      config_enable   <= 1'b0;
      config_loaded   <= 1'b0;
      restart_staged  <= 1'b0;
      disable_pending <= 1'b0;
    end else begin
      state         <= state_next;
      config_enable <= config_enable_next;

      if (state == CLEAR && advance) begin
        clear_count <= clear_count + 1'b1;
      end else if (state != CLEAR) begin
        clear_count <= 10'd0;
      end

      restart_staged <= staged_next;
      if (clear_done) begin
        restart_staged <= 1'b0;
        if (staged_next) begin
          config_loaded <= 1'b1;
        end
      end

      if (state_next == DRAIN || (state == RUN && boundary)) begin
        disable_pending <= 1'b0;
      end else if (state == RUN && disable_command && pulse_open) begin
        disable_pending <= 1'b1;
      end
    end
  end

  // A command that clears ENABLE also clears the staged ENABLE, which covers
  // one that arrives in the cycle in which a double error stages its restart
  always_ff @(posedge clk) begin
    restart_enable <= staged_enable_next && !(command_valid && !command_enable);
  end

  // The staged offset and slope change only on the two restart terms above,
  // and the active ones only at the end of a clear, so both are clock gated
  logic stage_load;
  logic config_load;
  logic stage_clk;
  logic config_clk;

  assign stage_load  = restart_command || (state == RUN && fatal_restart);
  assign config_load = clear_done && staged_next;

  dbf_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  dbf_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge stage_clk) begin
    restart_offset <= staged_offset_next;
    restart_slope  <= staged_slope_next;
  end

  always_ff @(posedge config_clk) begin
    if (config_load) begin
      config_offset <= staged_offset_next;
      config_slope  <= staged_slope_next;
    end
  end

  assign clear_write   = state == CLEAR;
  assign clear_address = clear_count;

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic frame_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed      <= 1'b0;
      gate_count  <= 7'd0;
      pulse_count <= 7'd0;
      frame_error <= 1'b0;
    end else begin
      if (state_next == DRAIN) begin
        framed      <= 1'b0;
        gate_count  <= 7'd0;
        pulse_count <= 7'd0;
      end else if (processed) begin
        framed     <= 1'b1;
        gate_count <= framed ? gate_count + 1'b1 : 7'd1;
        if (boundary && !pulse_count[6]) begin
          pulse_count <= pulse_count + 1'b1;
        end
      end

      if (beat_taken && framed && beat_first != (gate_count == 7'd0)) begin
        frame_error <= 1'b1;
      end else if (command_valid && command_clear_frame_error) begin
        frame_error <= 1'b0;
      end
    end
  end

  // Pulses 0 to 63 after a restart have no leaving sample
  assign leave_zero = !pulse_count[6];

  // ==========================================================================
  // Gate schedule
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation   <= '0;
      start_pipe <= '0;
      work_count <= 7'd0;
    end else if (advance) begin
      rotation   <= rotation + 1'b1;
      start_pipe <= LEAD'({start_pipe, processed});
      if (issue_start) begin
        work_count <= LANE_WORK;
      end else if (work_count != 7'd0) begin
        work_count <= work_count - 1'b1;
      end
    end
  end

  assign issue_start = start_pipe[LEAD-1];

  always_ff @(posedge clk) begin
    if (processed) begin
      issue_gate <= framed ? gate_count : 7'd0;
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  // A beat is admitted only where its gate can start on the next free slot 0
  // with its steering result on time, so the gate latency holds for every
  // arrival pattern
  logic [SLOT_BITS-1:0] rotation_next;
  logic [LEAD-1:0]      start_pipe_next;
  logic [6:0]           work_next;

  always_comb begin
    rotation_next   = rotation;
    start_pipe_next = start_pipe;
    work_next       = work_count;
    if (advance) begin
      rotation_next   = rotation + 1'b1;
      start_pipe_next = LEAD'({start_pipe, processed});
      if (issue_start) begin
        work_next = LANE_WORK;
      end else if (work_count != 7'd0) begin
        work_next = work_count - 1'b1;
      end
    end
  end

  assign admit = !freeze_request && state_next == RUN && config_enable_next
                 && rotation_next == ADMIT_SLOT && start_pipe_next == '0
                 && work_next <= ADMIT_WORK;

  // ==========================================================================
  // Lane clocks
  // ==========================================================================

  // Open from the cycle before the first issue through the last write-back,
  // and through the clear and its final write.
  logic clear_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_tail <= 1'b0;
    end else if (advance) begin
      clear_tail <= clear_write;
    end
  end

  // The freeze stops the lanes and their banks by closing this gate
  assign lane_clock_enable = !freeze && (issue_start || work_count != 7'd0 || clear_write || clear_tail);

  // ==========================================================================
  // Errors
  // ==========================================================================

  logic [1:0]  single_events;
  logic [1:0]  double_events;
  logic        ecc_fatal;
  logic [15:0] ecc_single;
  logic [15:0] ecc_double;
  logic [13:0] ecc_last;
  logic [15:0] single_base;
  logic [15:0] double_base;
  logic [16:0] single_sum;
  logic [16:0] double_sum;

  // A lane's report stays up through a freeze until its next edge, so it is
  // taken in the first advancing cycle only
  logic [LANES-1:0] single_report;
  logic [LANES-1:0] double_report;
  logic [LANES-1:0] fired_report;

  assign single_report = advance ? error_single : '0;
  assign double_report = advance ? error_double : '0;
  assign fired_report  = advance ? inject_fired : '0;

  always_comb begin
    single_events = 2'd0;
    double_events = 2'd0;
    for (int l = 0; l < LANES; l++) begin
      single_events = single_events + 2'(single_report[l]);
      double_events = double_events + 2'(double_report[l]);
    end
  end

  assign single_base = command_valid && command_clear_counts ? 16'd0 : ecc_single;
  assign double_base = command_valid && command_clear_counts ? 16'd0 : ecc_double;
  assign single_sum  = 17'(single_base) + 17'(single_events);
  assign double_sum  = 17'(double_base) + 17'(double_events);

  // Of two errors in one cycle, the higher beam is the later one
  logic [13:0] last_next;
  logic        any_error;

  always_comb begin
    last_next = ecc_last;
    any_error = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (single_report[l] || double_report[l]) begin
        last_next = {double_report[l], error_bank[l], error_word[l]};
        any_error = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_single    <= 16'd0;
      ecc_double    <= 16'd0;
      ecc_last      <= 14'd0;
      ecc_fatal     <= 1'b0;
      fatal_pending <= 1'b0;
    end else begin
      ecc_single <= single_sum[16] ? 16'hFFFF : single_sum[15:0];
      ecc_double <= double_sum[16] ? 16'hFFFF : double_sum[15:0];
      if (any_error) begin
        ecc_last <= last_next;
      end

      if (|double_report) begin
        ecc_fatal <= 1'b1;
      end else if (command_valid && command_clear_ecc_fatal) begin
        ecc_fatal <= 1'b0;
      end

      // A restart already under way clears the banks anyway
      if (state_next != RUN) begin
        fatal_pending <= 1'b0;
      end else if (|double_report) begin
        fatal_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Injection
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
    end else if (command_valid && command_inject_arm) begin
      inject_armed <= 1'b1;
    end else if (|fired_report) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && command_inject_arm) begin
      inject_gate  <= command_inject_gate;
      inject_beam  <= command_inject_beam;
      inject_bit_a <= command_inject_bit_a;
      inject_bit_b <= command_inject_bit_b;
      inject_both  <= command_inject_both;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign status_need_config  = !config_loaded;
  assign status_running      = state == RUN && config_enable;
  assign status_clearing     = state == CLEAR;
  assign status_framed       = framed;
  assign status_frame_error  = frame_error;
  assign status_ecc_fatal    = ecc_fatal;
  assign status_inject_armed = inject_armed;
  assign status_ecc_single   = ecc_single;
  assign status_ecc_double   = ecc_double;
  assign status_ecc_last     = ecc_last;

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n)
                   (issue_start && advance) |-> rotation == SLOT_BITS'(ROTATION - 1))
    else $error("gate start off slot 0");

  assert property (@(posedge clk) disable iff (!rst_n)
                   beat_taken |-> advance && state == RUN && config_enable)
    else $error("beat taken while frozen or stopped");

  assert property (@(posedge clk) disable iff (!rst_n)
                   (state == CLEAR) |-> !freeze && work_count == 7'd0)
    else $error("clear overlaps a frozen or running pipeline");

endmodule
