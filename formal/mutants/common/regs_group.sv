// ============================================================================
// regs_group.sv
// Register file behind its two reset synchronizers
// ============================================================================

module regs_group (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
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

  dbf_regs #(
    .LANES (1)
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

endmodule
