// ============================================================================
// dbf_sincos_tb.sv
// Unit test of the cosine and sine table
// ============================================================================

module dbf_sincos_tb;

  logic        [23:0] phase;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  dbf_sincos dut (
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  string       path;
  int          handle;
  int          count;
  int          checked;
  int          errors;
  logic [15:0] expected_cosine;
  logic [15:0] expected_sine;

  initial begin
    count   = 0;
    checked = 0;
    errors  = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/arith/vectors/dbf_sincos.txt";
    end
    handle = $fopen(path, "r");
    if (handle == 0 || $fscanf(handle, "%d", count) != 1) begin
      $display("no vectors in %s", path);
    end

    // The loop stays outside any branch: a loop with a delay inside a branch
    // lost its variable updates in this simulator version
    while (handle != 0 && $fscanf(handle, "%h %h %h", phase, expected_cosine, expected_sine) == 3) begin
      #1;
      if (cosine !== expected_cosine || sine !== expected_sine) begin
        if (errors < 10) begin
          $display("phase %06h: cosine %0d sine %0d, expected %0d %0d", phase, cosine, sine,
                   $signed(expected_cosine), $signed(expected_sine));
        end
        errors++;
      end
      checked++;
    end

    $display("dbf_sincos: %0d of %0d vectors checked, %0d errors", checked, count, errors);
    if (errors == 0 && count > 0 && checked == count) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
