// ============================================================================
// dbf_latency_tb.sv
// Latencies and beams of a netlist against the model
// ============================================================================

`timescale 1ns / 1ps

module dbf_latency_tb;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] OFFSET     = 12'h00C;
  localparam logic [11:0] SLOPE      = 12'h010;
  localparam logic [11:0] ECC_INJECT = 12'h020;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        apb_clk  = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        apb_rst_n  = 1'b1;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic        sample_first = 1'b0;
  logic [63:0] sample_data  = '0;
  logic        beam_valid;
  logic        beam_ready = 1'b1;
  logic [63:0] beam_data;
  logic [6:0]  beam_gate;
  logic [4:0]  beam_pair;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  dbf dut (.*);

  bind RM_IHPSG13_1P_1024x64_c2_bm_bist dbf_sram_monitor u_monitor (.*);

  always #4.715 core_clk = ~core_clk;
  always #10.0  apb_clk  = ~apb_clk;

  // ==========================================================================
  // Bookkeeping, shared with the SRAM monitors
  // ==========================================================================

  longint cycle;
  int     loop_cycles = 7;
  int     errors;
  int     reads;
  int     writebacks;
  bit     updating;
  bit     running;
  event   closing;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("LATENCY FAIL at cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic command(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] status;
    apb_access(1'b1, address, wdata, status);
    do apb_access(1'b0, STATUS, 32'd0, status); while (status[8] !== 1'b0);
  endtask

  // ==========================================================================
  // Expected pairs
  // ==========================================================================

  typedef struct {
    logic [6:0]  gate;
    logic [4:0]  pair;
    logic [63:0] data;
    longint      taken;
    longint      pulse;
  } pair_t;

  pair_t  expected[$];
  longint last_taken;
  longint pulse_start;
  longint worst_gate;
  longint worst_pulse;
  int     framed_beats;

  always @(posedge core_clk) begin
    if (beam_valid === 1'b1 && beam_ready) begin
      pair_t want;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected pair gate %0d pair %0d", beam_gate, beam_pair));
      end else begin
        want = expected.pop_front();
        if (want.gate !== beam_gate || want.pair !== beam_pair || want.data !== beam_data)
          fail($sformatf("pair gate %0d pair %0d data %016x, expected gate %0d pair %0d data %016x",
                         beam_gate, beam_pair, beam_data, want.gate, want.pair, want.data));
        if (want.pair == 5'd0) begin
          if (cycle - want.taken > worst_gate) worst_gate = cycle - want.taken;
          if (want.gate == 7'd127 && want.pulse >= 0 && cycle - want.pulse > worst_pulse)
            worst_pulse = cycle - want.pulse;
        end
      end
    end
  end

  // ==========================================================================
  // Vector replay
  // ==========================================================================

  task automatic send_beat(input logic first, input logic [63:0] data);
    @(negedge core_clk);
    sample_valid = 1'b1;
    sample_first = first;
    sample_data  = data;
    do @(posedge core_clk); while (sample_ready !== 1'b1);
    last_taken = cycle;
    updating   = 1'b1;
    @(negedge core_clk);
    sample_valid = 1'b0;
  endtask

  task automatic wait_idle();
    while (expected.size() != 0) @(posedge core_clk);
    repeat (16) @(posedge core_clk);
  endtask

  task automatic replay(input string path, input int max_beats);
    int          file;
    string       line;
    logic [63:0] value [5];
    int          beats;
    bit          pairs_follow;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "cfg %h %h", value[0], value[1]) == 2) begin
        if (beats >= max_beats) break;
        wait_idle();
        updating    = 1'b0;
        pulse_start = -1;
        apb_access(1'b1, OFFSET, {8'd0, value[0][23:0]}, value[4]);
        apb_access(1'b1, SLOPE, {8'd0, value[1][23:0]}, value[4]);
        command(CTRL, 32'h3);
      end else if ($sscanf(line, "inject %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4]) == 5) begin
        wait_idle();
        command(ECC_INJECT, {2'd0, value[1][5:0], 1'b0, value[0][6:0], 1'b1, value[4][0],
                             value[3][5:0], 2'd0, value[2][5:0]});
      end else if ($sscanf(line, "beat %h %h", value[0], value[1]) == 2) begin
        if (beats >= max_beats) break;
        send_beat(value[0][0], value[1]);
        beats++;
      end else if ($sscanf(line, "pair %h %h %h", value[0], value[1], value[2]) == 3) begin
        if (value[0] == 0 && value[1] == 1) pulse_start = last_taken;
        if (value[1] == 1) framed_beats++;
        expected.push_back('{gate: value[0][6:0], pair: value[1][4:0], data: value[2],
                             taken: last_taken, pulse: pulse_start});
      end else begin
        fail($sformatf("unknown vector record %s", line));
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string       vectors;
    int          max_beats;
    logic [31:0] identity;
    int          lanes;
    int          lanes_expected;
    int          gate_limit;
    int          pulse_limit;

    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/model/vectors.txt";
    if (!$value$plusargs("max_beats=%d", max_beats)) max_beats = 400;

    // Other limits than the specified ones serve only to see the checks fail
    void'($value$plusargs("loop_cycles=%d", loop_cycles));

    #1;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #100;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    repeat (4) @(posedge apb_clk);
    running = 1'b1;

    apb_access(1'b0, ID, 32'd0, identity);
    lanes       = identity[7:0];
    gate_limit  = lanes == 2 ? 80 : 112;
    pulse_limit = lanes == 2 ? 4176 : 8272;
    void'($value$plusargs("gate_limit=%d", gate_limit));
    void'($value$plusargs("pulse_limit=%d", pulse_limit));
    $display("limits: write-back %0d cycles after its read, gate latency at most %0d, pulse at most %0d",
             loop_cycles, gate_limit, pulse_limit);

    // The level names its lane count, because the limits above follow the
    // count that the ID register reports
    if ($value$plusargs("lanes=%d", lanes_expected) && lanes_expected != lanes)
      fail($sformatf("ID register reports %0d lanes, the level has %0d", lanes, lanes_expected));

    replay(vectors, max_beats);
    wait_idle();
    -> closing;
    #1;

    if (framed_beats == 0) fail("no gate was framed");
    if (reads != framed_beats * 64) fail($sformatf("%0d SRAM reads for %0d framed gates", reads, framed_beats));
    if (writebacks != reads) fail($sformatf("%0d write-backs for %0d reads", writebacks, reads));
    if (worst_gate > gate_limit) fail($sformatf("gate latency %0d over %0d", worst_gate, gate_limit));
    if (worst_pulse <= 0) fail("no whole pulse was sent");
    if (worst_pulse > pulse_limit) fail($sformatf("pulse %0d cycles over %0d", worst_pulse, pulse_limit));

    $display("lanes %0d, framed gates %0d, reads %0d, write-backs %0d", lanes, framed_beats, reads, writebacks);
    $display("FIGURE gate_latency %0d", worst_gate);
    $display("FIGURE pulse_cycles %0d", worst_pulse);
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("LATENCY FAIL watchdog, %0d pairs pending", expected.size());
    $finish;
  end

endmodule
