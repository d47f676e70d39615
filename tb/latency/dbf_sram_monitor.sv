// ============================================================================
// dbf_sram_monitor.sv
// Read-to-write-back timing at one SRAM's pins
// ============================================================================

`timescale 1ns / 1ps

module dbf_sram_monitor (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [9:0] A_ADDR
);

  // Core cycle of the last read of each word, -1 if none is open
  longint read_cycle [1024];

  initial begin
    for (int word = 0; word < 1024; word++) read_cycle[word] = -1;
  end

  // The gated bank clock runs without a gap through a pulse without
  // back-pressure, so the loop is counted in core cycles
  always @(posedge A_CLK) begin
    longint now;
    now = dbf_latency_tb.cycle;
    if (A_MEN === 1'b1 && A_WEN === 1'b0 && A_REN === 1'b1) begin
      if (read_cycle[A_ADDR] >= 0) begin
        dbf_latency_tb.errors++;
        $display("LATENCY FAIL %m: word %0d read again at cycle %0d before its write-back", A_ADDR, now);
      end
      read_cycle[A_ADDR] = now;
      dbf_latency_tb.reads++;
    end else if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      if (read_cycle[A_ADDR] < 0) begin
        if (dbf_latency_tb.updating) begin
          dbf_latency_tb.errors++;
          $display("LATENCY FAIL %m: word %0d written at cycle %0d with no read", A_ADDR, now);
        end
      end else begin
        if (now - read_cycle[A_ADDR] != dbf_latency_tb.loop_cycles) begin
          dbf_latency_tb.errors++;
          $display("LATENCY FAIL %m: word %0d written %0d cycles after its read", A_ADDR, now - read_cycle[A_ADDR]);
        end
        read_cycle[A_ADDR] = -1;
        dbf_latency_tb.writebacks++;
      end
    end else if ($isunknown({A_MEN, A_WEN})) begin
      if (dbf_latency_tb.running) begin
        dbf_latency_tb.errors++;
        $display("LATENCY FAIL %m: unknown request at cycle %0d", now);
      end
    end
  end

  // Every read has had its write-back
  always @(dbf_latency_tb.closing) begin
    for (int word = 0; word < 1024; word++) begin
      if (read_cycle[word] >= 0) begin
        dbf_latency_tb.errors++;
        $display("LATENCY FAIL %m: word %0d read at cycle %0d never written back", word, read_cycle[word]);
      end
    end
  end

endmodule
