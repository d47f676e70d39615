// ============================================================================
// dbf_steer_tb.sv
// Unit test of the shared steering unit with random stalls
// ============================================================================

module dbf_steer_tb;

  logic               clk;
  logic               rst_n;
  logic               scan_en;
  logic               advance;
  logic        [23:0] offset;
  logic        [23:0] slope;
  logic               in_valid;
  logic               in_session_start;
  logic               in_leave_zero;
  logic        [6:0]  in_gate;
  logic        [63:0] in_data;
  logic               out_valid;
  logic        [6:0]  out_gate;
  logic signed [25:0] out_diff_re;
  logic signed [25:0] out_diff_im;
  logic signed [16:0] out_leave_re;
  logic signed [16:0] out_leave_im;

  dbf_steer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .offset           (offset),
    .slope            (slope),
    .in_valid         (in_valid),
    .in_session_start (in_session_start),
    .in_leave_zero    (in_leave_zero),
    .in_gate          (in_gate),
    .in_data          (in_data),
    .out_valid        (out_valid),
    .out_gate         (out_gate),
    .out_diff_re      (out_diff_re),
    .out_diff_im      (out_diff_im),
    .out_leave_re     (out_leave_re),
    .out_leave_im     (out_leave_im)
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
  int          loaded;
  logic [23:0] beat_offset [];
  logic [23:0] beat_slope [];
  logic        beat_start [];
  logic        beat_leave_zero [];
  logic [6:0]  beat_gate [];
  logic [63:0] beat_data [];
  logic [25:0] beat_diff_re [];
  logic [25:0] beat_diff_im [];
  logic [16:0] beat_leave_re [];
  logic [16:0] beat_leave_im [];

  task automatic load_vectors();
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/arith/vectors/dbf_steer.txt";
    end
    handle = $fopen(path, "r");
    count  = 0;
    loaded = 0;
    if (handle == 0 || $fscanf(handle, "%d", count) != 1) begin
      count = 0;
      return;
    end
    beat_offset     = new[count];
    beat_slope      = new[count];
    beat_start      = new[count];
    beat_leave_zero = new[count];
    beat_gate       = new[count];
    beat_data       = new[count];
    beat_diff_re    = new[count];
    beat_diff_im    = new[count];
    beat_leave_re   = new[count];
    beat_leave_im   = new[count];
    while (loaded < count && $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h",
                                     beat_offset[loaded], beat_slope[loaded], beat_start[loaded],
                                     beat_leave_zero[loaded], beat_gate[loaded], beat_data[loaded],
                                     beat_diff_re[loaded], beat_diff_im[loaded],
                                     beat_leave_re[loaded], beat_leave_im[loaded]) == 10) begin
      loaded++;
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Reference pipeline of beat numbers, -1 for a bubble
  // ==========================================================================

  localparam int LATENCY    = 8;
  localparam int SPACING    = 4;
  localparam int SCAN_BEATS = 64;

  int stage [LATENCY];
  int next;
  int checked;
  int dropped;
  int errors;
  int cycles;
  int session;
  int reset_session;
  int spacing_floor;
  int spacing;
  int since_beat;
  int tight_beats;
  int stalled_beats;
  int scan_cycles;
  bit last_advance;

  task automatic check_outputs();
    int beat;
    beat = stage[LATENCY - 1];
    if (out_valid !== (beat >= 0)) begin
      if (errors < 10) begin
        $display("cycle %0d: out_valid %b, expected %b", cycles, out_valid, beat >= 0);
      end
      errors++;
      return;
    end
    if (beat < 0) begin
      return;
    end
    if (out_gate !== beat_gate[beat] || out_diff_re !== beat_diff_re[beat] ||
        out_diff_im !== beat_diff_im[beat] || out_leave_re !== beat_leave_re[beat] ||
        out_leave_im !== beat_leave_im[beat]) begin
      if (errors < 10) begin
        $display("beat %0d gate %0d: d %0d %0d L %0d %0d, expected gate %0d d %0d %0d L %0d %0d",
                 beat, out_gate, out_diff_re, out_diff_im, out_leave_re, out_leave_im,
                 beat_gate[beat], $signed(beat_diff_re[beat]), $signed(beat_diff_im[beat]),
                 $signed(beat_leave_re[beat]), $signed(beat_leave_im[beat]));
      end
      errors++;
    end
    checked += int'(last_advance);
  endtask

  task automatic drive_idle();
    in_valid         = 1'b0;
    in_session_start = 1'($urandom);
    in_leave_zero    = 1'($urandom);
    in_gate          = $urandom_range(1, 0) == 0 ? 7'd0 : 7'($urandom);
    in_data          = {$urandom, $urandom};
  endtask

  function automatic bit pipeline_empty();
    foreach (stage[index]) begin
      if (stage[index] >= 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Called after every clock edge
  task automatic shift_stages();
    if (advance) begin
      for (int index = LATENCY - 1; index > 0; index--) begin
        stage[index] = stage[index - 1];
      end
      stage[0] = in_valid ? next : -1;
      next    += int'(in_valid);
    end else if (!pipeline_empty()) begin
      stalled_beats++;
    end
  endtask

  // Mostly the tightest spacing, sometimes a little more, now and then a gap
  function automatic int draw_spacing();
    int roll;
    roll = $urandom_range(99, 0);
    if (roll < 60) begin
      return spacing_floor;
    end else if (roll < 90) begin
      return spacing_floor + $urandom_range(3, 1);
    end
    return spacing_floor + $urandom_range(40, 4);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic run_vectors();
    foreach (stage[index]) begin
      stage[index] = -1;
    end
    next          = 0;
    session       = 0;
    reset_session = 3;
    since_beat    = SPACING;
    spacing       = draw_spacing();
    last_advance  = 1'b0;
    offset        = count > 0 ? beat_offset[0] : '0;
    slope         = count > 0 ? beat_slope[0] : '0;
    advance       = 1'b1;
    scan_en       = 1'b0;
    drive_idle();

    // Reset with the clock running
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (out_valid !== 1'b0) begin
        $display("out_valid high in reset");
        errors++;
      end
    end
    rst_n = 1'b1;

    while (loaded == count && checked + dropped < count && cycles < 200 * count) begin
      @(negedge clk);
      cycles++;
      check_outputs();

      advance = $urandom_range(9, 0) < 7;
      drive_idle();

      // The clock gates are forced open for a stretch of beats in mid-run.
      // scan_en changes with the clock low, where the gate cell is transparent.
      scan_en      = next >= count / 2 && next < count / 2 + SCAN_BEATS;
      scan_cycles += int'(scan_en);

      if (next < count && beat_start[next] && (offset != beat_offset[next] ||
                                               slope != beat_slope[next])) begin
        // A new session changes the phase law once the beats in flight are
        // out, one cycle ahead of its first beat. The session that opens
        // with a reset does not wait, so that the reset meets beats in flight.
        if (session + 1 == reset_session || pipeline_empty()) begin
          offset = beat_offset[next];
          slope  = beat_slope[next];
          session++;
          if (session == reset_session) begin
            rst_n = 1'b0;
            foreach (stage[index]) begin
              dropped += int'(stage[index] >= 0);
              stage[index] = -1;
            end
            @(negedge clk);
            cycles++;
            if (out_valid !== 1'b0) begin
              $display("out_valid high in reset");
              errors++;
            end
            rst_n = 1'b1;
            since_beat = SPACING;
          end
        end
      end else if (next < count && since_beat + 1 >= spacing) begin
        // Offered while the next advancing edge keeps the spacing
        in_valid         = 1'b1;
        in_session_start = beat_start[next];
        in_leave_zero    = beat_leave_zero[next];
        in_gate          = beat_gate[next];
        in_data          = beat_data[next];
      end

      @(posedge clk);
      last_advance = advance;
      if (advance) begin
        since_beat++;
        if (in_valid) begin
          if (since_beat < SPACING) begin
            $display("stimulus error: beat %0d taken %0d advancing edges after the last",
                     next, since_beat);
            errors++;
          end
          tight_beats += int'(since_beat == SPACING);
          since_beat   = 0;
          spacing      = draw_spacing();
        end
      end
      shift_stages();
    end
  endtask

  initial begin
    checked       = 0;
    dropped       = 0;
    errors        = 0;
    cycles        = 0;
    session       = 0;
    tight_beats   = 0;
    stalled_beats = 0;
    scan_cycles   = 0;
    if (!$value$plusargs("spacing=%d", spacing_floor)) begin
      spacing_floor = SPACING;
    end
    load_vectors();
    if (count == 0 || loaded != count) begin
      $display("vectors in %s: %0d of %0d read", path, loaded, count);
    end

    // Called outside any branch: a loop with a delay inside a branch lost its
    // variable updates in this simulator version
    run_vectors();

    $display("dbf_steer: %0d of %0d beats checked, %0d dropped by a reset, %0d at the least spacing, %0d sessions, %0d cycles, %0d with scan_en high, %0d errors",
             checked, count, dropped, tight_beats, session + 1, cycles, scan_cycles, errors);
    if (errors == 0 && count > 0 && loaded == count && checked + dropped == count &&
        checked > count - LATENCY && tight_beats > count / 4 && stalled_beats > 0 &&
        scan_cycles > SCAN_BEATS * SPACING) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
