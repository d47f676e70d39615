// ============================================================================
// ack_harness.sv
// Miter inputs for the acknowledge reset mutants
// ============================================================================

module ack_harness #(
  parameter bit HOLD_RESETS = 1'b0
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        apb_clk,
  input logic        apb_rst_n,
  input logic        scan_mode,
  input logic        scan_en,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        status_need_config,
  input logic        status_running,
  input logic        status_clearing,
  input logic        status_framed,
  input logic        status_frame_error,
  input logic        status_ecc_fatal,
  input logic        status_inject_armed,
  input logic        status_beam_stall,
  input logic [15:0] status_ecc_single,
  input logic [15:0] status_ecc_double,
  input logic [13:0] status_ecc_last
);

  regs_miter u_miter (
    .in_core_clk            (core_clk),
    .in_core_rst_n          (core_rst_n),
    .in_apb_clk             (apb_clk),
    .in_apb_rst_n           (apb_rst_n),
    .in_scan_mode           (scan_mode),
    .in_scan_en             (scan_en),
    .in_apb_psel            (apb_psel),
    .in_apb_penable         (apb_penable),
    .in_apb_pwrite          (apb_pwrite),
    .in_apb_paddr           (apb_paddr),
    .in_apb_pwdata          (apb_pwdata),
    .in_status_need_config  (status_need_config),
    .in_status_running      (status_running),
    .in_status_clearing     (status_clearing),
    .in_status_framed       (status_framed),
    .in_status_frame_error  (status_frame_error),
    .in_status_ecc_fatal    (status_ecc_fatal),
    .in_status_inject_armed (status_inject_armed),
    .in_status_beam_stall   (status_beam_stall),
    .in_status_ecc_single   (status_ecc_single),
    .in_status_ecc_double   (status_ecc_double),
    .in_status_ecc_last     (status_ecc_last),
    .trigger                ()
  );

  // Both resets asserted at the start and scan test off (Caminha-DBF
  // interface, sections 1 and 5)
  initial assume (!core_rst_n && !apb_rst_n);

  always @* assume (!scan_mode && !scan_en);

  // With HOLD_RESETS, each reset port is held low for at least 4 rising
  // edges of each clock (Caminha-DBF interface, section 5). The edges are counted on the global
  // step, and a port may rise only once both of its counts have reached 4.
  logic       core_clk_before;
  logic       apb_clk_before;
  logic       core_rst_n_before;
  logic       apb_rst_n_before;
  logic [2:0] core_reset_core_edges;
  logic [2:0] core_reset_apb_edges;
  logic [2:0] apb_reset_core_edges;
  logic [2:0] apb_reset_apb_edges;
  logic       core_edge;
  logic       apb_edge;

  assign core_edge = core_clk && !core_clk_before;
  assign apb_edge  = apb_clk && !apb_clk_before;

  initial begin
    core_clk_before       = 1'b0;
    apb_clk_before        = 1'b0;
    core_rst_n_before     = 1'b0;
    apb_rst_n_before      = 1'b0;
    core_reset_core_edges = '0;
    core_reset_apb_edges  = '0;
    apb_reset_core_edges  = '0;
    apb_reset_apb_edges   = '0;
  end

  always @($global_clock) begin
    core_clk_before   <= core_clk;
    apb_clk_before    <= apb_clk;
    core_rst_n_before <= core_rst_n;
    apb_rst_n_before  <= apb_rst_n;

    if (core_rst_n) begin
      core_reset_core_edges <= '0;
      core_reset_apb_edges  <= '0;
    end else begin
      if (core_edge && core_reset_core_edges != 3'd4) core_reset_core_edges <= core_reset_core_edges + 1'b1;
      if (apb_edge && core_reset_apb_edges != 3'd4)   core_reset_apb_edges  <= core_reset_apb_edges + 1'b1;
    end

    if (apb_rst_n) begin
      apb_reset_core_edges <= '0;
      apb_reset_apb_edges  <= '0;
    end else begin
      if (core_edge && apb_reset_core_edges != 3'd4) apb_reset_core_edges <= apb_reset_core_edges + 1'b1;
      if (apb_edge && apb_reset_apb_edges != 3'd4)   apb_reset_apb_edges  <= apb_reset_apb_edges + 1'b1;
    end
  end

  always @* begin
    if (HOLD_RESETS) begin
      if (!core_rst_n_before && (core_reset_core_edges != 3'd4 || core_reset_apb_edges != 3'd4)) assume (!core_rst_n);
      if (!apb_rst_n_before && (apb_reset_core_edges != 3'd4 || apb_reset_apb_edges != 3'd4)) assume (!apb_rst_n);
    end
  end

endmodule
