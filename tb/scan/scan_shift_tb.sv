// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the layout netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS   = 8;
  localparam int  MAX_BITS = 4096;
  localparam time HALF     = 20ns;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic        core_clk     = 1'b0;
  logic        apb_clk      = 1'b0;
  logic        core_rst_n   = 1'b1;
  logic        apb_rst_n    = 1'b1;
  logic        scan_en      = 1'b1;
  logic        scan_mode    = 1'b1;
  logic [7:0]  scan_in      = '0;
  wire  [7:0]  scan_out;

  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic [63:0] sample_data  = '0;
  wire         sample_ready;
  logic        beam_ready   = 1'b0;
  wire         beam_valid;
  wire  [63:0] beam_data;
  wire  [6:0]  beam_gate;
  wire  [4:0]  beam_pair;

  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [11:0] apb_paddr    = '0;
  logic [31:0] apb_pwdata   = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  dbf dut (.*);

  // Both clocks run in phase at the shift period of 40 ns
  always #HALF core_clk = ~core_clk;
  always #HALF apb_clk  = ~apb_clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  int   lengths [CHAINS];
  bit   pattern [CHAINS][MAX_BITS];
  logic seen    [CHAINS][MAX_BITS];
  int   longest;
  int   bits;
  int   cycles;
  int   passed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "scan shift: no +chain_length%0d given", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    // An alternating half, then a random half, each longer than every chain
    bits   = 2 * (longest + 16);
    cycles = bits + longest + 1;
    if (cycles > MAX_BITS) begin
      $fatal(1, "scan shift: %0d cycles exceed the %0d that the bench holds", cycles, MAX_BITS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        pattern[chain][bit_index] = bit_index < bits / 2 ? 1'((bit_index + chain) % 2)
                                                         : 1'($urandom_range(0, 1));
      end
    end

    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the capturing edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain]     = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge core_clk);
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int mismatches;
      int unknown;

      // Measured length: the first delay at which the whole pattern returns
      measured = -1;
      for (int delay = 1; delay + bits <= cycles && measured < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int bit_index = 0; bit_index < bits && match; bit_index++) begin
          match = seen[chain][delay + bit_index] === logic'(pattern[chain][bit_index]);
        end
        if (match) begin
          measured = delay;
        end
      end

      mismatches = 0;
      unknown    = 0;
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        logic value;
        value = seen[chain][lengths[chain] + bit_index];
        if ($isunknown(value)) begin
          unknown++;
        end else if (value !== logic'(pattern[chain][bit_index])) begin
          mismatches++;
        end
      end

      $display("scan chain %0d: measured %0d, expected %0d, %0d bits, %0d mismatches, %0d unknown",
               chain, measured, lengths[chain], bits, mismatches, unknown);
      if (measured == lengths[chain] && mismatches == 0 && unknown == 0) begin
        passed++;
      end else begin
        $error("scan chain %0d fails", chain);
      end
    end

    $display("scan shift: %0d of %0d chains pass", passed, CHAINS);
    $finish;
  end

endmodule
