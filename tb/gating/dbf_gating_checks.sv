// ============================================================================
// dbf_gating_checks.sv
// Clock gating checks bound into the beamformer
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Counts and summary
// ============================================================================

package dbf_gating_pkg;

  typedef enum int {
    SRAM_INPUTS  = 0,
    READ_CAPTURE = 1,
    GATED_GROUPS = 2,
    SCAN_OPEN    = 3
  } check_t;

  localparam int CHECKS = 4;

  localparam string LABEL [CHECKS] = '{"a", "b", "c", "d"};
  localparam string TITLE [CHECKS] = '{
    "SRAM data inputs low between writes",
    "read capture against A_DOUT",
    "gated groups against ungated copies",
    "scan_en opens every clock gate"
  };
  localparam string FIRST [CHECKS] = '{"idle edges", "uses", "gated loads", "forced edges"};
  localparam string SECOND [CHECKS] = '{"", "free-running compares", "copy compares", "scan edges"};

  // The top bench drives scan_en low throughout, so d is left to the scan bench
  bit     required [CHECKS] = '{1, 1, 1, 0};
  bit     reported;
  longint passes [CHECKS][2];

  // One entry for every bound checker
  string  names [$];
  check_t owner [$];
  longint fired [$];
  longint forced [$];
  longint scan_edges [$];
  longint clocked [$];

  function automatic int enrol(check_t check, string name);
    names.push_back(name);
    owner.push_back(check);
    fired.push_back(0);
    forced.push_back(0);
    scan_edges.push_back(0);
    clocked.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void pass(int id, int part = 0);
    if (part == 0) fired[id]++;
    passes[owner[id]][part]++;
  endfunction

  // One line per check, then the checkers that never fired. Returns the
  // number of required checks that found nothing to check.
  function automatic int report();
    int empty = 0;

    if (reported) return 0;
    reported = 1;

    // A flattened copy of the design has none of the bound modules
    if (names.size() == 0) begin
      $display("GATING checks not run: no bound module in this build of the design");
      return 0;
    end

    for (int check = 0; check < CHECKS; check++) begin
      int    instances = 0;
      int    active    = 0;
      string counts;
      string verdict;

      foreach (names[id]) begin
        if (owner[id] != check_t'(check)) continue;
        instances++;
        if (fired[id] > 0) active++;
      end

      counts = $sformatf("%s %0d", FIRST[check], passes[check][0]);
      if (SECOND[check] != "") counts = {counts, $sformatf(", %s %0d", SECOND[check], passes[check][1])};

      if (passes[check][0] > 0 && (SECOND[check] == "" || passes[check][1] > 0)) verdict = "pass";
      else if (required[check]) verdict = "NEVER FIRED";
      else verdict = "not exercised";

      $display("GATING %s  %-36s  %-52s  fired in %0d of %0d  %s",
               LABEL[check], TITLE[check], counts, active, instances, verdict);

      if (verdict == "NEVER FIRED") begin
        empty++;
        $error("gating check %s (%s) never fired", LABEL[check], TITLE[check]);
      end
    end

    foreach (names[id]) begin
      if (fired[id] == 0 && required[owner[id]]) $display("GATING %s  silent  %s", LABEL[owner[id]], names[id]);
    end
    return empty;
  endfunction

endpackage

// ============================================================================
// Block
// ============================================================================

// Every checker takes scan_en at the block's port (dbf.scan_en), so a gate
// whose own test pin is cut still counts as a scan failure
module dbf_gating_block;

  final void'(dbf_gating_pkg::report());

endmodule

// ============================================================================
// Check a: SRAM data inputs
// ============================================================================

module dbf_sram_input_check (
  input logic        clk,
  input logic        write_enable,
  input logic [63:0] data_in
);

  int id;

  initial id = dbf_gating_pkg::enrol(dbf_gating_pkg::SRAM_INPUTS, $sformatf("%m"));

  // Both edges, so each half of a cycle is seen
  always @(clk) begin
    if (!dbf.scan_en && !write_enable) begin
      if (data_in != '0) $error("A_DIN is %h while A_WEN is low", data_in);
      else dbf_gating_pkg::pass(id);
    end
  end

endmodule

// ============================================================================
// Check b: read capture
// ============================================================================

module dbf_read_capture_check (
  input logic        clk,
  input logic        rst_n,
  input logic        read,
  input logic [63:0] data_out,
  input logic [54:0] read_data
);

  int          id;
  logic        read_cycle;
  logic        use_cycle;
  logic        seen_read;
  logic [54:0] read_end;
  logic [54:0] free_running;

  initial id = dbf_gating_pkg::enrol(dbf_gating_pkg::READ_CAPTURE, $sformatf("%m"));

  // A_DOUT changes at the edge of a read, the capture follows one edge later
  // and the lane takes it in the cycle after that
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
      use_cycle  <= 1'b0;
      seen_read  <= 1'b0;
    end else begin
      read_cycle <= read;
      use_cycle  <= read_cycle;
      if (read_cycle) begin
        read_end  <= data_out[54:0];
        seen_read <= 1'b1;
      end

      if (use_cycle) begin
        if (read_data != read_end) $error("lane takes %h, A_DOUT was %h at the end of the read cycle", read_data, read_end);
        else dbf_gating_pkg::pass(id, 0);
      end

      if (seen_read) begin
        if (read_data != free_running) $error("capture holds %h, a free-running capture %h", read_data, free_running);
        else dbf_gating_pkg::pass(id, 1);
      end
    end
  end

  always @(posedge clk) begin
    free_running <= data_out[54:0];
  end

endmodule

// ============================================================================
// Check c: one gated register group
// ============================================================================

// load is the group's load condition, and copy_load clocks the ungated copy,
// which is load itself or 1 for a group that loaded on every edge before.
// The copy is compared at the falling edge, once the group has loaded since
// arm_n was last low.
module dbf_gated_group_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             gated_clk,
  input logic             load,
  input logic             copy_load,
  input logic             copy_reset_n,
  input logic             arm_n,
  input logic [WIDTH-1:0] data,
  input logic [WIDTH-1:0] value
);

  int             id;
  logic [WIDTH-1:0] copy;
  logic           load_at_edge;
  logic           scan_at_edge;
  logic           clocked;
  logic           armed;

  initial begin
    id      = dbf_gating_pkg::enrol(dbf_gating_pkg::GATED_GROUPS, $sformatf("%m"));
    clocked = 1'b0;
    armed   = 1'b0;
  end

  always @(posedge clk or negedge copy_reset_n) begin
    if (!copy_reset_n) begin
      copy <= '0;
    end else if (copy_load) begin
      copy <= data;
    end
  end

  always @(posedge clk) begin
    load_at_edge = load;
    scan_at_edge = dbf.scan_en;
  end

  always @(posedge gated_clk) begin
    clocked = 1'b1;
  end

  // The flag is cleared at the falling edge, because the source and the
  // gated rising edges fall in one time step in no fixed order
  always @(negedge clk) begin
    if (!scan_at_edge) begin
      if (clocked && !load_at_edge) $error("clocked in a cycle without a load");
      else if (!clocked && load_at_edge) $error("load cycle not clocked");
      else if (clocked) dbf_gating_pkg::pass(id, 0);
    end

    if (!arm_n) armed = 1'b0;
    else if (load_at_edge && !scan_at_edge) armed = 1'b1;

    if (armed) begin
      if (value != copy) $error("holds %h, an ungated copy %h", value, copy);
      else dbf_gating_pkg::pass(id, 1);
    end
    clocked = 1'b0;
  end

endmodule

// ============================================================================
// Check d: every clock gate
// ============================================================================

// Also checks the cell itself: with scan_en low it passes an edge exactly
// when its enable is high
module dbf_clock_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  int   id;
  logic enable_at_edge;
  logic scan_at_edge;
  logic clocked;

  initial begin
    id      = dbf_gating_pkg::enrol(dbf_gating_pkg::SCAN_OPEN, $sformatf("%m"));
    clocked = 1'b0;
  end

  always @(posedge clk) begin
    enable_at_edge = enable;
    scan_at_edge   = dbf.scan_en;
  end

  always @(posedge gated_clk) begin
    clocked = 1'b1;
  end

  always @(negedge clk) begin
    if (scan_at_edge) begin
      dbf_gating_pkg::scan_edges[id]++;
      if (!clocked) begin
        $error("closed at an edge with scan_en high");
      end else begin
        dbf_gating_pkg::pass(id, 1);
        if (!enable_at_edge) begin
          dbf_gating_pkg::forced[id]++;
          dbf_gating_pkg::pass(id, 0);
        end
      end
    end else begin
      if (clocked) dbf_gating_pkg::clocked[id]++;
      if (clocked != enable_at_edge) $error("enable %b but clocked %b", enable_at_edge, clocked);
    end
    clocked = 1'b0;
  end

endmodule

// ============================================================================
// Groups with generate blocks
// ============================================================================

module dbf_beam_out_gating;

  for (genvar i = 0; i < 4; i++) begin : gen_entry_check
    dbf_gated_group_check #(
      .WIDTH (76)
    ) u_check (
      .clk          (dbf_beam_out.clk),
      .gated_clk    (dbf_beam_out.gen_entry[i].entry_clk),
      .load         (dbf_beam_out.pair_valid && !dbf_beam_out.freeze && dbf_beam_out.write_pointer == 2'(i)),
      .copy_load    (dbf_beam_out.pair_valid && !dbf_beam_out.freeze && dbf_beam_out.write_pointer == 2'(i)),
      .copy_reset_n (1'b1),
      .arm_n        (1'b1),
      .data         ({dbf_beam_out.pair_gate, dbf_beam_out.pair_index, dbf_beam_out.pair_data}),
      .value        (dbf_beam_out.entry[i])
    );
  end

endmodule

module dbf_window_gating #(
  parameter int LANES = 2
);

  logic step;

  assign step = !dbf_window.freeze && dbf_window.arrive_valid;

  // History
  dbf_gated_group_check #(
    .WIDTH (144)
  ) u_history_check (
    .clk          (dbf_window.clk),
    .gated_clk    (dbf_window.history_clk),
    .load         (step),
    .copy_load    (step),
    .copy_reset_n (1'b1),
    .arm_n        (1'b1),
    .data         ({dbf_window.arrive_even, dbf_window.arrive_odd, dbf_window.history_odd}),
    .value        ({dbf_window.history_even, dbf_window.history_odd, dbf_window.history_odd_before})
  );

  // Edge beams of each set
  for (genvar e = 0; e < 2; e++) begin : gen_edge_check
    logic first_load;
    logic second_load;

    assign first_load  = step && dbf_window.arrive_pair == 5'd0 && dbf_window.edge_set == 1'(e);
    assign second_load = step && dbf_window.arrive_pair == 5'd1 && dbf_window.edge_set == 1'(e);

    dbf_gated_group_check #(
      .WIDTH (96)
    ) u_first_check (
      .clk          (dbf_window.clk),
      .gated_clk    (dbf_window.gen_edge_set[e].first_clk),
      .load         (first_load),
      .copy_load    (first_load),
      .copy_reset_n (1'b1),
      .arm_n        (1'b1),
      .data         ({dbf_window.arrive_even, dbf_window.arrive_odd}),
      .value        ({dbf_window.first_beam_0[e], dbf_window.first_beam_1[e]})
    );

    dbf_gated_group_check #(
      .WIDTH (48)
    ) u_second_check (
      .clk          (dbf_window.clk),
      .gated_clk    (dbf_window.gen_edge_set[e].second_clk),
      .load         (second_load),
      .copy_load    (second_load),
      .copy_reset_n (1'b1),
      .arm_n        (1'b1),
      .data         (dbf_window.arrive_even),
      .value        (dbf_window.first_beam_2[e])
    );
  end

  // Beam 63 and the trailing set and gate
  logic last_load;

  assign last_load = step && dbf_window.arrive_pair == 5'd31;

  dbf_gated_group_check #(
    .WIDTH (56)
  ) u_last_check (
    .clk          (dbf_window.clk),
    .gated_clk    (dbf_window.last_clk),
    .load         (last_load),
    .copy_load    (last_load),
    .copy_reset_n (1'b1),
    .arm_n        (1'b1),
    .data         ({dbf_window.arrive_odd, dbf_window.edge_set, dbf_window.arrive_gate}),
    .value        ({dbf_window.last_beam_63, dbf_window.trail_set, dbf_window.trail_gate})
  );

  // Arrival registers, gated at one lane only
  if (LANES == 1) begin : gen_arrive_check
    logic even_load;
    logic odd_load;

    assign even_load = !dbf_window.freeze && dbf_window.result_valid && !dbf_window.result_beam[0];
    assign odd_load  = !dbf_window.freeze && dbf_window.result_valid && dbf_window.result_beam[0];

    dbf_gated_group_check #(
      .WIDTH (48)
    ) u_even_check (
      .clk          (dbf_window.clk),
      .gated_clk    (dbf_window.gen_one_lane.even_clk),
      .load         (even_load),
      .copy_load    (even_load),
      .copy_reset_n (1'b1),
      .arm_n        (1'b1),
      .data         (dbf_window.result_data[0]),
      .value        (dbf_window.arrive_even)
    );

    dbf_gated_group_check #(
      .WIDTH (48)
    ) u_odd_check (
      .clk          (dbf_window.clk),
      .gated_clk    (dbf_window.gen_one_lane.odd_clk),
      .load         (odd_load),
      .copy_load    (odd_load),
      .copy_reset_n (1'b1),
      .arm_n        (1'b1),
      .data         (dbf_window.result_data[0]),
      .value        (dbf_window.arrive_odd)
    );
  end

endmodule

// Loads of the crossing registers are taken from the rising edge of each
// synchronized request, independently of the receivers' own seen flags
module dbf_regs_gating;

  logic status_request_before;
  logic config_request_before;

  always @(posedge dbf_regs.apb_clk or negedge dbf_regs.apb_rst_n) begin
    if (!dbf_regs.apb_rst_n) status_request_before <= 1'b0;
    else status_request_before <= dbf_regs.status_request_sync;
  end

  always @(posedge dbf_regs.core_clk or negedge dbf_regs.core_rst_n) begin
    if (!dbf_regs.core_rst_n) config_request_before <= 1'b0;
    else config_request_before <= dbf_regs.config_request_sync;
  end

  // Configuration holding register
  dbf_gated_group_check #(
    .WIDTH (81)
  ) u_config_hold_check (
    .clk          (dbf_regs.apb_clk),
    .gated_clk    (dbf_regs.config_hold_clk),
    .load         (dbf_regs.config_load),
    .copy_load    (dbf_regs.config_load),
    .copy_reset_n (1'b1),
    .arm_n        (1'b1),
    .data         ({dbf_regs.pending_clear_beam_stall, dbf_regs.pending_restart || dbf_regs.reload_sync,
                    dbf_regs.ctrl_enable, dbf_regs.offset, dbf_regs.slope,
                    dbf_regs.pending_clear_frame_error, dbf_regs.pending_clear_ecc_fatal,
                    dbf_regs.pending_clear_counts, dbf_regs.pending_inject_arm,
                    dbf_regs.inject_bit_a, dbf_regs.inject_bit_b, dbf_regs.inject_both,
                    dbf_regs.inject_gate, dbf_regs.inject_beam}),
    .value        (dbf_regs.config_hold)
  );

  // Status copy on the APB side
  dbf_gated_group_check #(
    .WIDTH (53)
  ) u_status_copy_check (
    .clk          (dbf_regs.apb_clk),
    .gated_clk    (dbf_regs.status_copy_clk),
    .load         (dbf_regs.status_request_sync && !status_request_before),
    .copy_load    (dbf_regs.status_request_sync && !status_request_before),
    .copy_reset_n (dbf_regs.apb_rst_n),
    .arm_n        (1'b1),
    .data         (dbf_regs.status_hold),
    .value        (dbf_regs.status_copy)
  );

  // Command on the core side
  dbf_gated_group_check #(
    .WIDTH (81)
  ) u_command_check (
    .clk          (dbf_regs.core_clk),
    .gated_clk    (dbf_regs.command_clk),
    .load         (dbf_regs.config_request_sync && !config_request_before),
    .copy_load    (dbf_regs.config_request_sync && !config_request_before),
    .copy_reset_n (1'b1),
    .arm_n        (1'b1),
    .data         (dbf_regs.config_hold),
    .value        (dbf_regs.command)
  );

  // Status holding register
  dbf_gated_group_check #(
    .WIDTH (53)
  ) u_status_hold_check (
    .clk          (dbf_regs.core_clk),
    .gated_clk    (dbf_regs.status_hold_clk),
    .load         (dbf_regs.status_load),
    .copy_load    (dbf_regs.status_load),
    .copy_reset_n (1'b1),
    .arm_n        (1'b1),
    .data         ({dbf_regs.status_beam_stall, dbf_regs.status_running, dbf_regs.status_clearing,
                    dbf_regs.status_framed, dbf_regs.status_frame_error, dbf_regs.status_ecc_fatal,
                    dbf_regs.status_inject_armed, dbf_regs.status_ecc_single,
                    dbf_regs.status_ecc_double, dbf_regs.status_ecc_last}),
    .value        (dbf_regs.status_hold)
  );

endmodule

// ============================================================================
// Binding
// ============================================================================

bind dbf dbf_gating_block u_gating_block ();

bind dbf_clock_gate dbf_clock_gate_check u_gate_check (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);

bind dbf_sram dbf_sram_input_check u_input_check (
  .clk          (clk),
  .write_enable (u_macro.A_WEN),
  .data_in      (u_macro.A_DIN)
);

bind dbf_bank dbf_read_capture_check u_capture_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .read      (read),
  .data_out  (u_sram.u_macro.A_DOUT),
  .read_data (read_data)
);

// The capture loaded A_DOUT on every edge in release 2.2. A core reset
// between a read and its capture leaves the old word, which no lane takes,
// so the compare starts again at the next capture.
bind dbf_bank dbf_gated_group_check #(
  .WIDTH (55)
) u_capture_group_check (
  .clk          (clk),
  .gated_clk    (capture_clk),
  .load         (u_capture_check.read_cycle),
  .copy_load    (1'b1),
  .copy_reset_n (1'b1),
  .arm_n        (rst_n),
  .data         (sram_read_data[54:0]),
  .value        (read_data)
);

bind dbf_beam_out dbf_beam_out_gating u_gating ();

bind dbf_window dbf_window_gating #(
  .LANES (LANES)
) u_gating ();

bind dbf_regs dbf_regs_gating u_gating ();

// Restart offset and slope were loaded on every edge in release 2.2
bind dbf_seq dbf_gated_group_check #(
  .WIDTH (48)
) u_stage_group_check (
  .clk          (clk),
  .gated_clk    (stage_clk),
  .load         (restart_command || (state == RUN && fatal_restart)),
  .copy_load    (1'b1),
  .copy_reset_n (1'b1),
  .arm_n        (1'b1),
  .data         ({staged_offset_next, staged_slope_next}),
  .value        ({restart_offset, restart_slope})
);

bind dbf_seq dbf_gated_group_check #(
  .WIDTH (48)
) u_config_group_check (
  .clk          (clk),
  .gated_clk    (config_clk),
  .load         (clear_done && staged_next),
  .copy_load    (clear_done && staged_next),
  .copy_reset_n (1'b1),
  .arm_n        (1'b1),
  .data         ({staged_offset_next, staged_slope_next}),
  .value        ({config_offset, config_slope})
);

// Rotation operands load at edges 3 and 5 of a beat
bind dbf_steer dbf_gated_group_check #(
  .WIDTH (32)
) u_sample_group_check (
  .clk          (clk),
  .gated_clk    (sample_clk),
  .load         (advance && (stage[2] || stage[4])),
  .copy_load    (advance && (stage[2] || stage[4])),
  .copy_reset_n (1'b1),
  .arm_n        (1'b1),
  .data         (stage[2] ? {capture_leave_zero ? 16'd0 : capture_data[47:32],
                             capture_leave_zero ? 16'd0 : capture_data[63:48]}
                          : {capture_data[15:0], capture_data[31:16]}),
  .value        ({sample_i, sample_q})
);

// Leaving values and differences load at edges 5 to 8 of a beat
bind dbf_steer dbf_gated_group_check #(
  .WIDTH (77)
) u_out_group_check (
  .clk          (clk),
  .gated_clk    (out_clk),
  .load         (advance && stage[7:4] != 4'd0),
  .copy_load    (advance && stage[7:4] != 4'd0),
  .copy_reset_n (1'b1),
  .arm_n        (1'b1),
  .data         ({stage[4] ? capture_gate : out_gate,
                  stage[4] ? rotated : out_leave_re,
                  stage[5] ? rotated : out_leave_im,
                  stage[6] ? difference : diff_re_high,
                  stage[7] ? difference : diff_im_high}),
  .value        ({out_gate, out_leave_re, out_leave_im, diff_re_high, diff_im_high})
);
