// ============================================================================
// dbf_cmul_tb.sv
// Unit test of the twiddle multiply with random stalls
// ============================================================================

module dbf_cmul_tb;

  logic               clk;
  logic               advance;
  logic signed [32:0] operand_re;
  logic signed [32:0] operand_im;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [23:0] result_re;
  logic signed [23:0] result_im;

  dbf_cmul dut (
    .clk        (clk),
    .advance    (advance),
    .operand_re (operand_re),
    .operand_im (operand_im),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .result_re  (result_re),
    .result_im  (result_im)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       path;
  int          handle;
  int          count;
  logic [32:0] vector_operand_re [];
  logic [32:0] vector_operand_im [];
  logic [15:0] vector_twiddle_re [];
  logic [15:0] vector_twiddle_im [];
  logic [23:0] vector_result_re [];
  logic [23:0] vector_result_im [];
  int          loaded;

  task automatic load_vectors();
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/arith/vectors/dbf_cmul.txt";
    end
    handle = $fopen(path, "r");
    count  = 0;
    loaded = 0;
    if (handle == 0 || $fscanf(handle, "%d", count) != 1) begin
      count = 0;
      return;
    end
    vector_operand_re = new[count];
    vector_operand_im = new[count];
    vector_twiddle_re = new[count];
    vector_twiddle_im = new[count];
    vector_result_re  = new[count];
    vector_result_im  = new[count];
    while (loaded < count && $fscanf(handle, "%h %h %h %h %h %h", vector_operand_re[loaded],
                                     vector_operand_im[loaded], vector_twiddle_re[loaded],
                                     vector_twiddle_im[loaded], vector_result_re[loaded],
                                     vector_result_im[loaded]) == 6) begin
      loaded++;
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Stimulus and check
  // ==========================================================================

  int next;
  int stage_index;
  int result_index;
  int checked;
  int errors;
  int cycles;

  task automatic run_vectors();
    next         = 0;
    stage_index  = -1;
    result_index = -1;
    advance      = 1'b0;

    while (loaded == count && checked < count && cycles < 20 * count) begin
      @(negedge clk);
      cycles++;

      if (result_index >= 0) begin
        if (result_re !== vector_result_re[result_index] ||
            result_im !== vector_result_im[result_index]) begin
          if (errors < 10) begin
            $display("vector %0d: result %0d %0d, expected %0d %0d", result_index, result_re,
                     result_im, $signed(vector_result_re[result_index]),
                     $signed(vector_result_im[result_index]));
          end
          errors++;
        end
        checked += int'(advance);
      end

      // Idle cycles present unrelated operands, which must not be taken
      advance = $urandom_range(3, 0) != 0;
      if (advance && next < count) begin
        operand_re = vector_operand_re[next];
        operand_im = vector_operand_im[next];
        twiddle_re = vector_twiddle_re[next];
        twiddle_im = vector_twiddle_im[next];
      end else begin
        operand_re = 33'({$urandom, $urandom});
        operand_im = 33'({$urandom, $urandom});
        twiddle_re = 16'($urandom);
        twiddle_im = 16'($urandom);
      end

      @(posedge clk);
      if (advance) begin
        result_index = stage_index;
        stage_index  = next < count ? next : -1;
        next         = next < count ? next + 1 : next;
      end
    end
  endtask

  initial begin
    checked = 0;
    errors  = 0;
    cycles  = 0;
    load_vectors();
    if (count == 0 || loaded != count) begin
      $display("vectors in %s: %0d of %0d read", path, loaded, count);
    end

    // Called outside any branch: a loop with a delay inside a branch lost its
    // variable updates in this simulator version
    run_vectors();

    $display("dbf_cmul: %0d of %0d vectors checked in %0d cycles, %0d errors", checked, count,
             cycles, errors);
    if (errors == 0 && count > 0 && loaded == count && checked == count) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
