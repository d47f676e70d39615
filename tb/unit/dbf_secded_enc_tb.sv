// ============================================================================
// dbf_secded_enc_tb.sv
// Unit test of the Hsiao check-bit encoder
// ============================================================================

module dbf_secded_enc_tb;

  logic [47:0] data;
  logic [6:0]  check;

  dbf_secded_enc dut (
    .data  (data),
    .check (check)
  );

  logic [6:0]  columns [48];
  logic [47:0] first;
  logic [6:0]  first_check;
  int          row_weight [7];
  int          errors;

  task automatic fail(input string message);
    if (errors < 10) begin
      $display("%s", message);
    end
    errors++;
  endtask

  initial begin
    errors = 0;

    // Zero word
    data = '0;
    #1;
    if (check !== 7'd0) begin
      fail($sformatf("zero data gives check %b", check));
    end

    // Columns: odd weight of three or more, all distinct
    for (int column = 0; column < 48; column++) begin
      data = 48'd1 << column;
      #1;
      columns[column] = check;
      if ($countones(check) % 2 != 1 || $countones(check) < 3) begin
        fail($sformatf("column %0d is %b", column, check));
      end
      for (int other = 0; other < column; other++) begin
        if (columns[other] == check) begin
          fail($sformatf("columns %0d and %0d are both %b", other, column, check));
        end
      end
    end

    // Balanced rows
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      row_weight[bit_index] = 0;
      for (int column = 0; column < 48; column++) begin
        row_weight[bit_index] += int'(columns[column][bit_index]);
      end
      if (row_weight[bit_index] < 24 || row_weight[bit_index] > 25) begin
        fail($sformatf("check bit %0d covers %0d data bits", bit_index, row_weight[bit_index]));
      end
    end

    // Linearity on random pairs
    for (int trial = 0; trial < 2000; trial++) begin
      first = 48'({$urandom, $urandom});
      data  = first;
      #1;
      first_check = check;
      data        = 48'({$urandom, $urandom});
      #1;
      first_check ^= check;
      data        ^= first;
      #1;
      if (check !== first_check) begin
        fail($sformatf("encoder is not linear at data %012h", data));
      end
    end

    $display("dbf_secded_enc: %0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
