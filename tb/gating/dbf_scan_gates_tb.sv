// ============================================================================
// dbf_scan_gates_tb.sv
// Clock gates forced open by scan_en
// ============================================================================

`timescale 1ns / 1ps

module dbf_scan_gates_tb;

  import dbf_gating_pkg::*;

  localparam real CORE_PERIOD = 9.43;
  localparam real APB_PERIOD  = 20.0;
  localparam real APB_PHASE   = 3.37;
  localparam int  SETTLE      = 1300;
  localparam int  WINDOW      = 300;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk   = 0;
  logic        apb_clk    = 0;
  logic        core_rst_n = 1;
  logic        apb_rst_n  = 1;
  logic        scan_en    = 0;

  wire         sample_ready;
  wire         beam_valid;
  wire  [63:0] beam_data;
  wire  [6:0]  beam_gate;
  wire  [4:0]  beam_pair;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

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
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and edge counts
  // ==========================================================================

  longint core_edges = 0;
  longint apb_edges  = 0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) core_edges++;
  always @(posedge apb_clk)  apb_edges++;

  // ==========================================================================
  // Main
  // ==========================================================================

  int     errors = 0;
  longint scan_before   [$];
  longint forced_before [$];
  longint clock_before  [$];

  task automatic take_counts();
    scan_before   = scan_edges;
    forced_before = forced;
    clock_before  = clocked;
  endtask

  initial begin
    longint core_start;
    longint apb_start;
    longint core_window;
    longint apb_window;
    int     gates;
    int     closed;

    // Only the gates and the groups are exercised without traffic
    required = '{0, 0, 1, 1};

    // Reset and clear
    #1;
    core_rst_n = 0;
    apb_rst_n  = 0;
    #100;
    core_rst_n = 1;
    apb_rst_n  = 1;
    repeat (SETTLE) @(posedge core_clk);

    // Scan window
    take_counts();
    @(negedge core_clk);
    #1;
    scan_en    = 1;
    core_start = core_edges;
    apb_start  = apb_edges;
    repeat (WINDOW) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    scan_en = 0;
    core_window = core_edges - core_start;
    apb_window  = apb_edges - apb_start;

    // The last APB edge of the window is judged at its falling edge
    repeat (4) @(posedge core_clk);

    gates = 0;
    foreach (names[id]) begin
      longint edges;

      if (owner[id] != SCAN_OPEN) continue;
      gates++;
      edges = scan_edges[id] - scan_before[id];
      if ((edges != core_window && edges != apb_window) || forced[id] == forced_before[id]) begin
        $error("%s: open on %0d edges of %0d core or %0d APB edges, %0d with the enable low",
               names[id], edges, core_window, apb_window, forced[id] - forced_before[id]);
        errors++;
      end
    end
    $display("scan_en high for %0d core and %0d APB edges: %0d clock gates open on every edge",
             core_window, apb_window, gates);

    // Idle window, in which each gate passes only the edges of its enable
    take_counts();
    repeat (WINDOW) @(posedge core_clk);
    @(negedge core_clk);

    closed = 0;
    foreach (names[id]) begin
      if (owner[id] != SCAN_OPEN) continue;
      if (clocked[id] == clock_before[id]) closed++;
      else $display("  clocked by its enable %4d times  %s", clocked[id] - clock_before[id], names[id]);
    end
    $display("scan_en low for %0d core edges: %0d of %0d clock gates closed throughout", WINDOW, closed, gates);
    if (closed == 0) begin
      $error("no clock gate closed after scan_en fell");
      errors++;
    end

    errors += report();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL  %0d error(s)", errors);
    $finish;
  end

endmodule
