// ============================================================================
// dbf_window.sv
// Hann window across adjacent beams, one pair per cycle
// ============================================================================

module dbf_window #(
  parameter  int LANES     = 2,
  localparam int ROTATION  = 8 / LANES,
  localparam int SLOT_BITS = $clog2(ROTATION),
  localparam int BEAM_BITS = SLOT_BITS + 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   freeze,

  // Lane results
  input  logic                   result_valid,
  input  logic [BEAM_BITS-1:0]   result_beam,
  input  logic [6:0]             result_gate,
  input  logic [LANES-1:0][47:0] result_data,

  // Pairs
  output logic                   pair_valid,
  output logic [63:0]            pair_data,
  output logic [6:0]             pair_gate,
  output logic [4:0]             pair_index,
  output logic                   busy
);

  logic advance;

  assign advance = ~freeze;

  // sat(floor((2 X_k - X_(k-1) - X_(k+1) + 64) / 128), 16)
  function automatic logic [15:0] kernel(
    input logic signed [23:0] left,
    input logic signed [23:0] centre,
    input logic signed [23:0] right
  );
    logic signed [26:0] sum;
    logic signed [19:0] scaled;
    sum    = (27'(centre) <<< 1) - 27'(left) - 27'(right) + 27'sd64;
    scaled = 20'(sum >>> 7);
    if (scaled > 20'sd32767) begin
      kernel = 16'h7FFF;
    end else if (scaled < -20'sd32768) begin
      kernel = 16'h8000;
    end else begin
      kernel = scaled[15:0];
    end
  endfunction

  // Both components of one beam
  function automatic logic [31:0] beam_kernel(
    input logic [47:0] left,
    input logic [47:0] centre,
    input logic [47:0] right
  );
    beam_kernel = {kernel(left[47:24], centre[47:24], right[47:24]),
                   kernel(left[23:0], centre[23:0], right[23:0])};
  endfunction

  // ==========================================================================
  // Arrival of beams 2q and 2q+1
  // ==========================================================================

  logic        arrive_valid;
  logic [4:0]  arrive_pair;
  logic [6:0]  arrive_gate;
  logic [47:0] arrive_even;
  logic [47:0] arrive_odd;

  generate
    if (LANES == 2) begin : gen_two_lanes
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          arrive_valid <= 1'b0;
        end else if (advance) begin
          arrive_valid <= result_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (advance) begin
          arrive_pair <= 5'(result_beam);
          arrive_gate <= result_gate;
          arrive_even <= result_data[0];
          arrive_odd  <= result_data[LANES-1];
        end
      end
    end else begin : gen_one_lane
      // One beam per cycle: the even beam waits for its odd neighbour
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          arrive_valid <= 1'b0;
        end else if (advance) begin
          arrive_valid <= result_valid && result_beam[0];
        end
      end

      always_ff @(posedge clk) begin
        if (advance) begin
          arrive_pair <= 5'(result_beam >> 1);
          arrive_gate <= result_gate;
        end
      end

      // Each beam of the pair is clocked only when it arrives
      logic even_load;
      logic odd_load;
      logic even_clk;
      logic odd_clk;

      assign even_load = advance && result_valid && !result_beam[0];
      assign odd_load  = advance && result_valid && result_beam[0];

      dbf_clock_gate u_even_gate (
        .clk       (clk),
        .enable    (even_load),
        .scan_en   (scan_en),
        .gated_clk (even_clk)
      );

      dbf_clock_gate u_odd_gate (
        .clk       (clk),
        .enable    (odd_load),
        .scan_en   (scan_en),
        .gated_clk (odd_clk)
      );

      always_ff @(posedge even_clk) begin
        if (even_load) begin
          arrive_even <= result_data[0];
        end
      end

      always_ff @(posedge odd_clk) begin
        if (odd_load) begin
          arrive_odd <= result_data[0];
        end
      end
    end
  endgenerate

  logic arrive_step;

  assign arrive_step = advance && arrive_valid;

  // ==========================================================================
  // History and kept edge beams
  // ==========================================================================

  logic [47:0] history_even;
  logic [47:0] history_odd;
  logic [47:0] history_odd_before;

  logic history_clk;

  dbf_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (arrive_step),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (arrive_step) begin
      history_even       <= arrive_even;
      history_odd        <= arrive_odd;
      history_odd_before <= history_odd;
    end
  end

  // Beams 0 to 2 alternate between two sets by gate, because pair 0 leaves
  // after the next gate's first beams have arrived. After pair 31 arrives the
  // history holds beams 61 to 63 for one cycle, which serves pair 31, so only
  // beam 63 is kept for pair 0.
  logic        edge_set;
  logic [47:0] first_beam_0 [2];
  logic [47:0] first_beam_1 [2];
  logic [47:0] first_beam_2 [2];
  logic [47:0] last_beam_63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_set <= 1'b0;
    end else if (arrive_step && arrive_pair == 5'd31) begin
      edge_set <= !edge_set;
    end
  end

  // Edge beams load once a gate, so each set has its own clock gate
  for (genvar e = 0; e < 2; e++) begin : gen_edge_set
    logic        first_load;
    logic        second_load;
    logic        first_clk;
    logic        second_clk;
    logic [47:0] beam_0;
    logic [47:0] beam_1;
    logic [47:0] beam_2;

    assign first_load  = arrive_step && arrive_pair == 5'd0 && edge_set == 1'(e);
    assign second_load = arrive_step && arrive_pair == 5'd1 && edge_set == 1'(e);

    dbf_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (first_load),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    dbf_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_load),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    always_ff @(posedge first_clk) begin
      if (first_load) begin
        beam_0 <= arrive_even;
        beam_1 <= arrive_odd;
      end
    end

    always_ff @(posedge second_clk) begin
      if (second_load) begin
        beam_2 <= arrive_even;
      end
    end

    assign first_beam_0[e] = beam_0;
    assign first_beam_1[e] = beam_1;
    assign first_beam_2[e] = beam_2;
  end

  logic       last_load;
  logic       last_clk;
  logic       trail_set;
  logic [6:0] trail_gate;

  assign last_load = arrive_step && arrive_pair == 5'd31;

  dbf_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (last_load),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (last_load) begin
      last_beam_63 <= arrive_odd;
      trail_set    <= edge_set;
      trail_gate   <= arrive_gate;
    end
  end

  // ==========================================================================
  // Trailing pairs 31 and 0
  // ==========================================================================

  logic [1:0] trail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trail <= 2'd0;
    end else if (advance) begin
      if (arrive_valid && arrive_pair == 5'd31) begin
        trail <= 2'd1;
      end else if (trail == 2'd1) begin
        trail <= 2'd2;
      end else begin
        trail <= 2'd0;
      end
    end
  end


  // ==========================================================================
  // Kernel
  // ==========================================================================

  logic        steady;
  logic [47:0] even_left;
  logic [47:0] even_centre;
  logic [47:0] even_right;
  logic [47:0] odd_right;

  assign steady = arrive_valid && arrive_pair >= 5'd2;

  // Beams 2p and 2p+1 share their centre values: the odd beam's left and
  // centre are the even beam's centre and right
  always_comb begin
    even_left   = history_odd_before;
    even_centre = history_even;
    even_right  = history_odd;
    odd_right   = arrive_even;
    pair_index  = arrive_pair - 1'b1;
    pair_gate   = arrive_gate;
    case (trail)
      2'd1: begin
        odd_right  = trail_set ? first_beam_0[1] : first_beam_0[0];
        pair_index = 5'd31;
        pair_gate  = trail_gate;
      end
      2'd2: begin
        even_left   = last_beam_63;
        even_centre = trail_set ? first_beam_0[1] : first_beam_0[0];
        even_right  = trail_set ? first_beam_1[1] : first_beam_1[0];
        odd_right   = trail_set ? first_beam_2[1] : first_beam_2[0];
        pair_index  = 5'd0;
        pair_gate   = trail_gate;
      end
      default: begin
      end
    endcase
  end

  assign pair_valid = steady || trail != 2'd0;
  assign pair_data  = {beam_kernel(even_centre, even_right, odd_right),
                       beam_kernel(even_left, even_centre, even_right)};
  assign busy       = arrive_valid || trail != 2'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(steady && trail != 2'd0))
    else $error("window pair collides with a trailing pair");

endmodule
