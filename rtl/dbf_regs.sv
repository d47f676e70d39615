// ============================================================================
// dbf_regs.sv
// APB register file with configuration and status crossings
// ============================================================================

module dbf_regs #(
  parameter int LANES = 2
) (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  // Address bits 1:0 and write data bits 31:30 have no meaning in the map
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        command_valid,
  output logic        command_restart,
  output logic        command_enable,
  output logic [23:0] command_offset,
  output logic [23:0] command_slope,
  output logic        command_clear_frame_error,
  output logic        command_clear_ecc_fatal,
  output logic        command_clear_counts,
  output logic        command_clear_beam_stall,
  output logic        command_inject_arm,
  output logic [5:0]  command_inject_bit_a,
  output logic [5:0]  command_inject_bit_b,
  output logic        command_inject_both,
  output logic [6:0]  command_inject_gate,
  output logic [5:0]  command_inject_beam,
  input  logic        status_need_config,
  input  logic        status_running,
  input  logic        status_clearing,
  input  logic        status_framed,
  input  logic        status_frame_error,
  input  logic        status_ecc_fatal,
  input  logic        status_inject_armed,
  input  logic        status_beam_stall,
  input  logic [15:0] status_ecc_single,
  input  logic [15:0] status_ecc_double,
  input  logic [13:0] status_ecc_last
);

  // ==========================================================================
  // Types and offsets
  // ==========================================================================

  // Fields added after release 2.1 lead, so that the released fields keep
  // their bit positions and their registers keep their names
  typedef struct packed {
    logic        clear_beam_stall;
    logic        restart;
    logic        enable;
    logic [23:0] offset;
    logic [23:0] slope;
    logic        clear_frame_error;
    logic        clear_ecc_fatal;
    logic        clear_counts;
    logic        inject_arm;
    logic [5:0]  inject_bit_a;
    logic [5:0]  inject_bit_b;
    logic        inject_both;
    logic [6:0]  inject_gate;
    logic [5:0]  inject_beam;
  } command_t;

  typedef struct packed {
    logic        beam_stall;
    logic        running;
    logic        clearing;
    logic        framed;
    logic        frame_error;
    logic        ecc_fatal;
    logic        inject_armed;
    logic [15:0] ecc_single;
    logic [15:0] ecc_double;
    logic [13:0] ecc_last;
  } status_t;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CTRL       = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_OFFSET     = 10'h003;
  localparam logic [9:0] WORD_SLOPE      = 10'h004;
  localparam logic [9:0] WORD_ECC_SINGLE = 10'h005;
  localparam logic [9:0] WORD_ECC_DOUBLE = 10'h006;
  localparam logic [9:0] WORD_ECC_LAST   = 10'h007;
  localparam logic [9:0] WORD_ECC_INJECT = 10'h008;

  localparam logic [15:0] ID_PART     = 16'hDBF0;
  localparam logic [7:0]  ID_REVISION = 8'h02;

  // ==========================================================================
  // APB domain
  // ==========================================================================

  // Access decode
  logic [9:0] word;
  logic       mapped;
  logic       write_access;
  logic       write_ctrl;
  logic       write_status;
  logic       write_offset;
  logic       write_slope;
  logic       write_inject;

  assign word         = apb_paddr[11:2];
  assign mapped       = (word <= WORD_ECC_INJECT);
  assign write_access = apb_psel && apb_penable && apb_pwrite && mapped;
  assign write_ctrl   = write_access && (word == WORD_CTRL);
  assign write_status = write_access && (word == WORD_STATUS);
  assign write_offset = write_access && (word == WORD_OFFSET);
  assign write_slope  = write_access && (word == WORD_SLOPE);
  assign write_inject = write_access && (word == WORD_ECC_INJECT);

  // The synchronized reset is released on an APB edge, so it can drive
  // PREADY directly and hold every access phase until the release
  assign apb_pready = apb_rst_n;

  // Configuration registers
  logic        ctrl_enable;
  logic [23:0] offset;
  logic [23:0] slope;
  logic [5:0]  inject_bit_a;
  logic [5:0]  inject_bit_b;
  logic        inject_both;
  logic [6:0]  inject_gate;
  logic [5:0]  inject_beam;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_enable  <= 1'b0;
      offset       <= '0;
      slope        <= '0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_both  <= 1'b0;
      inject_gate  <= '0;
      inject_beam  <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (write_offset) begin
        offset <= apb_pwdata[23:0];
      end
      if (write_slope) begin
        slope <= apb_pwdata[23:0];
      end
      if (write_inject) begin
        inject_bit_a <= apb_pwdata[5:0];
        inject_bit_b <= apb_pwdata[13:8];
        inject_both  <= apb_pwdata[14];
        inject_gate  <= apb_pwdata[22:16];
        inject_beam  <= apb_pwdata[29:24];
      end
    end
  end

  // Command requests of this cycle
  logic new_restart;
  logic new_clear_frame_error;
  logic new_clear_ecc_fatal;
  logic new_clear_counts;
  logic new_clear_beam_stall;
  logic new_inject_arm;
  logic new_command;

  assign new_restart           = write_ctrl && (apb_pwdata[1] || (apb_pwdata[0] && !ctrl_enable));
  assign new_clear_frame_error = write_status && apb_pwdata[3];
  assign new_clear_ecc_fatal   = write_status && apb_pwdata[4];
  assign new_clear_counts      = write_status && apb_pwdata[16];
  assign new_clear_beam_stall  = write_status && apb_pwdata[6];
  assign new_inject_arm        = write_inject && apb_pwdata[15];
  assign new_command           = write_ctrl || new_clear_frame_error || new_clear_ecc_fatal
                                 || new_clear_counts || new_clear_beam_stall || new_inject_arm;

  // Pending command, merged until the holding register takes it
  logic config_load;
  logic pending_command;
  logic pending_restart;
  logic pending_clear_frame_error;
  logic pending_clear_ecc_fatal;
  logic pending_clear_counts;
  logic pending_clear_beam_stall;
  logic pending_inject_arm;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending_command           <= 1'b0;
      pending_restart           <= 1'b0;
      pending_clear_frame_error <= 1'b0;
      pending_clear_ecc_fatal   <= 1'b0;
      pending_clear_counts      <= 1'b0;
      pending_clear_beam_stall  <= 1'b0;
      pending_inject_arm        <= 1'b0;
    end else if (config_load) begin
      pending_command           <= new_command;
      pending_restart           <= new_restart;
      pending_clear_frame_error <= new_clear_frame_error;
      pending_clear_ecc_fatal   <= new_clear_ecc_fatal;
      pending_clear_counts      <= new_clear_counts;
      pending_clear_beam_stall  <= new_clear_beam_stall;
      pending_inject_arm        <= new_inject_arm;
    end else begin
      pending_command           <= pending_command || new_command;
      pending_restart           <= pending_restart || new_restart;
      pending_clear_frame_error <= pending_clear_frame_error || new_clear_frame_error;
      pending_clear_ecc_fatal   <= pending_clear_ecc_fatal || new_clear_ecc_fatal;
      pending_clear_counts      <= pending_clear_counts || new_clear_counts;
      pending_clear_beam_stall  <= pending_clear_beam_stall || new_clear_beam_stall;
      pending_inject_arm        <= pending_inject_arm || new_inject_arm;
    end
  end

  // Configuration sender
  logic config_launch;
  logic config_request;
  logic config_ack_sync;
  logic reload_sync;
  logic config_idle;

  assign config_idle = !config_load && !config_launch && !config_request && !config_ack_sync;

  // The holding register loads one cycle before the request rises, and its
  // enable is a single flip-flop. A reset that strikes the load edge then
  // kills the request, and one that strikes the request edge finds the
  // data already settled.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_load    <= 1'b0;
      config_launch  <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_load    <= config_idle && (pending_command || new_command || reload_sync);
      config_launch  <= config_load;
      config_request <= config_launch || (config_request && !config_ack_sync);
    end
  end

  // Configuration holding register, no reset
  command_t config_hold;

  logic config_hold_clk;

  dbf_clock_gate u_config_hold_gate (
    .clk       (apb_clk),
    .enable    (config_load),
    .scan_en   (scan_en),
    .gated_clk (config_hold_clk)
  );

  always_ff @(posedge config_hold_clk) begin
    if (config_load) begin
      config_hold.restart           <= pending_restart || reload_sync;
      config_hold.enable            <= ctrl_enable;
      config_hold.offset            <= offset;
      config_hold.slope             <= slope;
      config_hold.clear_frame_error <= pending_clear_frame_error;
      config_hold.clear_ecc_fatal   <= pending_clear_ecc_fatal;
      config_hold.clear_counts      <= pending_clear_counts;
      config_hold.clear_beam_stall  <= pending_clear_beam_stall;
      config_hold.inject_arm        <= pending_inject_arm;
      config_hold.inject_bit_a      <= inject_bit_a;
      config_hold.inject_bit_b      <= inject_bit_b;
      config_hold.inject_both       <= inject_both;
      config_hold.inject_gate       <= inject_gate;
      config_hold.inject_beam       <= inject_beam;
    end
  end

  // Status receiver
  logic    status_request;
  logic    status_request_sync;
  logic    status_seen;
  logic    status_capture;
  status_t status_hold;
  status_t status_copy;

  dbf_sync u_status_request_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  assign status_capture = status_request_sync && !status_seen;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_request_sync;
    end
  end

  logic status_copy_clk;

  dbf_clock_gate u_status_copy_gate (
    .clk       (apb_clk),
    .enable    (status_capture),
    .scan_en   (scan_en),
    .gated_clk (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_copy <= '0;
    end else if (status_capture) begin
      status_copy <= status_hold;
    end
  end

  // Read data
  logic        config_busy;
  logic [7:0]  revision;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_error;

  assign config_busy = pending_command || config_load || config_launch || config_request
                       || config_ack_sync;

  dbf_revision #(
    .VALUE (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: begin
        read_value = {ID_PART, revision, 8'(LANES)};
      end
      WORD_CTRL: begin
        read_value[0] = ctrl_enable;
      end
      WORD_STATUS: begin
        read_value[0] = status_copy.running;
        read_value[1] = status_copy.clearing;
        read_value[2] = status_copy.framed;
        read_value[3] = status_copy.frame_error;
        read_value[4] = status_copy.ecc_fatal;
        read_value[5] = status_copy.inject_armed;
        read_value[6] = status_copy.beam_stall;
        read_value[8] = config_busy;
      end
      WORD_OFFSET: begin
        read_value[23:0] = offset;
      end
      WORD_SLOPE: begin
        read_value[23:0] = slope;
      end
      WORD_ECC_SINGLE: begin
        read_value[15:0] = status_copy.ecc_single;
      end
      WORD_ECC_DOUBLE: begin
        read_value[15:0] = status_copy.ecc_double;
      end
      WORD_ECC_LAST: begin
        read_value[12:0] = status_copy.ecc_last[12:0];
        read_value[16]   = status_copy.ecc_last[13];
      end
      WORD_ECC_INJECT: begin
        read_value[5:0]   = inject_bit_a;
        read_value[13:8]  = inject_bit_b;
        read_value[14]    = inject_both;
        read_value[15]    = status_copy.inject_armed;
        read_value[22:16] = inject_gate;
        read_value[29:24] = inject_beam;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Read data and error are registered while PSEL is high, so the output
  // leaves from a flip-flop. They have no reset because an access phase
  // held across the reset release must still return the current value.
  always_ff @(posedge apb_clk) begin
    read_error <= apb_psel && !mapped;
    if (apb_psel) begin
      read_data <= read_value;
    end
  end

  assign apb_prdata  = read_data;
  assign apb_pslverr = read_error;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // Configuration receiver
  logic     config_request_sync;
  logic     config_seen;
  logic     config_capture;
  command_t command;

  dbf_sync u_config_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  // The acknowledge is the request synchronizer's output itself, which
  // saves one flip-flop stage of latency in each direction
  dbf_sync u_config_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (config_request_sync),
    .sync_out (config_ack_sync)
  );

  assign config_capture = config_request_sync && !config_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_seen   <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      config_seen   <= config_request_sync;
      command_valid <= config_capture;
    end
  end

  logic command_clk;

  dbf_clock_gate u_command_gate (
    .clk       (core_clk),
    .enable    (config_capture),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (config_capture) begin
      command <= config_hold;
    end
  end

  assign command_restart           = command.restart;
  assign command_enable            = command.enable;
  assign command_offset            = command.offset;
  assign command_slope             = command.slope;
  assign command_clear_frame_error = command.clear_frame_error;
  assign command_clear_ecc_fatal   = command.clear_ecc_fatal;
  assign command_clear_counts      = command.clear_counts;
  assign command_clear_beam_stall  = command.clear_beam_stall;
  assign command_inject_arm        = command.inject_arm;
  assign command_inject_bit_a      = command.inject_bit_a;
  assign command_inject_bit_b      = command.inject_bit_b;
  assign command_inject_both       = command.inject_both;
  assign command_inject_gate       = command.inject_gate;
  assign command_inject_beam       = command.inject_beam;

  // Reload after a core reset alone. The request is masked once a restart
  // command has been taken, so it falls two core cycles after the capture.
  // The APB side needs four of its own edges after the acknowledge to become
  // idle, so it never sends the reload twice, however long the core holds
  // status_need_config.
  logic configured;
  logic reload_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      configured     <= 1'b0;
      reload_request <= 1'b0;
    end else begin
      if (command_valid && command_restart) begin
        configured <= 1'b1;
      end
      reload_request <= status_need_config && !configured;
    end
  end

  dbf_sync u_reload_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (reload_request),
    .sync_out (reload_sync)
  );

  // Status sender, same sequence as the configuration sender
  logic status_load;
  logic status_launch;
  logic status_ack_sync;
  logic status_idle;

  dbf_sync u_status_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (status_request_sync),
    .sync_out (status_ack_sync)
  );

  assign status_idle = !status_load && !status_launch && !status_request && !status_ack_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_load    <= 1'b0;
      status_launch  <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_load    <= status_idle;
      status_launch  <= status_load;
      status_request <= status_launch || (status_request && !status_ack_sync);
    end
  end

  // Status holding register, no reset
  logic status_hold_clk;

  dbf_clock_gate u_status_hold_gate (
    .clk       (core_clk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .gated_clk (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    if (status_load) begin
      status_hold.running      <= status_running;
      status_hold.clearing     <= status_clearing;
      status_hold.framed       <= status_framed;
      status_hold.frame_error  <= status_frame_error;
      status_hold.ecc_fatal    <= status_ecc_fatal;
      status_hold.inject_armed <= status_inject_armed;
      status_hold.beam_stall   <= status_beam_stall;
      status_hold.ecc_single   <= status_ecc_single;
      status_hold.ecc_double   <= status_ecc_double;
      status_hold.ecc_last     <= status_ecc_last;
    end
  end

endmodule
