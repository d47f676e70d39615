// ============================================================================
// dbf_lanes_tb.sv
// Lane count read from the ID register
// ============================================================================

`timescale 1ns/1ps

module dbf_lanes_tb;

  localparam real CORE_PERIOD = 9.43;
  localparam real APB_PERIOD  = 20.0;

  localparam logic [11:0] ID      = 12'h000;
  localparam logic [23:0] ID_BASE = 24'hDBF002;

  // An access that waits this long for PREADY has hung
  localparam int unsigned READY_LIMIT = 64;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        apb_clk  = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        sample_ready;
  logic        beam_valid;
  logic [63:0] beam_data;
  logic [6:0]  beam_gate;
  logic [4:0]  beam_pair;
  logic        apb_psel;
  logic        apb_penable;
  logic [11:0] apb_paddr;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  // The lane count is left to the define, as in the level's build
  dbf dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .sample_valid (1'b0),
    .sample_ready (sample_ready),
    .sample_first (1'b0),
    .sample_data  (64'd0),
    .beam_valid   (beam_valid),
    .beam_ready   (1'b1),
    .beam_data    (beam_data),
    .beam_gate    (beam_gate),
    .beam_pair    (beam_pair),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (1'b0),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (32'd0),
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
  // APB read
  // ==========================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    int unsigned waited;

    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;

    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited == READY_LIMIT) begin
        $fatal(1, "LANES FAIL: no PREADY at offset %03x after %0d cycles", address, READY_LIMIT);
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      $fatal(1, "LANES FAIL: PSLVERR at offset %03x", address);
    end

    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  logic [31:0] id_value;

  initial begin
    core_rst_n  = 1'b0;
    apb_rst_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 12'd0;

    repeat (5) @(posedge apb_clk);
    #1;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    repeat (5) @(posedge apb_clk);

    apb_read(ID, id_value);
    $display("LANES ID %08x", id_value);
    if ($isunknown(id_value) || id_value[31:8] !== ID_BASE) begin
      $fatal(1, "LANES FAIL: ID %08x is not %06xLL", id_value, ID_BASE);
    end
    $display("LANES RTL %0d", id_value[7:0]);
    $finish;
  end

endmodule
