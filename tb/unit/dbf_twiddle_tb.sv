// ============================================================================
// dbf_twiddle_tb.sv
// Unit test of the twiddle and correction table
// ============================================================================

module dbf_twiddle_tb;

  logic        [5:0]  beam;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [7:0]  correction_re;
  logic signed [7:0]  correction_im;

  dbf_twiddle dut (
    .beam          (beam),
    .twiddle_re    (twiddle_re),
    .twiddle_im    (twiddle_im),
    .correction_re (correction_re),
    .correction_im (correction_im)
  );

  string       path;
  int          handle;
  int          count;
  int          checked;
  int          errors;
  logic [15:0] expected_re;
  logic [15:0] expected_im;
  logic [7:0]  expected_correction_re;
  logic [7:0]  expected_correction_im;
  logic [63:0] seen;

  initial begin
    count   = 0;
    checked = 0;
    errors  = 0;
    seen    = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/arith/vectors/dbf_twiddle.txt";
    end
    handle = $fopen(path, "r");
    if (handle == 0 || $fscanf(handle, "%d", count) != 1) begin
      $display("no vectors in %s", path);
    end

    // The loop stays outside any branch: a loop with a delay inside a branch
    // lost its variable updates in this simulator version
    while (handle != 0 && $fscanf(handle, "%h %h %h %h %h", beam, expected_re, expected_im,
                                  expected_correction_re, expected_correction_im) == 5) begin
      #1;
      if (twiddle_re !== expected_re || twiddle_im !== expected_im ||
          correction_re !== expected_correction_re || correction_im !== expected_correction_im) begin
        $display("beam %0d: W %0d %0d D %0d %0d, expected W %0d %0d D %0d %0d", beam,
                 twiddle_re, twiddle_im, correction_re, correction_im,
                 $signed(expected_re), $signed(expected_im),
                 $signed(expected_correction_re), $signed(expected_correction_im));
        errors++;
      end
      seen[beam] = 1'b1;
      checked++;
    end

    $display("dbf_twiddle: %0d of %0d vectors checked, %0d errors", checked, count, errors);
    if (errors == 0 && count == 64 && checked == count && &seen) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
