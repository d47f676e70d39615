// ============================================================================
// dbf_regs_tb.sv
// Unit testbench of the register file and its crossings
// ============================================================================

`timescale 1ns / 1ps

module dbf_regs_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      LANES         = 2;
  localparam realtime APB_PERIOD    = 20.0;
  localparam realtime CORE_PERIOD   = 9.43;
  localparam realtime RESET_LENGTH  = 80.0;
  localparam realtime COMMAND_LIMIT = 12.0 * APB_PERIOD + 6.0 * CORE_PERIOD;
  localparam realtime STATUS_LIMIT  = 20.0 * APB_PERIOD;
  localparam int      RESET_TRIALS  = 120;
  localparam int      STATUS_TRIALS = 40;
  localparam int      ERROR_LIMIT   = 20;
  localparam realtime WATCHDOG      = 3_000_000.0;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CTRL       = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_OFFSET     = 10'h003;
  localparam logic [9:0] WORD_SLOPE      = 10'h004;
  localparam logic [9:0] WORD_ECC_SINGLE = 10'h005;
  localparam logic [9:0] WORD_ECC_DOUBLE = 10'h006;
  localparam logic [9:0] WORD_ECC_LAST   = 10'h007;
  localparam logic [9:0] WORD_ECC_INJECT = 10'h008;

  localparam logic [31:0] ID_VALUE    = 32'hDBF0_0200 | 32'(LANES);
  localparam logic [31:0] STATUS_MASK = 32'hFFFF_FEFF;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic        enable;
    logic [23:0] offset;
    logic [23:0] slope;
    logic [5:0]  bit_a;
    logic [5:0]  bit_b;
    logic        both;
    logic [6:0]  gate;
    logic [5:0]  beam;
  } values_t;

  typedef struct packed {
    logic restart;
    logic clear_frame_error;
    logic clear_ecc_fatal;
    logic clear_counts;
    logic clear_beam_stall;
    logic inject_arm;
  } flags_t;

  typedef struct packed {
    values_t values;
    flags_t  flags;
    logic    command;
    logic    apb_reset;
    logic    core_reset;
  } event_t;

  localparam flags_t RESTART_ONLY = flags_t'(6'b100000);

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic        apb_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        apb_reset_n_raw;
  logic        core_reset_n_raw;
  logic        apb_rst_n;
  logic        core_rst_n;
  realtime     core_stretch = 0.0;
  logic        scan_en = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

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

  logic        status_need_config = 1'b0;
  logic        status_running = 1'b0;
  logic        status_clearing = 1'b0;
  logic        status_framed = 1'b0;
  logic        status_frame_error = 1'b0;
  logic        status_ecc_fatal = 1'b0;
  logic        status_inject_armed = 1'b0;
  logic        status_beam_stall = 1'b0;
  logic [15:0] status_ecc_single = '0;
  logic [15:0] status_ecc_double = '0;
  logic [13:0] status_ecc_last = '0;

  dbf_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_reset_n_raw),
    .scan_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  dbf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n_raw),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  dbf_regs #(
    .LANES (LANES)
  ) dut (
    .apb_clk                   (apb_clk),
    .apb_rst_n                 (apb_rst_n),
    .apb_psel                  (apb_psel),
    .apb_penable               (apb_penable),
    .apb_pwrite                (apb_pwrite),
    .apb_paddr                 (apb_paddr),
    .apb_pwdata                (apb_pwdata),
    .apb_prdata                (apb_prdata),
    .apb_pready                (apb_pready),
    .apb_pslverr               (apb_pslverr),
    .core_clk                  (core_clk),
    .core_rst_n                (core_rst_n),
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

  // Edges of both clocks fall on a 5 ps grid. Stimulus that is asynchronous
  // to them is placed 2 or 3 ps off that grid, so that no event of the
  // bench ever shares a time step with a clock edge.
  task automatic run_apb_clock();
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;
    end
  endtask

  task automatic run_core_clock(input realtime start);
    #(start);
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0 + core_stretch);
      core_stretch = 0.0;
      core_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Random numbers and errors
  // ==========================================================================

  logic [63:0] random_state;
  int          errors = 0;
  int          commands_received = 0;
  int          apb_resets = 0;
  int          core_resets = 0;
  int          resets_in_transfer = 0;
  int          repeats = 0;
  realtime     worst_command_latency = 0.0;
  realtime     worst_status_latency = 0.0;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // A random delay on the 5 ps grid of the clock edges, plus skew_ps
  function automatic realtime random_offgrid(input int max_ns, input int skew_ps);
    return real'(5 * random_range(0, max_ns * 200) + skew_ps) / 1000.0;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%0.3f ns] ERROR: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("commands %0d, APB resets %0d, core resets %0d, %0d of them during a transfer",
             commands_received, apb_resets, core_resets, resets_in_transfer);
    $display("commands repeated after a core reset %0d", repeats);
    $display("worst command latency %0.1f ns, worst status latency %0.1f ns",
             worst_command_latency, worst_status_latency);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  endtask

  always @(errors) begin
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  end

  initial begin : watchdog
    #(WATCHDOG);
    fail("watchdog expired");
    finish_run();
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Every APB write and every reset is an event that holds the register
  // values after it. A command must carry exactly the values of one event
  // and the flags written since the previous command. Flags written before
  // a reset of either side may be lost, and an APB reset also discards
  // every command that has not been sent. Commands with equal content make
  // the match ambiguous, so every event that may have been the last one
  // delivered stays marked in possible.
  values_t mirror = '0;
  event_t  events[$];
  logic    possible[$];
  logic    reload_credit = 1'b0;
  logic    repeat_allowed = 1'b0;
  values_t last_values = '0;
  flags_t  last_flags = '0;
  realtime last_write_time = 0.0;
  realtime last_command_time = 0.0;

  function automatic void add_event(input flags_t flags, input logic command,
                                    input logic apb_reset, input logic core_reset);
    event_t entry;
    entry.values     = mirror;
    entry.flags      = flags;
    entry.command    = command;
    entry.apb_reset  = apb_reset;
    entry.core_reset = core_reset;
    events.push_back(entry);
    possible.push_back(1'b0);
  endfunction

  function automatic void record_write(input logic [11:0] address, input logic [31:0] data);
    flags_t flags;
    logic   command;
    flags   = '0;
    command = 1'b0;
    case (address[11:2])
      WORD_CTRL: begin
        flags.restart = data[1] || (data[0] && !mirror.enable);
        mirror.enable = data[0];
        command       = 1'b1;
      end
      WORD_STATUS: begin
        flags.clear_frame_error = data[3];
        flags.clear_ecc_fatal   = data[4];
        flags.clear_counts      = data[16];
        flags.clear_beam_stall  = data[6];
        command                 = data[3] || data[4] || data[6] || data[16];
      end
      WORD_OFFSET: begin
        mirror.offset = data[23:0];
      end
      WORD_SLOPE: begin
        mirror.slope = data[23:0];
      end
      WORD_ECC_INJECT: begin
        mirror.bit_a     = data[5:0];
        mirror.bit_b     = data[13:8];
        mirror.both      = data[14];
        mirror.gate      = data[22:16];
        mirror.beam      = data[29:24];
        flags.inject_arm = data[15];
        command          = data[15];
      end
      default: begin
      end
    endcase
    add_event(flags, command, 1'b0, 1'b0);
    if (command) begin
      last_write_time = $realtime;
    end
  endfunction

  function automatic void check_command(input values_t values, input flags_t flags);
    logic   reached[$];
    logic   any;
    flags_t allowed;
    flags_t required;
    flags_t credit;
    logic   has_command;

    credit = reload_credit ? RESTART_ONLY : flags_t'(0);
    any    = 1'b0;
    for (int index = 0; index < events.size(); index++) begin
      reached.push_back(1'b0);
    end

    for (int start = 0; start < events.size(); start++) begin
      if (possible[start]) begin
        allowed     = '0;
        required    = '0;
        has_command = 1'b0;
        for (int index = start; index < events.size(); index++) begin
          if (index > start) begin
            if (events[index].apb_reset) begin
              allowed     = '0;
              required    = '0;
              has_command = 1'b0;
            end else if (events[index].core_reset) begin
              required = '0;
            end else begin
              allowed     = allowed | events[index].flags;
              required    = required | events[index].flags;
              has_command = has_command || events[index].command;
            end
          end
          if (values == events[index].values
              && (required & ~flags) == '0
              && (flags & ~(allowed | credit)) == '0
              && (has_command || (flags.restart && reload_credit))) begin
            reached[index] = 1'b1;
            any            = 1'b1;
          end
        end
      end
    end

    if (any) begin
      possible = reached;
    end else if (repeat_allowed && values == last_values && flags == last_flags) begin
      repeats++;
    end else begin
      fail($sformatf("command matches no register state: values %h flags %b", values, flags));
    end

    if (flags.restart) begin
      reload_credit = 1'b0;
    end
    repeat_allowed = 1'b0;
    last_values    = values;
    last_flags     = flags;
  endfunction

  function automatic void check_all_delivered();
    logic delivered;
    logic waiting;
    delivered = 1'b0;
    for (int start = 0; start < events.size(); start++) begin
      if (possible[start]) begin
        waiting = 1'b0;
        for (int index = start + 1; index < events.size(); index++) begin
          if (events[index].apb_reset || events[index].core_reset) begin
            waiting = 1'b0;
          end else if (events[index].command) begin
            waiting = 1'b1;
          end
        end
        if (!waiting) begin
          delivered = 1'b1;
        end
      end
    end
    if (!delivered) begin
      fail("a written command never reached the core");
    end
  endfunction

  // ==========================================================================
  // APB master and monitor
  // ==========================================================================

  logic        apb_done = 1'b0;
  logic [31:0] apb_done_data;
  logic        apb_done_error;
  realtime     apb_done_time;

  function automatic logic mapped_address(input logic [11:0] address);
    return address[11:2] <= WORD_ECC_INJECT;
  endfunction

  always @(posedge apb_clk) begin
    if (apb_pready !== apb_rst_n) begin
      fail("PREADY does not follow the APB reset");
    end
    if (apb_psel && apb_penable && apb_pready) begin
      apb_done       = 1'b1;
      apb_done_data  = apb_prdata;
      apb_done_error = apb_pslverr;
      apb_done_time  = $realtime;
      if (apb_pwrite && mapped_address(apb_paddr)) begin
        record_write(apb_paddr, apb_pwdata);
      end
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_value);
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    apb_done    = 1'b0;
    while (!apb_done) begin
      @(posedge apb_clk);
      #1;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    read_value  = apb_done_data;
    if (apb_done_error !== !mapped_address(address)) begin
      fail($sformatf("PSLVERR %b at offset %h", apb_done_error, address));
    end
    if (!write && $isunknown(read_value)) begin
      fail($sformatf("unknown read data at offset %h", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) begin
      @(posedge apb_clk);
    end
    #1;
  endtask

  // ==========================================================================
  // Core responder
  // ==========================================================================

  // The responder stands in for the core. It raises status_need_config a
  // while after its reset, drops it some time after a restart command, and
  // applies the clear and arm flags to its status.
  logic core_loaded = 1'b0;
  logic long_need_config = 1'b0;
  logic previous_valid = 1'b0;
  int   ready_countdown = 0;
  int   hold_countdown = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_need_config  <= 1'b0;
      status_running      <= 1'b0;
      status_clearing     <= 1'b0;
      status_framed       <= 1'b0;
      status_frame_error  <= 1'b0;
      status_ecc_fatal    <= 1'b0;
      status_inject_armed <= 1'b0;
      status_beam_stall   <= 1'b0;
      status_ecc_single   <= '0;
      status_ecc_double   <= '0;
      status_ecc_last     <= '0;
      core_loaded         = 1'b0;
      previous_valid      = 1'b0;
      ready_countdown     = random_range(2, 40);
      hold_countdown      = 0;
    end else begin
      if (command_valid) begin
        if (previous_valid) begin
          fail("command_valid high for more than one cycle");
        end
        commands_received++;
        last_command_time = $realtime;
        check_command({command_enable, command_offset, command_slope, command_inject_bit_a,
                       command_inject_bit_b, command_inject_both, command_inject_gate,
                       command_inject_beam},
                      {command_restart, command_clear_frame_error, command_clear_ecc_fatal,
                       command_clear_counts, command_clear_beam_stall, command_inject_arm});
        if (command_clear_frame_error) begin
          status_frame_error <= 1'b0;
        end
        if (command_clear_ecc_fatal) begin
          status_ecc_fatal <= 1'b0;
        end
        if (command_clear_counts) begin
          status_ecc_single <= '0;
          status_ecc_double <= '0;
        end
        if (command_clear_beam_stall) begin
          status_beam_stall <= 1'b0;
        end
        if (command_inject_arm) begin
          status_inject_armed <= 1'b1;
        end
        if (command_restart && !core_loaded) begin
          core_loaded    = 1'b1;
          hold_countdown = long_need_config ? random_range(300, 600) : random_range(0, 20);
        end
      end
      previous_valid = command_valid;

      if (ready_countdown > 0) begin
        ready_countdown--;
        if (ready_countdown == 0 && !core_loaded) begin
          status_need_config <= 1'b1;
          reload_credit = 1'b1;
        end
      end
      if (status_need_config && core_loaded) begin
        if (hold_countdown == 0) begin
          status_need_config <= 1'b0;
        end else begin
          hold_countdown--;
        end
      end
    end
  end

  // ==========================================================================
  // Checks and helpers
  // ==========================================================================

  function automatic logic [31:0] expected_read(input logic [9:0] word);
    logic [31:0] value;
    value = '0;
    case (word)
      WORD_ID: begin
        value = ID_VALUE;
      end
      WORD_CTRL: begin
        value[0] = mirror.enable;
      end
      WORD_STATUS: begin
        value[6:0] = {status_beam_stall, status_inject_armed, status_ecc_fatal, status_frame_error,
                      status_framed, status_clearing, status_running};
      end
      WORD_OFFSET: begin
        value[23:0] = mirror.offset;
      end
      WORD_SLOPE: begin
        value[23:0] = mirror.slope;
      end
      WORD_ECC_SINGLE: begin
        value[15:0] = status_ecc_single;
      end
      WORD_ECC_DOUBLE: begin
        value[15:0] = status_ecc_double;
      end
      WORD_ECC_LAST: begin
        value[12:0] = status_ecc_last[12:0];
        value[16]   = status_ecc_last[13];
      end
      WORD_ECC_INJECT: begin
        value[5:0]   = mirror.bit_a;
        value[13:8]  = mirror.bit_b;
        value[14]    = mirror.both;
        value[15]    = status_inject_armed;
        value[22:16] = mirror.gate;
        value[29:24] = mirror.beam;
      end
      default: begin
      end
    endcase
    return value;
  endfunction

  task automatic check_register(input logic [9:0] word);
    logic [31:0] value;
    logic [31:0] mask;
    mask = (word == WORD_STATUS) ? STATUS_MASK : 32'hFFFF_FFFF;
    apb_read({word, 2'b00}, value);
    if ((value & mask) !== (expected_read(word) & mask)) begin
      fail($sformatf("word %0d reads %h, expected %h", word, value, expected_read(word) & mask));
    end
  endtask

  task automatic check_all_registers();
    for (int word = 0; word <= int'(WORD_ECC_INJECT); word++) begin
      check_register(10'(word));
    end
  endtask

  task automatic wait_config_idle();
    logic [31:0] value;
    int          reads;
    reads = 0;
    do begin
      apb_read({WORD_STATUS, 2'b00}, value);
      reads++;
    end while (value[8] && reads < 200);
    if (value[8]) begin
      fail("CONFIG_BUSY does not fall");
    end
  endtask

  // Idle on both sides, every command delivered and the status refreshed
  task automatic settle();
    int cycles;
    cycles = 0;
    while ((!core_loaded || status_need_config || !core_rst_n) && cycles < 2000) begin
      wait_apb(1);
      cycles++;
    end
    if (!core_loaded || status_need_config) begin
      fail("the core never received its configuration");
    end
    wait_config_idle();
    wait_apb(40);
    if (dut.pending_command || dut.config_load || dut.config_launch || dut.config_request
        || dut.config_ack_sync || dut.config_request_sync) begin
      fail("configuration handshake not idle");
    end
    check_all_delivered();
  endtask

  task automatic pulse_reset(input logic apb_side);
    if (dut.config_load || dut.config_launch || dut.config_request || dut.config_ack_sync
        || dut.config_request_sync) begin
      resets_in_transfer++;
    end
    if (apb_side) begin
      apb_reset_n_raw = 1'b0;
      mirror          = '0;
      add_event('0, 1'b0, 1'b1, 1'b0);
      apb_resets++;
    end else begin
      core_reset_n_raw = 1'b0;
      add_event('0, 1'b0, 1'b0, 1'b1);
      repeat_allowed   = 1'b1;
      core_resets++;
    end
    #(RESET_LENGTH);
    apb_reset_n_raw  = 1'b1;
    core_reset_n_raw = 1'b1;
  endtask

  task automatic random_command_write(input logic command_only);
    logic [31:0] data;
    data = random_word();
    case (random_range(0, command_only ? 2 : 5))
      0: begin
        apb_write({WORD_CTRL, 2'b00}, data);
      end
      1: begin
        data[3]  = data[3] || data[5];
        data[16] = data[16] || !data[3] && !data[4];
        apb_write({WORD_STATUS, 2'b00}, data);
      end
      2: begin
        data[15] = 1'b1;
        apb_write({WORD_ECC_INJECT, 2'b00}, data);
      end
      3: begin
        apb_write({WORD_OFFSET, 2'b00}, data);
      end
      4: begin
        apb_write({WORD_SLOPE, 2'b00}, data);
      end
      default: begin
        data[15] = 1'b0;
        apb_write({WORD_ECC_INJECT, 2'b00}, data);
      end
    endcase
  endtask

  // Change every status input at a time off the clock grid, then poll one
  // register until it shows the new value
  task automatic status_trial(input logic [9:0] word);
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [31:0] old_value;
    realtime     change_time;
    realtime     latency;

    mask   = (word == WORD_STATUS) ? STATUS_MASK : 32'hFFFF_FFFF;
    old_value = expected_read(word) & mask;
    @(posedge apb_clk);
    #(random_offgrid(19, 3));
    change_time = $realtime;
    do begin
      {status_running, status_clearing, status_framed, status_frame_error, status_ecc_fatal,
       status_inject_armed, status_beam_stall} = 7'(random_word());
      status_ecc_single = 16'(random_word());
      status_ecc_double = 16'(random_word());
      status_ecc_last   = 14'(random_word());
    end while ((expected_read(word) & mask) == old_value);
    expected = expected_read(word) & mask;

    do begin
      apb_read({word, 2'b00}, value);
    end while ((value & mask) != expected && apb_done_time - change_time < 2.0 * STATUS_LIMIT);
    latency = apb_done_time - change_time;
    if (latency > worst_status_latency) begin
      worst_status_latency = latency;
    end
    if ((value & mask) != expected) begin
      fail($sformatf("word %0d never showed the new status %h", word, expected));
    end else if (latency > STATUS_LIMIT) begin
      fail($sformatf("status reached word %0d after %0.1f ns", word, latency));
    end
  endtask

  function automatic logic [9:0] random_status_word();
    case (random_range(0, 4))
      0: return WORD_STATUS;
      1: return WORD_ECC_SINGLE;
      2: return WORD_ECC_DOUBLE;
      3: return WORD_ECC_LAST;
      default: return WORD_ECC_INJECT;
    endcase
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    logic [31:0] value;
    $display("reset values");
    for (int word = 0; word <= int'(WORD_ECC_INJECT); word++) begin
      apb_read({10'(word), 2'b00}, value);
      if (value !== ((word == 0) ? ID_VALUE : 32'h0)) begin
        fail($sformatf("word %0d resets to %h", word, value));
      end
    end
  endtask

  task automatic test_access_types();
    logic [31:0] value;
    $display("access types");

    apb_write({WORD_ID, 2'b00}, 32'hFFFF_FFFF);
    apb_write({WORD_ECC_SINGLE, 2'b00}, 32'hFFFF_FFFF);
    apb_write({WORD_ECC_DOUBLE, 2'b00}, 32'hFFFF_FFFF);
    apb_write({WORD_ECC_LAST, 2'b00}, 32'hFFFF_FFFF);
    apb_write({WORD_OFFSET, 2'b00}, 32'hFFFF_FFFF);
    apb_write({WORD_SLOPE, 2'b00}, 32'hA5C3_9617);
    apb_write({WORD_ECC_INJECT, 2'b00}, 32'hFFFF_7FFF);
    check_all_registers();
    settle();

    apb_write({WORD_CTRL, 2'b00}, 32'hFFFF_FFFF);
    apb_read({WORD_CTRL, 2'b00}, value);
    if (value !== 32'h1) begin
      fail($sformatf("CTRL reads %h after writing all ones", value));
    end
    settle();
    apb_write({WORD_CTRL, 2'b00}, 32'hFFFF_FFFD);
    settle();
    apb_write({WORD_CTRL, 2'b00}, 32'h0000_0002);
    settle();
    check_register(WORD_CTRL);

    @(posedge core_clk);
    #0.003;
    status_frame_error = 1'b1;
    status_ecc_fatal   = 1'b1;
    status_beam_stall  = 1'b1;
    status_running     = 1'b1;
    status_framed      = 1'b1;
    status_ecc_single  = 16'd5;
    status_ecc_double  = 16'd7;
    status_ecc_last    = 14'h2ABC;
    wait_apb(30);
    check_all_registers();

    apb_write({WORD_STATUS, 2'b00}, 32'hFFFE_FFE7);
    settle();
    check_all_registers();
    if (!status_frame_error || !status_ecc_fatal) begin
      fail("a write of zero to a W1C bit cleared it");
    end
    if (status_beam_stall) begin
      fail("BEAM_STALL not cleared");
    end
    apb_write({WORD_STATUS, 2'b00}, 32'h0000_0008);
    settle();
    check_all_registers();
    if (status_frame_error || !status_ecc_fatal) begin
      fail("FRAME_ERROR not cleared alone");
    end
    apb_write({WORD_STATUS, 2'b00}, 32'h0001_0010);
    settle();
    check_all_registers();
    if (status_ecc_fatal || status_ecc_single != 0 || status_ecc_double != 0) begin
      fail("ECC_FATAL and the counters not cleared");
    end

    apb_write({WORD_ECC_INJECT, 2'b00}, 32'h1B45_A912);
    settle();
    check_all_registers();
    if (!status_inject_armed) begin
      fail("injection not armed");
    end
  endtask

  task automatic test_unmapped();
    logic [11:0] address;
    logic [31:0] value;
    $display("unmapped offsets");
    for (int trial = 0; trial < 16; trial++) begin
      case (trial)
        0: address = 12'h024;
        1: address = 12'h028;
        2: address = 12'h040;
        3: address = 12'h800;
        4: address = 12'hFFC;
        5: address = 12'h027;
        default: address = 12'(random_range(12'h024, 12'hFFF));
      endcase
      apb_read(address, value);
      if (value !== 32'h0) begin
        fail($sformatf("unmapped offset %h reads %h", address, value));
      end
      apb_write(address, 32'hFFFF_FFFF);
      apb_write(address, 32'h0000_0000);
    end
    settle();
    check_all_registers();

    $display("ignored address bits");
    apb_write(12'h00F, 32'h0012_3456);
    apb_read(12'h00E, value);
    if (value !== 32'h0012_3456) begin
      fail($sformatf("OFFSET through offset 0x00F reads %h", value));
    end
    apb_write(12'h005, 32'h0000_0001);
    settle();
    check_all_registers();
  endtask

  task automatic test_commands();
    realtime     start;
    realtime     latency;
    logic [31:0] value;
    int          received;
    $display("single commands");
    for (int trial = 0; trial < 40; trial++) begin
      received = commands_received;
      random_command_write(1'b0);
      if (events[events.size() - 1].command) begin
        start = last_write_time;
        while (commands_received == received && $realtime - start < 2.0 * COMMAND_LIMIT) begin
          wait_apb(1);
        end
        latency = last_command_time - start;
        if (commands_received != received + 1) begin
          fail("command not received");
        end else if (latency > COMMAND_LIMIT) begin
          fail($sformatf("command took %0.1f ns", latency));
        end
        if (latency > worst_command_latency) begin
          worst_command_latency = latency;
        end
        do begin
          apb_read({WORD_STATUS, 2'b00}, value);
        end while (value[8] && $realtime - start < 2.0 * COMMAND_LIMIT);
        if (apb_done_time - start > COMMAND_LIMIT + 3.0 * APB_PERIOD) begin
          fail($sformatf("CONFIG_BUSY read 1 for %0.1f ns", apb_done_time - start));
        end
      end
      settle();
      check_all_registers();
    end
  endtask

  task automatic test_merging();
    int          received;
    logic [31:0] data;
    $display("merged commands");
    for (int trial = 0; trial < 10; trial++) begin
      received = commands_received;
      apb_write({WORD_OFFSET, 2'b00}, random_word());
      data    = random_word();
      data[1] = 1'b1;
      apb_write({WORD_CTRL, 2'b00}, data);
      data    = random_word() | 32'h0000_0008;
      apb_write({WORD_STATUS, 2'b00}, data);
      apb_write({WORD_ECC_INJECT, 2'b00}, random_word() | 32'h0000_8000);
      settle();
      if (commands_received != received + 2) begin
        fail($sformatf("three commands written close together gave %0d transfers",
                       commands_received - received));
      end
    end
  endtask

  task automatic test_need_config();
    int received;
    $display("reload after a core reset");
    apb_write({WORD_OFFSET, 2'b00}, random_word());
    apb_write({WORD_SLOPE, 2'b00}, random_word());
    apb_write({WORD_ECC_INJECT, 2'b00}, random_word() & 32'hFFFF_7FFF);
    apb_write({WORD_CTRL, 2'b00}, 32'h1);
    settle();
    for (int trial = 0; trial < 6; trial++) begin
      long_need_config = trial[0];
      received         = commands_received;
      #(random_offgrid(40, 2));
      pulse_reset(1'b0);
      settle();
      wait_apb(400);
      if (commands_received != received + 1) begin
        fail($sformatf("a core reset gave %0d reloads", commands_received - received));
      end
      if (!core_loaded) begin
        fail("the reload carried no restart");
      end
      check_all_registers();
    end
    long_need_config = 1'b0;
  endtask

  task automatic test_status_latency();
    $display("status latency");
    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      core_stretch = random_offgrid(9, 0);
      status_trial(random_status_word());
    end
  endtask

  // Scan enable forces every clock gate open. It changes off the clock grid,
  // where the gate cell's latch keeps the gated clocks free of glitches.
  task automatic test_scan_enable();
    $display("commands and status with scan_en high");
    #(random_offgrid(20, 2));
    scan_en = 1'b1;
    for (int trial = 0; trial < 10; trial++) begin
      random_command_write(1'b0);
      settle();
      check_all_registers();
      status_trial(random_status_word());
    end
    #(random_offgrid(20, 2));
    scan_en = 1'b0;
    settle();
    check_all_registers();
  endtask

  // Aim a reset at the rise of the request or at a capture in the core
  task automatic wait_for_signal(input logic capture);
    int waited;
    waited = 0;
    while (!(capture ? command_valid : dut.config_request) && waited < 400) begin
      #1;
      waited++;
    end
  endtask

  task automatic test_reset_trials();
    logic apb_side;
    int   mode;
    int   writes;
    logic [31:0] data;
    int   received;
    $display("resets during transfers");
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      apb_side     = trial[0];
      mode         = (trial / 2) % 3;
      writes       = random_range(1, 4);
      core_stretch = random_offgrid(9, 0);
      fork
        begin
          for (int write = 0; write < writes; write++) begin
            random_command_write(write == 0);
          end
        end
        begin
          wait_apb(1);
          case (mode)
            0: begin
              #(random_offgrid(60 * writes + 160, 2));
            end
            1: begin
              wait_for_signal(1'b0);
              #(random_offgrid(40, 2));
            end
            default: begin
              wait_for_signal(1'b1);
              #(random_offgrid(40, 2));
            end
          endcase
          pulse_reset(apb_side);
        end
      join
      settle();
      check_all_registers();

      // A fresh command must arrive whole
      received = commands_received;
      apb_write({WORD_OFFSET, 2'b00}, random_word());
      apb_write({WORD_SLOPE, 2'b00}, random_word());
      apb_write({WORD_ECC_INJECT, 2'b00}, random_word() & 32'hFFFF_7FFF);
      data    = random_word();
      data[1] = 1'b1;
      apb_write({WORD_CTRL, 2'b00}, data);
      settle();
      if (commands_received != received + 1 || !possible[events.size() - 1]
          || last_flags != RESTART_ONLY) begin
        fail("the command after a reset did not arrive intact");
      end
      status_trial(random_status_word());
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : main
    int      seed;
    realtime core_start;

    // Both resets fall at time zero, so the synchronizers see an edge
    apb_reset_n_raw  = 1'b0;
    core_reset_n_raw = 1'b0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random_word());
    core_start = random_offgrid(19, 0);
    $display("seed %0d, core clock starts at %0.3f ns", seed, core_start);

    add_event('0, 1'b0, 1'b1, 1'b1);
    possible[0] = 1'b1;

    fork
      run_apb_clock();
      run_core_clock(core_start);
    join_none

    #(RESET_LENGTH + random_offgrid(20, 2));
    apb_reset_n_raw = 1'b1;
    wait_apb(4);
    test_reset_values();
    #(random_offgrid(20, 2));
    core_reset_n_raw = 1'b1;
    settle();
    if (commands_received != 1 || last_flags != RESTART_ONLY) begin
      fail("no single reload after power-up");
    end

    test_access_types();
    test_unmapped();
    test_commands();
    test_merging();
    test_need_config();
    test_status_latency();
    test_scan_enable();
    test_reset_trials();
    finish_run();
  end

endmodule
