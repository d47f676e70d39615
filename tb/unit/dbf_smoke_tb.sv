// ============================================================================
// dbf_smoke_tb.sv
// Top-level smoke test against the model's vectors
// ============================================================================

`timescale 1ns/1ps

module dbf_smoke_tb;

  parameter int LANES = 2;

  localparam real CORE_PERIOD = 9.43;
  localparam real APB_PERIOD  = 20.0;

  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] OFFSET     = 12'h00C;
  localparam logic [11:0] SLOPE      = 12'h010;
  localparam logic [11:0] ECC_SINGLE = 12'h014;
  localparam logic [11:0] ECC_DOUBLE = 12'h018;
  localparam logic [11:0] ECC_LAST   = 12'h01C;
  localparam logic [11:0] ECC_INJECT = 12'h020;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        apb_clk  = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        sample_valid;
  logic        sample_ready;
  logic        sample_first;
  logic [63:0] sample_data;
  logic        beam_valid;
  logic        beam_ready;
  logic [63:0] beam_data;
  logic [6:0]  beam_gate;
  logic [4:0]  beam_pair;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  dbf #(
    .LANES (LANES)
  ) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .beam_valid   (beam_valid),
    .beam_ready   (beam_ready),
    .beam_data    (beam_data),
    .beam_gate    (beam_gate),
    .beam_pair    (beam_pair),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2)  apb_clk  = ~apb_clk;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int unsigned cycle;
  int unsigned errors;
  int unsigned pairs_seen;
  int unsigned stall_percent;
  int unsigned seed;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  typedef struct {
    logic [6:0]  gate;
    logic [4:0]  pair;
    logic [63:0] data;
    logic        check;
    int unsigned taken;
    int unsigned pulse;
  } pair_t;

  pair_t expected[$];

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready) begin
        break;
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr) begin
      fail($sformatf("APB error at offset %03x", address));
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    apb_access(1'b1, address, wdata, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    apb_access(1'b0, address, 32'd0, rdata);
  endtask

  // Waits until the command has reached the core
  task automatic command_done();
    logic [31:0] status;
    do begin
      apb_read(STATUS, status);
    end while (status[8]);
  endtask

  task automatic wait_idle();
    while (expected.size() != 0) begin
      @(posedge core_clk);
    end
    repeat (8) @(posedge core_clk);
  endtask

  task automatic configure(input logic [23:0] offset, input logic [23:0] slope);
    apb_write(OFFSET, {8'd0, offset});
    apb_write(SLOPE, {8'd0, slope});
    apb_write(CTRL, 32'h3);
    command_done();
  endtask

  task automatic inject(input logic [6:0] gate, input logic [5:0] beam,
                        input logic [5:0] bit_a, input logic [5:0] bit_b,
                        input logic both);
    wait_idle();
    apb_write(ECC_INJECT, {2'd0, beam, 1'b0, gate, 1'b1, both, bit_b, 2'd0, bit_a});
    command_done();
  endtask

  // ==========================================================================
  // Sample link
  // ==========================================================================

  int unsigned last_taken;

  task automatic send_beat(input logic first, input logic [63:0] data);
    #1;
    sample_valid = 1'b1;
    sample_first = first;
    sample_data  = data;
    forever begin
      @(posedge core_clk);
      if (sample_ready) begin
        break;
      end
    end
    last_taken = cycle;
    #1;
    sample_valid = 1'b0;
    sample_first = 1'b0;
    sample_data  = 64'hx;
  endtask

  // ==========================================================================
  // Beam link
  // ==========================================================================

  int unsigned worst_latency;
  int unsigned worst_pulse;
  int unsigned pulse_start;
  logic        hold_valid;
  logic [75:0] hold_word;

  always @(posedge core_clk) begin
    if (!core_rst_n && (sample_ready || beam_valid)) begin
      fail("a port offers a transfer during core reset");
    end
    if (core_rst_n && $isunknown({sample_ready, beam_valid})) begin
      fail("sample_ready or beam_valid unknown");
    end
    if (core_rst_n && dut.core_reset_n) begin
      // Valid and data hold until taken
      if (hold_valid && !(beam_valid && {beam_gate, beam_pair, beam_data} == hold_word)) begin
        fail("beam pair changed or withdrawn before it was taken");
      end
      hold_valid = beam_valid && !beam_ready;
      hold_word  = {beam_gate, beam_pair, beam_data};

      if (beam_valid && beam_ready) begin
        pairs_seen++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected pair gate %0d pair %0d", beam_gate, beam_pair));
        end else begin
          pair_t want;
          want = expected.pop_front();
          if (want.gate !== beam_gate || want.pair !== beam_pair || (want.check && want.data !== beam_data)) begin
            fail($sformatf("pair gate %0d pair %0d data %016x, expected gate %0d pair %0d data %016x",
                           beam_gate, beam_pair, beam_data, want.gate, want.pair, want.data));
          end
          if (want.pair == 5'd0) begin
            if (cycle - want.taken > worst_latency) begin
              worst_latency = cycle - want.taken;
            end
            if (want.gate == 7'd127 && want.pulse != 0 && cycle - want.pulse > worst_pulse) begin
              worst_pulse = cycle - want.pulse;
            end
          end
        end
      end
    end
    #1;
    beam_ready = ($urandom % 100) >= stall_percent;
  end

  // ==========================================================================
  // Vector replay
  // ==========================================================================

  int unsigned beats_sent;
  logic        pulse_stalled;

  task automatic expect_pairs(input int file, inout string line, inout int status);
    while (status > 0) begin
      int          gate;
      int          pair;
      logic [63:0] data;
      if ($sscanf(line, "pair %h %h %h", gate, pair, data) != 3) begin
        break;
      end
      if (gate == 0 && pair == 1) begin
        pulse_start = last_taken;
      end
      expected.push_back('{gate: 7'(gate), pair: 5'(pair), data: data, check: 1'b1,
                           taken: last_taken, pulse: pulse_start});
      status = $fgets(line, file);
    end
  endtask

  task automatic replay(input string path);
    int          file;
    int          status;
    string       line;
    logic [63:0] values [5];
    int          count;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    status = $fgets(line, file);
    while (status > 0) begin
      if ($sscanf(line, "cfg %h %h", values[0], values[1]) == 2) begin
        pulse_start = 0;
        configure(values[0][23:0], values[1][23:0]);
        status = $fgets(line, file);
      end else if ($sscanf(line, "inject %h %h %h %h %h", values[0], values[1],
                           values[2], values[3], values[4]) == 5) begin
        inject(values[0][6:0], values[1][5:0], values[2][5:0], values[3][5:0], values[4][0]);
        status = $fgets(line, file);
      end else if ($sscanf(line, "beat %h %h", values[0], values[1]) == 2) begin
        send_beat(values[0][0], values[1]);
        beats_sent++;
        status = $fgets(line, file);
        expect_pairs(file, line, status);
      end else begin
        count = $sscanf(line, "%s", line);
        fail($sformatf("unknown vector record '%s'", line));
        status = $fgets(line, file);
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Directed tests without vectors
  // ==========================================================================

  // One gate whose pairs are checked for zero, or only for their tags
  task automatic send_gate(input int gate, input logic first, input logic [63:0] data,
                           input logic zero);
    send_beat(first, data);
    beats_sent++;
    if (gate == 0) begin
      pulse_start = first ? last_taken : 0;
    end
    for (int i = 0; i < 32; i++) begin
      expected.push_back('{gate: 7'(gate), pair: 5'((i + 1) % 32), data: 64'd0,
                           check: zero, taken: last_taken, pulse: pulse_start});
    end
  endtask

  task automatic send_pulse(input logic zero);
    for (int gate = 0; gate < 128; gate++) begin
      send_gate(gate, gate == 0, zero ? 64'd0 : {$urandom, $urandom}, zero);
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] read_value;
    apb_read(address, read_value);
    if ((read_value & mask) != value) begin
      fail($sformatf("%s reads %08x, expected %08x under mask %08x", name, read_value, value, mask));
    end
  endtask

  // Zero samples give zero beams; one injected bit is corrected, counted
  // and located
  task automatic directed();
    configure(24'h012345, 24'h000777);
    send_pulse(1'b1);
    inject(7'd10, 6'd3, 6'd5, 6'd0, 1'b0);
    send_pulse(1'b1);
    send_pulse(1'b1);
    wait_idle();
    expect_register(ECC_SINGLE, 32'hFFFF_FFFF, 32'd1, "ECC_SINGLE");
    expect_register(ECC_DOUBLE, 32'hFFFF_FFFF, 32'd0, "ECC_DOUBLE");
    expect_register(ECC_LAST, 32'hFFFF_FFFF, {15'd0, 1'b0, 3'd3, 10'd80}, "ECC_LAST");
  endtask

  // A core reset in mid-pulse loses the pairs in flight, clears the banks,
  // reloads the configuration and frames on the next sample_first. Zero
  // samples after it give zero beams only if the clear ran.
  task automatic core_reset();
    configure(24'h00A5A5, 24'h000321);
    send_pulse(1'b0);
    for (int gate = 0; gate < 50; gate++) begin
      send_gate(gate, gate == 0, {$urandom, $urandom}, 1'b0);
    end
    repeat (3) @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    expected.delete();
    #1;
    core_rst_n = 1'b1;
    send_beat(1'b0, 64'd1);
    beats_sent++;
    send_pulse(1'b1);
    send_pulse(1'b1);
    wait_idle();
    expect_register(STATUS, 32'h0000_003F, 32'h0000_0005, "STATUS");
  endtask

  // A disable in mid-pulse takes gates up to 127 and then refuses beats;
  // the enable that follows restarts the block
  task automatic disable_enable();
    int unsigned waited;
    configure(24'h000100, 24'h000010);
    send_pulse(1'b1);
    for (int gate = 0; gate < 60; gate++) begin
      send_gate(gate, gate == 0, 64'd0, 1'b1);
    end
    apb_write(CTRL, 32'h0);
    command_done();
    for (int gate = 60; gate < 128; gate++) begin
      send_gate(gate, 1'b0, 64'd0, 1'b1);
    end
    wait_idle();
    expect_register(STATUS, 32'h0000_0001, 32'h0000_0000, "STATUS after the disable");
    #1;
    sample_valid = 1'b1;
    sample_first = 1'b1;
    sample_data  = 64'd0;
    for (waited = 0; waited < 3000; waited++) begin
      @(posedge core_clk);
      if (sample_ready) begin
        fail("beat taken while disabled");
        break;
      end
    end
    apb_write(CTRL, 32'h1);
    send_pulse(1'b1);
    wait_idle();
    expect_register(STATUS, 32'h0000_0007, 32'h0000_0005, "STATUS after the enable");
  endtask

  // ==========================================================================
  // Errors on both lanes in one cycle
  // ==========================================================================

  // ECC_INJECT cannot reach this case (Caminha-DBF interface, section 4.3),
  // so the faults are planted in the SRAM models while the block is idle, as
  // a memory fault would leave them.
  task automatic flip(input int bank, input logic [9:0] word, input logic [54:0] mask);
    case (bank)
      0: dut.gen_bank[0].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] ^= 64'(mask);
      1: dut.gen_bank[1].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] ^= 64'(mask);
      2: dut.gen_bank[2].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] ^= 64'(mask);
      3: dut.gen_bank[3].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] ^= 64'(mask);
      4: dut.gen_bank[4].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] ^= 64'(mask);
      5: dut.gen_bank[5].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] ^= 64'(mask);
      6: dut.gen_bank[6].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] ^= 64'(mask);
      7: dut.gen_bank[7].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] ^= 64'(mask);
      default: fail($sformatf("no bank %0d", bank));
    endcase
  endtask

  // Cycles in which the sequencer takes an error report from two lanes
  int unsigned both_lanes;

  always @(posedge core_clk) begin
    if (core_rst_n && !dut.freeze && $countones(dut.error_single | dut.error_double) == 2) begin
      both_lanes++;
    end
  end

  // A restart's clear would overwrite the planted faults
  task automatic wait_running();
    logic [31:0] status;
    repeat (64) @(posedge core_clk);
    do begin
      apb_read(STATUS, status);
    end while (status[1:0] != 2'b01);
  endtask

  // Beams 2j and 2j+1 of a gate share a word address, and lanes 0 and 1 read
  // them in the same cycle. ECC_LAST is expected to keep the word of lane
  // kept_lane, which +kept_lane=0 sets wrong to see the check fail.
  int unsigned kept_lane = 1;

  task automatic fault_pair(input logic [6:0] gate, input logic [5:0] beam,
                            input logic [54:0] even_flips, input logic [54:0] odd_flips,
                            input int singles, input int doubles);
    logic [9:0] word;
    logic [2:0] bank;
    logic       kept_double;
    word        = {gate, beam[5:3]};
    bank        = beam[2:0] + 3'(kept_lane);
    kept_double = $countones(kept_lane == 1 ? odd_flips : even_flips) == 2;

    wait_running();
    apb_write(STATUS, 32'h0001_0010);
    command_done();
    flip(beam[2:0], word, even_flips);
    flip(beam[2:0] + 1, word, odd_flips);
    send_pulse(1'b1);
    wait_idle();

    expect_register(ECC_SINGLE, 32'hFFFF_FFFF, 32'(singles), "ECC_SINGLE");
    expect_register(ECC_DOUBLE, 32'hFFFF_FFFF, 32'(doubles), "ECC_DOUBLE");
    expect_register(ECC_LAST, 32'hFFFF_FFFF, {15'd0, kept_double, 3'd0, bank, word}, "ECC_LAST");
    expect_register(STATUS, 32'h0000_0010, doubles != 0 ? 32'h0000_0010 : 32'h0, "ECC_FATAL");
  endtask

  // Two singles, a double beside a single, and two doubles. A double
  // restarts the block at the end of its pulse, which clears the banks.
  task automatic ecc_pair();
    void'($value$plusargs("kept_lane=%d", kept_lane));
    configure(24'h003141, 24'h000593);
    send_pulse(1'b1);
    wait_idle();

    fault_pair(7'd5, 6'd20, 55'h1 << 3, 55'h1 << 50, 2, 0);
    fault_pair(7'd9, 6'd2, (55'h1 << 3) | (55'h1 << 40), 55'h1 << 17, 1, 1);
    fault_pair(7'd100, 6'd62, (55'h1 << 0) | (55'h1 << 54), (55'h1 << 23) | (55'h1 << 24), 0, 2);

    // Two lanes meet the faults in one cycle each time, one lane never
    if (both_lanes != (LANES == 2 ? 3 : 0)) begin
      fail($sformatf("%0d cycles with reports from both lanes, expected %0d",
                     both_lanes, LANES == 2 ? 3 : 0));
    end
    wait_running();
    expect_register(STATUS, 32'h0000_0007, 32'h0000_0001, "STATUS after the restarts");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string vectors;
  string test;

  initial begin
    logic [31:0] status;
    logic [31:0] single;
    logic [31:0] double;
    int unsigned count;
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    sample_valid = 1'b0;
    sample_first = 1'b0;
    sample_data  = 64'd0;
    beam_ready   = 1'b1;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = 12'd0;
    apb_pwdata   = 32'd0;
    core_rst_n   = 1'b0;
    apb_rst_n    = 1'b0;
    #100;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;

    if ($value$plusargs("vectors=%s", vectors)) begin
      replay(vectors);
    end else if (!$value$plusargs("test=%s", test)) begin
      directed();
    end else if (test == "core_reset") begin
      core_reset();
    end else if (test == "disable") begin
      disable_enable();
    end else if (test == "ecc_pair") begin
      ecc_pair();
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    wait_idle();

    apb_read(STATUS, status);
    apb_read(ECC_SINGLE, single);
    apb_read(ECC_DOUBLE, double);
    $display("STATUS %08x, ECC_SINGLE %0d, ECC_DOUBLE %0d, %0d beats, %0d pairs",
             status, single, double, beats_sent, pairs_seen);
    if ($value$plusargs("expect_single=%d", count) && single != count) begin
      fail($sformatf("ECC_SINGLE %0d, expected %0d", single, count));
    end
    if ($value$plusargs("expect_double=%d", count) && double != count) begin
      fail($sformatf("ECC_DOUBLE %0d, expected %0d", double, count));
    end
    if (pairs_seen == 0) begin
      fail("no pairs seen");
    end
    if (scan_out != 8'd0) begin
      fail("scan_out not tied low");
    end
    $display("FIGURE bench_gate_latency %0d", worst_latency);
    $display("FIGURE bench_pulse_cycles %0d", worst_pulse);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    int unsigned limit;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 2000000;
    end
    forever begin
      @(posedge core_clk);
      if (cycle > limit) begin
        $display("BENCH FAIL: watchdog after %0d cycles, %0d pairs pending", cycle, expected.size());
        $finish;
      end
    end
  end

endmodule
