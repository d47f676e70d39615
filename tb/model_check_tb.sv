// ============================================================================
// model_check_tb.sv   Replays reference-model vectors through the package
// ============================================================================

module model_check_tb;

  import dbf_ref_pkg::*;

  dbf_model  model;
  string     path;
  string     line;
  string     kind;
  int        file;
  int        line_number;
  int        errors;
  int        beats;
  int        pairs;
  int        gates;
  int        restarts;
  int        next_slot;
  int        pending;
  bit        formed;
  bit        ending;
  bit [63:0] value [5];

  function automatic void fail(string message);
    errors++;
    $display("line %0d: %s", line_number, message);
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "build/model/vectors.txt";
    model = new();
    if (model.table_fault() != "") fail({"reference tables wrong: ", model.table_fault()});
    file = $fopen(path, "r");
    if (file == 0) fail({"cannot open ", path});

    while (file != 0 && errors == 0 && !$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      if (line.len() < 2) continue;
      kind = "";
      void'($sscanf(line, "%s %h %h %h %h %h", kind, value[0], value[1], value[2], value[3], value[4]));

      if (kind != "pair" && pending != 0)
        fail($sformatf("%0d pairs of gate %0d missing", pending, model.out_gate));

      case (kind)
        "cfg": begin
          model.restart(value[0][23:0], value[1][23:0]);
          restarts++;
        end

        "inject":
          model.arm(int'(value[0]), int'(value[1]), int'(value[2]), int'(value[3]), value[4][0]);

        "beat": begin
          formed = model.beat(value[0][0], value[1], ending);
          beats++;
          next_slot = 0;
          pending   = formed ? PAIRS : 0;
          if (formed) gates++;

          // a double error restarts on the session's configuration
          if (ending) begin
            model.restart(model.offset, model.slope);
            restarts++;
          end
        end

        "pair": begin
          if (pending == 0) begin
            fail("pair without a gate");
          end else begin
            if (value[0] != 64'(model.out_pairs[next_slot].gate)
                || value[1] != 64'(model.out_pairs[next_slot].pair)
                || value[2] != model.out_pairs[next_slot].data)
              fail($sformatf("pair %h %h %h, package gives %h %h %h", value[0], value[1], value[2],
                             model.out_pairs[next_slot].gate, model.out_pairs[next_slot].pair,
                             model.out_pairs[next_slot].data));
            next_slot++;
            pending--;
            pairs++;
          end
        end

        default: fail({"unknown record ", kind});
      endcase
    end
    if (file != 0) $fclose(file);

    if (pending != 0) fail("file ends before the last gate's pairs");
    if (pairs == 0) fail("no pair in the file");
    $display("%0d beats, %0d gates, %0d pairs, %0d restarts, %0d single and %0d double errors",
             beats, gates, pairs, restarts, model.ecc_single, model.ecc_double);
    if (model.ecc_single == 0 || model.ecc_double == 0 || !model.frame_error)
      fail("the vectors reached no single error, double error or framing error");
    if (errors == 0) $display("MODEL CHECK PASS");
    else $display("MODEL CHECK FAIL  %0d error(s)", errors);
    $finish(0);
  end

endmodule
