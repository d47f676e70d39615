// ============================================================================
// dbf_beam_out.sv
// Beam link: output register, skid buffer and freeze request
// ============================================================================

module dbf_beam_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        freeze,
  input  logic        stall_clear,
  output logic        stall,

  // Window
  input  logic        pair_valid,
  input  logic [63:0] pair_data,
  input  logic [6:0]  pair_gate,
  input  logic [4:0]  pair_index,

  // Sequencer
  output logic        freeze_request,
  output logic        empty,

  // Port
  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [63:0] beam_data,
  output logic [6:0]  beam_gate,
  output logic [4:0]  beam_pair
);

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Four entries in a ring: the one on the port and a three-entry skid. The
  // port reads its entry in place, so beam_ready only moves the read pointer
  // and the count.
  logic [75:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        push;
  logic        take;

  assign push = pair_valid && !freeze;
  assign take = beam_valid && beam_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(take);
      count         <= count + 3'(push) - 3'(take);
    end
  end

  // Each entry is clocked only when it is written
  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic        load;
    logic        entry_clk;
    logic [75:0] word;

    assign load = push && write_pointer == 2'(i);

    dbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        word <= {pair_gate, pair_index, pair_data};
      end
    end

    assign entry[i] = word;
  end

  assign beam_valid                        = count != 3'd0;
  // Constant indices keep each entry a register of its own clock
  logic [75:0] port_entry;

  always_comb begin
    case (read_pointer)
      2'd0:    port_entry = entry[0];
      2'd1:    port_entry = entry[1];
      2'd2:    port_entry = entry[2];
      default: port_entry = entry[3];
    endcase
  end

  assign {beam_gate, beam_pair, beam_data} = port_entry;
  assign empty                             = count == 3'd0;

  // ==========================================================================
  // Stall flag
  // ==========================================================================

  // A held pair is seen from the read pointer, so that beam_ready, whose net
  // spans the block, gains no load. The expected bit is the value that bit 0
  // of the pointer takes if this cycle's pair is taken.
  logic take_expect;
  logic held;

  assign held = read_pointer[0] ^ take_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_expect <= 1'b0;
      stall       <= 1'b0;
    end else begin
      take_expect <= read_pointer[0] ^ beam_valid;
      if (held) begin
        stall <= 1'b1;
      end else if (stall_clear) begin
        stall <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Freeze request
  // ==========================================================================

  // The freeze register holds its request one cycle late, and a pair may be
  // pushed in that cycle, so the request is raised while the count plus this
  // cycle's push could fill the ring. Pops are left out because they depend
  // on beam_ready in the same cycle.
  assign freeze_request = 4'(count) + 4'(push) >= 4'd4;

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 3'd4))
    else $error("beam skid buffer overflow");

endmodule
