// ============================================================================
// dbf_xprop_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module dbf_xprop_tb;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n  = 1'b1;

  always #4.715 core_clk = ~core_clk;
  always #10.0  apb_clk  = ~apb_clk;

  // Stimulus, held at known values
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic [63:0] sample_data  = '0;
  logic        beam_ready   = 1'b1;
  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [11:0] apb_paddr    = '0;
  logic [31:0] apb_pwdata   = '0;
  logic        scan_en      = 1'b0;
  logic        scan_mode    = 1'b0;
  logic [7:0]  scan_in      = '0;

  logic        sample_ready;
  logic        beam_valid;
  logic [63:0] beam_data;
  logic [6:0]  beam_gate;
  logic [4:0]  beam_pair;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  dbf dut (.*);

  int errors = 0;

  // Control outputs
  task automatic check_known(input string when);
    if ($isunknown({sample_ready, beam_valid, apb_pready, apb_pslverr})) begin
      errors++;
      $display("XPROP FAIL %s at %0t: sample_ready %b beam_valid %b apb_pready %b apb_pslverr %b",
               when, $time, sample_ready, beam_valid, apb_pready, apb_pslverr);
    end
  endtask

  // No transfer while in reset
  always @(posedge core_clk)
    if (core_rst_n === 1'b0 && (sample_ready !== 1'b0 || beam_valid !== 1'b0)) begin
      errors++;
      $display("XPROP FAIL core reset at %0t: sample_ready %b beam_valid %b", $time, sample_ready, beam_valid);
    end

  always @(posedge apb_clk)
    if (apb_rst_n === 1'b0 && apb_pready !== 1'b0) begin
      errors++;
      $display("XPROP FAIL APB reset at %0t: apb_pready %b", $time, apb_pready);
    end

  initial begin
    logic [31:0] identity;

    // Reset from power-up, asserted by an edge as on the board
    #1;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    repeat (6) @(posedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;

    // Synchronizer release
    repeat (4) @(posedge apb_clk);
    repeat (20) begin
      @(posedge core_clk);
      check_known("after reset");
    end

    // One read of ID, and the control outputs through the clear
    @(negedge apb_clk);
    apb_psel  = 1'b1;
    apb_paddr = 12'h000;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1 && !$isunknown(apb_pready));
    identity = apb_prdata;
    if ($isunknown(identity) || identity[31:8] !== 24'hDBF002) begin
      errors++;
      $display("XPROP FAIL ID read %h", identity);
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    repeat (1200) begin
      @(posedge core_clk);
      check_known("during the clear");
    end

    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL %0d errors", errors);
    $finish;
  end

endmodule
