// ============================================================================
// dbf_secded_dec_tb.sv
// Unit test of the Hsiao decoder by exhaustive flips
// ============================================================================

module dbf_secded_dec_tb;

  localparam int WORDS = 300;

  logic [47:0] data;
  logic [6:0]  check;
  logic [47:0] read_data;
  logic [6:0]  read_check;
  logic [47:0] corrected;
  logic        single_error;
  logic        double_error;

  dbf_secded_enc u_encoder (
    .data  (data),
    .check (check)
  );

  dbf_secded_dec dut (
    .data         (read_data),
    .check        (read_check),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  logic [54:0] codeword;
  logic [54:0] flipped;
  int          errors;
  int          singles;
  int          doubles;
  int          triples;

  task automatic fail(input string message);
    if (errors < 10) begin
      $display("%s", message);
    end
    errors++;
  endtask

  task automatic read_back(input logic [54:0] word);
    read_check = word[54:48];
    read_data  = word[47:0];
    #1;
  endtask

  initial begin
    errors  = 0;
    singles = 0;
    doubles = 0;
    triples = 0;

    for (int word = 0; word < WORDS; word++) begin
      case (word)
        0:       data = '0;
        1:       data = '1;
        default: data = 48'({$urandom, $urandom});
      endcase
      #1;
      codeword = {check, data};

      // Clean read
      read_back(codeword);
      if (corrected !== data || single_error !== 1'b0 || double_error !== 1'b0) begin
        fail($sformatf("clean word %014h: flags %b%b", codeword, single_error, double_error));
      end

      // Every single flip, check bits included
      for (int first = 0; first < 55; first++) begin
        flipped = codeword ^ (55'd1 << first);
        read_back(flipped);
        if (corrected !== data || single_error !== 1'b1 || double_error !== 1'b0) begin
          fail($sformatf("word %014h, flip %0d: corrected %012h flags %b%b", codeword, first,
                         corrected, single_error, double_error));
        end
        singles++;
      end

      // Every double flip
      for (int first = 0; first < 55; first++) begin
        for (int second = first + 1; second < 55; second++) begin
          flipped = codeword ^ (55'd1 << first) ^ (55'd1 << second);
          read_back(flipped);
          if (single_error !== 1'b0 || double_error !== 1'b1) begin
            fail($sformatf("word %014h, flips %0d %0d: flags %b%b", codeword, first, second,
                           single_error, double_error));
          end
          doubles++;
        end
      end

      // Random triple flips must never read as clean
      for (int trial = 0; trial < 50; trial++) begin
        int positions [3];
        positions[0] = $urandom_range(54, 0);
        positions[1] = (positions[0] + $urandom_range(53, 1)) % 55;
        do begin
          positions[2] = $urandom_range(54, 0);
        end while (positions[2] == positions[0] || positions[2] == positions[1]);
        flipped = codeword;
        foreach (positions[index]) begin
          flipped[positions[index]] = ~flipped[positions[index]];
        end
        read_back(flipped);
        if (single_error === 1'b0 && double_error === 1'b0) begin
          fail($sformatf("word %014h: three flips read as clean", codeword));
        end
        triples++;
      end
    end

    $display("dbf_secded_dec: %0d words, %0d single, %0d double and %0d triple flips, %0d errors",
             WORDS, singles, doubles, triples, errors);
    if (errors == 0 && doubles == WORDS * 55 * 54 / 2) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
