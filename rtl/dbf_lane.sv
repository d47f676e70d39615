// ============================================================================
// dbf_lane.sv
// Update lane: read, correct, rotate and write back
// ============================================================================

module dbf_lane #(
  parameter  int LANES     = 2,
  parameter  int LANE      = 0,
  localparam int ROTATION  = 8 / LANES,
  localparam int SLOT_BITS = $clog2(ROTATION),
  localparam int BEAM_BITS = SLOT_BITS + 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Gate start
  input  logic                          start,
  input  logic [6:0]                    start_gate,

  // Steering results
  input  logic                          steer_valid,
  input  logic [6:0]                    steer_gate,
  input  logic signed [25:0]            steer_diff_re,
  input  logic signed [25:0]            steer_diff_im,
  input  logic signed [16:0]            steer_leave_re,
  input  logic signed [16:0]            steer_leave_im,

  // Bank clear
  input  logic                          clear_write,
  input  logic [9:0]                    clear_address,

  // Error injection
  input  logic                          inject_armed,
  input  logic [6:0]                    inject_gate,
  input  logic [5:0]                    inject_beam,
  input  logic [5:0]                    inject_bit_a,
  input  logic [5:0]                    inject_bit_b,
  input  logic                          inject_both,
  output logic                          inject_fired,

  // Banks
  output logic [ROTATION-1:0]           bank_read,
  output logic [ROTATION-1:0]           bank_capture,
  output logic [ROTATION-1:0]           bank_write,
  output logic [9:0]                    read_address,
  output logic [9:0]                    write_address,
  output logic [63:0]                   write_data,
  input  logic [ROTATION-1:0][54:0]     bank_read_data,

  // Error reports
  output logic                          error_single,
  output logic                          error_double,
  output logic [9:0]                    error_word,
  output logic [2:0]                    error_bank,

  // Results to the window
  output logic                          result_valid,
  output logic [BEAM_BITS-1:0]          result_beam,
  output logic [6:0]                    result_gate,
  output logic [47:0]                   result_data
);

  // Beam k = LANES j + LANE, where j counts the lane's beams of a gate
  function automatic logic [5:0] beam_of(input logic [2:0] word, input logic [SLOT_BITS-1:0] slot);
    beam_of = 6'({word, slot} * LANES + LANE);
  endfunction

  // ==========================================================================
  // Issue: free-running slot counter and read request
  // ==========================================================================

  logic                 issue_valid;
  logic [BEAM_BITS-1:0] issue_count;
  logic [6:0]           issue_gate;
  logic [SLOT_BITS-1:0] slot;

  // The lane clock stops between pulses and in a freeze, so every edge of clk
  // advances the whole pipeline. A gate start clears the count, and the
  // sequencer places it on slot 0 of its own rotation, so that only realigns
  // a lane whose clock was off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_count <= '0;
    end else if (start) begin
      issue_valid <= 1'b1;
      issue_count <= '0;
    end else begin
      issue_count <= issue_count + 1'b1;
      if (&issue_count) begin
        issue_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_gate <= start_gate;
    end
  end

  assign slot         = issue_count[SLOT_BITS-1:0];
  assign read_address = {issue_gate, issue_count[BEAM_BITS-1:SLOT_BITS]};

  always_comb begin
    for (int i = 0; i < ROTATION; i++) begin
      bank_read[i] = issue_valid && slot == SLOT_BITS'(i);
    end
  end

  // ==========================================================================
  // Edge 0: leaving correction of the beam
  // ==========================================================================

  logic signed [7:0] correction_re;
  logic signed [7:0] correction_im;

  // verilator lint_off PINCONNECTEMPTY
  dbf_twiddle u_correction (
    .beam          (beam_of(read_address[2:0], slot)),
    .twiddle_re    (),
    .twiddle_im    (),
    .correction_re (correction_re),
    .correction_im (correction_im)
  );
  // verilator lint_on PINCONNECTEMPTY

  logic                 fetch_valid;
  logic                 fetch_first;
  logic [9:0]           fetch_address;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic signed [7:0]    fetch_correction_re;
  logic signed [7:0]    fetch_correction_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_first <= issue_valid && issue_count == '0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address       <= read_address;
    fetch_slot          <= slot;
    fetch_correction_re <= correction_re;
    fetch_correction_im <= correction_im;
  end

  // The bank read at the last edge captures its output at the next one
  always_comb begin
    for (int i = 0; i < ROTATION; i++) begin
      bank_capture[i] = fetch_valid && fetch_slot == SLOT_BITS'(i);
    end
  end

  // ==========================================================================
  // Edge 1: gate's difference and leaving sample, correction product
  // ==========================================================================

  // The steering unit delivers a gate's d and L while its first beam is in
  // this stage. That beam takes L straight from the steering unit, and the
  // gate registers load behind it, so the previous gate's last beams keep
  // their own values.
  logic               load_gate;
  logic signed [25:0] gate_diff_re;
  logic signed [25:0] gate_diff_im;
  logic signed [16:0] gate_leave_re;
  logic signed [16:0] gate_leave_im;

  assign load_gate = fetch_valid && fetch_first;

  always_ff @(posedge clk) begin
    if (load_gate) begin
      gate_diff_re  <= steer_diff_re;
      gate_diff_im  <= steer_diff_im;
      gate_leave_re <= steer_leave_re;
      gate_leave_im <= steer_leave_im;
    end
  end

  logic signed [16:0] leave_re;
  logic signed [16:0] leave_im;
  logic signed [25:0] leave_product_re;
  logic signed [25:0] leave_product_im;
  logic signed [18:0] leave_rounded_re;
  logic signed [18:0] leave_rounded_im;

  assign leave_re = fetch_first ? steer_leave_re : gate_leave_re;
  assign leave_im = fetch_first ? steer_leave_im : gate_leave_im;

  assign leave_product_re = fetch_correction_re * leave_re - fetch_correction_im * leave_im;
  assign leave_product_im = fetch_correction_re * leave_im + fetch_correction_im * leave_re;
  assign leave_rounded_re = 19'((leave_product_re + 26'sd64) >>> 7);
  assign leave_rounded_im = 19'((leave_product_im + 26'sd64) >>> 7);

  logic                 scale_valid;
  logic [9:0]           scale_address;
  logic [SLOT_BITS-1:0] scale_slot;
  logic signed [18:0]   scale_term_re;
  logic signed [18:0]   scale_term_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_address <= fetch_address;
    scale_slot    <= fetch_slot;
    scale_term_re <= leave_rounded_re;
    scale_term_im <= leave_rounded_im;
  end

  // ==========================================================================
  // Edge 2: lane input and corrected difference
  // ==========================================================================

  logic                 input_valid;
  logic [9:0]           input_address;
  logic [SLOT_BITS-1:0] input_slot;
  logic [54:0]          input_word;
  logic signed [26:0]   input_diff_re;
  logic signed [26:0]   input_diff_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_address <= scale_address;
    input_slot    <= scale_slot;
    input_word    <= bank_read_data[scale_slot];
    input_diff_re <= 27'(gate_diff_re) - 27'(scale_term_re);
    input_diff_im <= 27'(gate_diff_im) - 27'(scale_term_im);
  end

  // ==========================================================================
  // Edge 3: correction and sum T = 256 S + d_k
  // ==========================================================================

  logic [47:0]        corrected;
  logic               single_error;
  logic               double_error;
  logic signed [23:0] stored_re;
  logic signed [23:0] stored_im;

  dbf_secded_dec u_decode (
    .data         (input_word[47:0]),
    .check        (input_word[54:48]),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // An uncorrectable word is taken as zero and written back clean
  assign stored_re = double_error ? 24'sd0 : signed'(corrected[23:0]);
  assign stored_im = double_error ? 24'sd0 : signed'(corrected[47:24]);

  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  // verilator lint_off PINCONNECTEMPTY
  dbf_twiddle u_twiddle (
    .beam          (beam_of(input_address[2:0], input_slot)),
    .twiddle_re    (twiddle_re),
    .twiddle_im    (twiddle_im),
    .correction_re (),
    .correction_im ()
  );
  // verilator lint_on PINCONNECTEMPTY

  logic                 sum_valid;
  logic [9:0]           sum_address;
  logic [SLOT_BITS-1:0] sum_slot;
  logic signed [32:0]   sum_re;
  logic signed [32:0]   sum_im;
  logic signed [15:0]   sum_twiddle_re;
  logic signed [15:0]   sum_twiddle_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_address    <= input_address;
    sum_slot       <= input_slot;
    sum_re         <= (33'(stored_re) <<< 8) + 33'(input_diff_re);
    sum_im         <= (33'(stored_im) <<< 8) + 33'(input_diff_im);
    sum_twiddle_re <= twiddle_re;
    sum_twiddle_im <= twiddle_im;
  end

  // Error reports last one lane edge, which the sequencer counts only in an
  // advancing cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_single <= 1'b0;
      error_double <= 1'b0;
    end else begin
      error_single <= input_valid && single_error;
      error_double <= input_valid && double_error;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid && (single_error || double_error)) begin
      error_word <= input_address;
      error_bank <= 3'(input_slot * LANES + LANE);
    end
  end

  // ==========================================================================
  // Edges 4 and 5: twiddle multiply
  // ==========================================================================

  logic signed [23:0] update_re;
  logic signed [23:0] update_im;

  dbf_cmul u_cmul (
    .clk        (clk),
    .advance    (1'b1),
    .operand_re (sum_re),
    .operand_im (sum_im),
    .twiddle_re (sum_twiddle_re),
    .twiddle_im (sum_twiddle_im),
    .result_re  (update_re),
    .result_im  (update_im)
  );

  logic                 product_valid;
  logic [9:0]           product_address;
  logic [SLOT_BITS-1:0] product_slot;
  logic                 update_valid;
  logic [9:0]           update_address;
  logic [SLOT_BITS-1:0] update_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      update_valid  <= 1'b0;
    end else begin
      product_valid <= sum_valid;
      update_valid  <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_address <= sum_address;
    product_slot    <= sum_slot;
    update_address  <= product_address;
    update_slot     <= product_slot;
  end

  // ==========================================================================
  // Edge 6: check bits, write data and injection
  // ==========================================================================

  logic [6:0] check;

  dbf_secded_enc u_encode (
    .data  ({update_im, update_re}),
    .check (check)
  );

  logic inject_match;

  assign inject_match = inject_armed && update_valid
                        && update_address[9:3] == inject_gate
                        && beam_of(update_address[2:0], update_slot) == inject_beam;

  // Reported in the cycle of the match, so that an arming which reaches the
  // sequencer in the same cycle wins and a later one is never cleared
  assign inject_fired = inject_match;

  logic                 write_valid;
  logic                 write_clear;
  logic [SLOT_BITS-1:0] write_slot;
  logic [54:0]          write_word;
  logic                 inject_now;
  logic [5:0]           flip_bit_a;
  logic [5:0]           flip_bit_b;
  logic                 flip_both;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_clear  <= 1'b0;
      inject_now   <= 1'b0;
    end else begin
      write_valid  <= clear_write || update_valid;
      write_clear  <= clear_write;
      inject_now   <= inject_match;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= clear_write ? clear_address : update_address;
    write_slot    <= update_slot;
    write_word    <= clear_write ? 55'd0 : {check, update_im, update_re};
  end

  always_ff @(posedge clk) begin
    if (inject_match) begin
      flip_bit_a <= inject_bit_a;
      flip_bit_b <= inject_bit_b;
      flip_both  <= inject_both;
    end
  end

  // ==========================================================================
  // Edge 7: SRAM write
  // ==========================================================================

  // Bits 63:55 are constant zero, so an injection there has no effect
  logic [54:0] flip_mask;

  always_comb begin
    for (int i = 0; i < 55; i++) begin
      flip_mask[i] = inject_now && (flip_bit_a == 6'(i) || (flip_both && flip_bit_b == 6'(i)));
    end
  end

  assign write_data = {9'd0, write_word ^ flip_mask};

  always_comb begin
    for (int i = 0; i < ROTATION; i++) begin
      bank_write[i] = write_valid && (write_clear || write_slot == SLOT_BITS'(i));
    end
  end

  assign result_valid = write_valid && !write_clear;
  assign result_beam  = {write_address[2:0], write_slot};
  assign result_gate  = write_address[9:3];
  assign result_data  = write_word[47:0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The lane clock stops in a freeze, so its edges count advancing cycles.
  // Every write-back goes to the word read 7 edges before, on the bank after
  // the one being read.
  assert property (@(posedge clk) disable iff (!rst_n)
                   (write_valid && !write_clear)
                   |-> $past(issue_valid, 7) && $past(read_address, 7) == write_address
                       && $past(slot, 7) == write_slot && write_slot == SLOT_BITS'(slot + 1'b1))
    else $error("write-back not 7 edges after its read");

  assert property (@(posedge clk) disable iff (!rst_n)
                   load_gate |-> steer_valid && steer_gate == fetch_address[9:3])
    else $error("steering result missing at the gate's first beam");

  assert property (@(posedge clk) disable iff (!rst_n)
                   clear_write |-> !(issue_valid || update_valid))
    else $error("clear overlaps an update");

endmodule
