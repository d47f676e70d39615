// ============================================================================
// dbf_load_count.sv
// Register-group load counts, written by power_load_count.py
// ============================================================================

module dbf_load_count #(
  parameter int LANES = `DBF_LANES
);

  // ==========================================================================
  // Window
  // ==========================================================================

  // Both domains count from the first release of the core reset, and stop
  // while either reset is held again.
  logic   started = 0;
  longint core_cycles = 0;
  longint apb_cycles = 0;
  logic   core_armed = 0;
  logic   apb_armed = 0;
  wire    window = started && dbf_tb.core_rst_n && dbf_tb.apb_rst_n;

  always @(posedge dbf_tb.core_rst_n) started <= 1;

  // Sampled on the falling edge, so that every register of the rising edge
  // before, gated lane clocks included, has settled.
  always @(negedge dbf_tb.core_clk) begin
    if (window) core_cycles <= core_cycles + (core_armed ? 1 : 0);
    core_armed <= window;
  end

  always @(negedge dbf_tb.apb_clk) begin
    if (window) apb_cycles <= apb_cycles + (apb_armed ? 1 : 0);
    apb_armed <= window;
  end

  // ==========================================================================
  // Groups
  // ==========================================================================

  longint changes [237];

  initial foreach (changes[i]) changes[i] = 0;

  // gen_bank[0].u_bank.read_data[], 55 bits
  wire  [54:0] value_0 = {
      dbf_tb.dut.gen_bank[0].u_bank.read_data[0],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[10],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[11],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[12],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[13],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[14],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[15],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[16],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[17],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[18],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[19],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[1],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[20],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[21],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[22],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[23],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[24],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[25],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[26],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[27],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[28],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[29],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[2],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[30],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[31],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[32],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[33],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[34],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[35],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[36],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[37],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[38],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[39],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[3],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[40],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[41],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[42],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[43],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[44],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[45],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[46],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[47],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[48],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[49],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[4],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[50],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[51],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[52],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[53],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[54],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[5],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[6],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[7],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[8],
      dbf_tb.dut.gen_bank[0].u_bank.read_data[9]};
  logic [54:0] last_0;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_0 !== last_0) changes[0] <= changes[0] + 1;
    last_0 <= value_0;
  end

  // gen_bank[1].u_bank.read_data[], 55 bits
  wire  [54:0] value_1 = {
      dbf_tb.dut.gen_bank[1].u_bank.read_data[0],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[10],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[11],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[12],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[13],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[14],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[15],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[16],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[17],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[18],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[19],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[1],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[20],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[21],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[22],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[23],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[24],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[25],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[26],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[27],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[28],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[29],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[2],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[30],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[31],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[32],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[33],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[34],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[35],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[36],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[37],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[38],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[39],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[3],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[40],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[41],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[42],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[43],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[44],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[45],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[46],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[47],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[48],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[49],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[4],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[50],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[51],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[52],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[53],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[54],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[5],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[6],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[7],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[8],
      dbf_tb.dut.gen_bank[1].u_bank.read_data[9]};
  logic [54:0] last_1;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_1 !== last_1) changes[1] <= changes[1] + 1;
    last_1 <= value_1;
  end

  // gen_bank[2].u_bank.read_data[], 55 bits
  wire  [54:0] value_2 = {
      dbf_tb.dut.gen_bank[2].u_bank.read_data[0],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[10],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[11],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[12],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[13],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[14],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[15],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[16],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[17],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[18],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[19],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[1],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[20],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[21],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[22],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[23],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[24],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[25],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[26],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[27],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[28],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[29],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[2],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[30],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[31],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[32],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[33],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[34],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[35],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[36],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[37],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[38],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[39],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[3],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[40],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[41],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[42],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[43],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[44],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[45],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[46],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[47],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[48],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[49],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[4],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[50],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[51],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[52],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[53],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[54],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[5],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[6],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[7],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[8],
      dbf_tb.dut.gen_bank[2].u_bank.read_data[9]};
  logic [54:0] last_2;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_2 !== last_2) changes[2] <= changes[2] + 1;
    last_2 <= value_2;
  end

  // gen_bank[3].u_bank.read_data[], 55 bits
  wire  [54:0] value_3 = {
      dbf_tb.dut.gen_bank[3].u_bank.read_data[0],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[10],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[11],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[12],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[13],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[14],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[15],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[16],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[17],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[18],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[19],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[1],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[20],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[21],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[22],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[23],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[24],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[25],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[26],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[27],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[28],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[29],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[2],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[30],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[31],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[32],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[33],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[34],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[35],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[36],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[37],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[38],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[39],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[3],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[40],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[41],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[42],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[43],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[44],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[45],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[46],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[47],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[48],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[49],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[4],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[50],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[51],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[52],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[53],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[54],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[5],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[6],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[7],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[8],
      dbf_tb.dut.gen_bank[3].u_bank.read_data[9]};
  logic [54:0] last_3;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_3 !== last_3) changes[3] <= changes[3] + 1;
    last_3 <= value_3;
  end

  // gen_bank[4].u_bank.read_data[], 55 bits
  wire  [54:0] value_4 = {
      dbf_tb.dut.gen_bank[4].u_bank.read_data[0],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[10],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[11],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[12],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[13],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[14],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[15],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[16],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[17],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[18],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[19],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[1],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[20],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[21],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[22],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[23],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[24],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[25],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[26],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[27],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[28],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[29],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[2],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[30],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[31],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[32],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[33],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[34],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[35],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[36],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[37],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[38],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[39],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[3],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[40],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[41],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[42],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[43],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[44],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[45],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[46],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[47],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[48],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[49],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[4],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[50],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[51],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[52],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[53],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[54],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[5],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[6],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[7],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[8],
      dbf_tb.dut.gen_bank[4].u_bank.read_data[9]};
  logic [54:0] last_4;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_4 !== last_4) changes[4] <= changes[4] + 1;
    last_4 <= value_4;
  end

  // gen_bank[5].u_bank.read_data[], 55 bits
  wire  [54:0] value_5 = {
      dbf_tb.dut.gen_bank[5].u_bank.read_data[0],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[10],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[11],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[12],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[13],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[14],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[15],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[16],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[17],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[18],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[19],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[1],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[20],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[21],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[22],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[23],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[24],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[25],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[26],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[27],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[28],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[29],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[2],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[30],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[31],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[32],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[33],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[34],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[35],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[36],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[37],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[38],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[39],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[3],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[40],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[41],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[42],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[43],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[44],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[45],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[46],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[47],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[48],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[49],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[4],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[50],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[51],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[52],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[53],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[54],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[5],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[6],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[7],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[8],
      dbf_tb.dut.gen_bank[5].u_bank.read_data[9]};
  logic [54:0] last_5;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_5 !== last_5) changes[5] <= changes[5] + 1;
    last_5 <= value_5;
  end

  // gen_bank[6].u_bank.read_data[], 55 bits
  wire  [54:0] value_6 = {
      dbf_tb.dut.gen_bank[6].u_bank.read_data[0],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[10],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[11],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[12],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[13],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[14],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[15],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[16],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[17],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[18],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[19],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[1],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[20],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[21],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[22],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[23],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[24],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[25],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[26],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[27],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[28],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[29],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[2],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[30],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[31],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[32],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[33],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[34],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[35],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[36],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[37],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[38],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[39],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[3],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[40],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[41],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[42],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[43],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[44],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[45],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[46],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[47],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[48],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[49],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[4],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[50],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[51],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[52],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[53],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[54],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[5],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[6],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[7],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[8],
      dbf_tb.dut.gen_bank[6].u_bank.read_data[9]};
  logic [54:0] last_6;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_6 !== last_6) changes[6] <= changes[6] + 1;
    last_6 <= value_6;
  end

  // gen_bank[7].u_bank.read_data[], 55 bits
  wire  [54:0] value_7 = {
      dbf_tb.dut.gen_bank[7].u_bank.read_data[0],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[10],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[11],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[12],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[13],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[14],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[15],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[16],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[17],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[18],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[19],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[1],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[20],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[21],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[22],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[23],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[24],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[25],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[26],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[27],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[28],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[29],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[2],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[30],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[31],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[32],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[33],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[34],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[35],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[36],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[37],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[38],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[39],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[3],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[40],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[41],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[42],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[43],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[44],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[45],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[46],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[47],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[48],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[49],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[4],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[50],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[51],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[52],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[53],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[54],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[5],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[6],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[7],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[8],
      dbf_tb.dut.gen_bank[7].u_bank.read_data[9]};
  logic [54:0] last_7;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_7 !== last_7) changes[7] <= changes[7] + 1;
    last_7 <= value_7;
  end

  // gen_lane[0].u_lane.error_bank[], 3 bits
  wire  [2:0] value_8 = {
      dbf_tb.dut.gen_lane[0].u_lane.error_bank[0],
      dbf_tb.dut.gen_lane[0].u_lane.error_bank[1],
      dbf_tb.dut.gen_lane[0].u_lane.error_bank[2]};
  logic [2:0] last_8;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_8 !== last_8) changes[8] <= changes[8] + 1;
    last_8 <= value_8;
  end

  // gen_lane[0].u_lane.error_double, 1 bits
  wire  [0:0] value_9 = {
      dbf_tb.dut.gen_lane[0].u_lane.error_double};
  logic [0:0] last_9;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_9 !== last_9) changes[9] <= changes[9] + 1;
    last_9 <= value_9;
  end

  // gen_lane[0].u_lane.error_single, 1 bits
  wire  [0:0] value_10 = {
      dbf_tb.dut.gen_lane[0].u_lane.error_single};
  logic [0:0] last_10;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_10 !== last_10) changes[10] <= changes[10] + 1;
    last_10 <= value_10;
  end

  // gen_lane[0].u_lane.error_word[], 10 bits
  wire  [9:0] value_11 = {
      dbf_tb.dut.gen_lane[0].u_lane.error_word[0],
      dbf_tb.dut.gen_lane[0].u_lane.error_word[1],
      dbf_tb.dut.gen_lane[0].u_lane.error_word[2],
      dbf_tb.dut.gen_lane[0].u_lane.error_word[3],
      dbf_tb.dut.gen_lane[0].u_lane.error_word[4],
      dbf_tb.dut.gen_lane[0].u_lane.error_word[5],
      dbf_tb.dut.gen_lane[0].u_lane.error_word[6],
      dbf_tb.dut.gen_lane[0].u_lane.error_word[7],
      dbf_tb.dut.gen_lane[0].u_lane.error_word[8],
      dbf_tb.dut.gen_lane[0].u_lane.error_word[9]};
  logic [9:0] last_11;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_11 !== last_11) changes[11] <= changes[11] + 1;
    last_11 <= value_11;
  end

  // gen_lane[0].u_lane.fetch_address[], 10 bits
  wire  [9:0] value_12 = {
      dbf_tb.dut.gen_lane[0].u_lane.fetch_address[0],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_address[1],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_address[2],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_address[3],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_address[4],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_address[5],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_address[6],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_address[7],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_address[8],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_address[9]};
  logic [9:0] last_12;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_12 !== last_12) changes[12] <= changes[12] + 1;
    last_12 <= value_12;
  end

  // gen_lane[0].u_lane.fetch_correction_im[], 8 bits
  wire  [7:0] value_13 = {
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_im[0],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_im[1],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_im[2],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_im[3],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_im[4],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_im[5],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_im[6],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_im[7]};
  logic [7:0] last_13;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_13 !== last_13) changes[13] <= changes[13] + 1;
    last_13 <= value_13;
  end

  // gen_lane[0].u_lane.fetch_correction_re[], 8 bits
  wire  [7:0] value_14 = {
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_re[0],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_re[1],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_re[2],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_re[3],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_re[4],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_re[5],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_re[6],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_correction_re[7]};
  logic [7:0] last_14;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_14 !== last_14) changes[14] <= changes[14] + 1;
    last_14 <= value_14;
  end

  // gen_lane[0].u_lane.fetch_first, 1 bits
  wire  [0:0] value_15 = {
      dbf_tb.dut.gen_lane[0].u_lane.fetch_first};
  logic [0:0] last_15;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_15 !== last_15) changes[15] <= changes[15] + 1;
    last_15 <= value_15;
  end

  // gen_lane[0].u_lane.fetch_slot[], 2 bits
  wire  [1:0] value_16 = {
      dbf_tb.dut.gen_lane[0].u_lane.fetch_slot[0],
      dbf_tb.dut.gen_lane[0].u_lane.fetch_slot[1]};
  logic [1:0] last_16;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_16 !== last_16) changes[16] <= changes[16] + 1;
    last_16 <= value_16;
  end

  // gen_lane[0].u_lane.fetch_valid, 1 bits
  wire  [0:0] value_17 = {
      dbf_tb.dut.gen_lane[0].u_lane.fetch_valid};
  logic [0:0] last_17;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_17 !== last_17) changes[17] <= changes[17] + 1;
    last_17 <= value_17;
  end

  // gen_lane[0].u_lane.flip_bit_a[], 6 bits
  wire  [5:0] value_18 = {
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_a[0],
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_a[1],
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_a[2],
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_a[3],
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_a[4],
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_a[5]};
  logic [5:0] last_18;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_18 !== last_18) changes[18] <= changes[18] + 1;
    last_18 <= value_18;
  end

  // gen_lane[0].u_lane.flip_bit_b[], 6 bits
  wire  [5:0] value_19 = {
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_b[0],
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_b[1],
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_b[2],
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_b[3],
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_b[4],
      dbf_tb.dut.gen_lane[0].u_lane.flip_bit_b[5]};
  logic [5:0] last_19;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_19 !== last_19) changes[19] <= changes[19] + 1;
    last_19 <= value_19;
  end

  // gen_lane[0].u_lane.flip_both, 1 bits
  wire  [0:0] value_20 = {
      dbf_tb.dut.gen_lane[0].u_lane.flip_both};
  logic [0:0] last_20;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_20 !== last_20) changes[20] <= changes[20] + 1;
    last_20 <= value_20;
  end

  // gen_lane[0].u_lane.gate_diff_im[], 26 bits
  wire  [25:0] value_21 = {
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[0],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[10],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[11],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[12],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[13],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[14],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[15],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[16],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[17],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[18],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[19],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[1],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[20],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[21],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[22],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[23],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[24],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[25],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[2],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[3],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[4],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[5],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[6],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[7],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[8],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_im[9]};
  logic [25:0] last_21;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_21 !== last_21) changes[21] <= changes[21] + 1;
    last_21 <= value_21;
  end

  // gen_lane[0].u_lane.gate_diff_re[], 26 bits
  wire  [25:0] value_22 = {
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[0],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[10],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[11],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[12],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[13],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[14],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[15],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[16],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[17],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[18],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[19],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[1],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[20],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[21],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[22],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[23],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[24],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[25],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[2],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[3],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[4],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[5],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[6],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[7],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[8],
      dbf_tb.dut.gen_lane[0].u_lane.gate_diff_re[9]};
  logic [25:0] last_22;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_22 !== last_22) changes[22] <= changes[22] + 1;
    last_22 <= value_22;
  end

  // gen_lane[0].u_lane.gate_leave_im[], 17 bits
  wire  [16:0] value_23 = {
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[0],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[10],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[11],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[12],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[13],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[14],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[15],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[16],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[1],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[2],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[3],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[4],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[5],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[6],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[7],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[8],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_im[9]};
  logic [16:0] last_23;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_23 !== last_23) changes[23] <= changes[23] + 1;
    last_23 <= value_23;
  end

  // gen_lane[0].u_lane.gate_leave_re[], 17 bits
  wire  [16:0] value_24 = {
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[0],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[10],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[11],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[12],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[13],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[14],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[15],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[16],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[1],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[2],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[3],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[4],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[5],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[6],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[7],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[8],
      dbf_tb.dut.gen_lane[0].u_lane.gate_leave_re[9]};
  logic [16:0] last_24;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_24 !== last_24) changes[24] <= changes[24] + 1;
    last_24 <= value_24;
  end

  // gen_lane[0].u_lane.inject_now, 1 bits
  wire  [0:0] value_25 = {
      dbf_tb.dut.gen_lane[0].u_lane.inject_now};
  logic [0:0] last_25;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_25 !== last_25) changes[25] <= changes[25] + 1;
    last_25 <= value_25;
  end

  // gen_lane[0].u_lane.input_address[], 10 bits
  wire  [9:0] value_26 = {
      dbf_tb.dut.gen_lane[0].u_lane.input_address[0],
      dbf_tb.dut.gen_lane[0].u_lane.input_address[1],
      dbf_tb.dut.gen_lane[0].u_lane.input_address[2],
      dbf_tb.dut.gen_lane[0].u_lane.input_address[3],
      dbf_tb.dut.gen_lane[0].u_lane.input_address[4],
      dbf_tb.dut.gen_lane[0].u_lane.input_address[5],
      dbf_tb.dut.gen_lane[0].u_lane.input_address[6],
      dbf_tb.dut.gen_lane[0].u_lane.input_address[7],
      dbf_tb.dut.gen_lane[0].u_lane.input_address[8],
      dbf_tb.dut.gen_lane[0].u_lane.input_address[9]};
  logic [9:0] last_26;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_26 !== last_26) changes[26] <= changes[26] + 1;
    last_26 <= value_26;
  end

  // gen_lane[0].u_lane.input_diff_im[], 27 bits
  wire  [26:0] value_27 = {
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[0],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[10],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[11],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[12],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[13],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[14],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[15],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[16],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[17],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[18],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[19],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[1],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[20],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[21],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[22],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[23],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[24],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[25],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[26],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[2],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[3],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[4],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[5],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[6],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[7],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[8],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_im[9]};
  logic [26:0] last_27;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_27 !== last_27) changes[27] <= changes[27] + 1;
    last_27 <= value_27;
  end

  // gen_lane[0].u_lane.input_diff_re[], 27 bits
  wire  [26:0] value_28 = {
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[0],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[10],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[11],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[12],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[13],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[14],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[15],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[16],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[17],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[18],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[19],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[1],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[20],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[21],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[22],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[23],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[24],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[25],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[26],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[2],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[3],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[4],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[5],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[6],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[7],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[8],
      dbf_tb.dut.gen_lane[0].u_lane.input_diff_re[9]};
  logic [26:0] last_28;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_28 !== last_28) changes[28] <= changes[28] + 1;
    last_28 <= value_28;
  end

  // gen_lane[0].u_lane.input_slot[], 2 bits
  wire  [1:0] value_29 = {
      dbf_tb.dut.gen_lane[0].u_lane.input_slot[0],
      dbf_tb.dut.gen_lane[0].u_lane.input_slot[1]};
  logic [1:0] last_29;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_29 !== last_29) changes[29] <= changes[29] + 1;
    last_29 <= value_29;
  end

  // gen_lane[0].u_lane.input_valid, 1 bits
  wire  [0:0] value_30 = {
      dbf_tb.dut.gen_lane[0].u_lane.input_valid};
  logic [0:0] last_30;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_30 !== last_30) changes[30] <= changes[30] + 1;
    last_30 <= value_30;
  end

  // gen_lane[0].u_lane.input_word[], 55 bits
  wire  [54:0] value_31 = {
      dbf_tb.dut.gen_lane[0].u_lane.input_word[0],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[10],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[11],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[12],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[13],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[14],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[15],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[16],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[17],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[18],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[19],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[1],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[20],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[21],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[22],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[23],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[24],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[25],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[26],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[27],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[28],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[29],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[2],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[30],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[31],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[32],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[33],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[34],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[35],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[36],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[37],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[38],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[39],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[3],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[40],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[41],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[42],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[43],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[44],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[45],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[46],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[47],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[48],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[49],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[4],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[50],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[51],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[52],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[53],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[54],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[5],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[6],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[7],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[8],
      dbf_tb.dut.gen_lane[0].u_lane.input_word[9]};
  logic [54:0] last_31;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_31 !== last_31) changes[31] <= changes[31] + 1;
    last_31 <= value_31;
  end

  // gen_lane[0].u_lane.issue_count[], 5 bits
  wire  [4:0] value_32 = {
      dbf_tb.dut.gen_lane[0].u_lane.issue_count[0],
      dbf_tb.dut.gen_lane[0].u_lane.issue_count[1],
      dbf_tb.dut.gen_lane[0].u_lane.issue_count[2],
      dbf_tb.dut.gen_lane[0].u_lane.issue_count[3],
      dbf_tb.dut.gen_lane[0].u_lane.issue_count[4]};
  logic [4:0] last_32;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_32 !== last_32) changes[32] <= changes[32] + 1;
    last_32 <= value_32;
  end

  // gen_lane[0].u_lane.issue_gate[], 7 bits
  wire  [6:0] value_33 = {
      dbf_tb.dut.gen_lane[0].u_lane.issue_gate[0],
      dbf_tb.dut.gen_lane[0].u_lane.issue_gate[1],
      dbf_tb.dut.gen_lane[0].u_lane.issue_gate[2],
      dbf_tb.dut.gen_lane[0].u_lane.issue_gate[3],
      dbf_tb.dut.gen_lane[0].u_lane.issue_gate[4],
      dbf_tb.dut.gen_lane[0].u_lane.issue_gate[5],
      dbf_tb.dut.gen_lane[0].u_lane.issue_gate[6]};
  logic [6:0] last_33;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_33 !== last_33) changes[33] <= changes[33] + 1;
    last_33 <= value_33;
  end

  // gen_lane[0].u_lane.issue_valid, 1 bits
  wire  [0:0] value_34 = {
      dbf_tb.dut.gen_lane[0].u_lane.issue_valid};
  logic [0:0] last_34;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_34 !== last_34) changes[34] <= changes[34] + 1;
    last_34 <= value_34;
  end

  // gen_lane[0].u_lane.product_address[], 10 bits
  wire  [9:0] value_35 = {
      dbf_tb.dut.gen_lane[0].u_lane.product_address[0],
      dbf_tb.dut.gen_lane[0].u_lane.product_address[1],
      dbf_tb.dut.gen_lane[0].u_lane.product_address[2],
      dbf_tb.dut.gen_lane[0].u_lane.product_address[3],
      dbf_tb.dut.gen_lane[0].u_lane.product_address[4],
      dbf_tb.dut.gen_lane[0].u_lane.product_address[5],
      dbf_tb.dut.gen_lane[0].u_lane.product_address[6],
      dbf_tb.dut.gen_lane[0].u_lane.product_address[7],
      dbf_tb.dut.gen_lane[0].u_lane.product_address[8],
      dbf_tb.dut.gen_lane[0].u_lane.product_address[9]};
  logic [9:0] last_35;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_35 !== last_35) changes[35] <= changes[35] + 1;
    last_35 <= value_35;
  end

  // gen_lane[0].u_lane.product_slot[], 2 bits
  wire  [1:0] value_36 = {
      dbf_tb.dut.gen_lane[0].u_lane.product_slot[0],
      dbf_tb.dut.gen_lane[0].u_lane.product_slot[1]};
  logic [1:0] last_36;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_36 !== last_36) changes[36] <= changes[36] + 1;
    last_36 <= value_36;
  end

  // gen_lane[0].u_lane.product_valid, 1 bits
  wire  [0:0] value_37 = {
      dbf_tb.dut.gen_lane[0].u_lane.product_valid};
  logic [0:0] last_37;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_37 !== last_37) changes[37] <= changes[37] + 1;
    last_37 <= value_37;
  end

  // gen_lane[0].u_lane.scale_address[], 10 bits
  wire  [9:0] value_38 = {
      dbf_tb.dut.gen_lane[0].u_lane.scale_address[0],
      dbf_tb.dut.gen_lane[0].u_lane.scale_address[1],
      dbf_tb.dut.gen_lane[0].u_lane.scale_address[2],
      dbf_tb.dut.gen_lane[0].u_lane.scale_address[3],
      dbf_tb.dut.gen_lane[0].u_lane.scale_address[4],
      dbf_tb.dut.gen_lane[0].u_lane.scale_address[5],
      dbf_tb.dut.gen_lane[0].u_lane.scale_address[6],
      dbf_tb.dut.gen_lane[0].u_lane.scale_address[7],
      dbf_tb.dut.gen_lane[0].u_lane.scale_address[8],
      dbf_tb.dut.gen_lane[0].u_lane.scale_address[9]};
  logic [9:0] last_38;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_38 !== last_38) changes[38] <= changes[38] + 1;
    last_38 <= value_38;
  end

  // gen_lane[0].u_lane.scale_slot[], 2 bits
  wire  [1:0] value_39 = {
      dbf_tb.dut.gen_lane[0].u_lane.scale_slot[0],
      dbf_tb.dut.gen_lane[0].u_lane.scale_slot[1]};
  logic [1:0] last_39;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_39 !== last_39) changes[39] <= changes[39] + 1;
    last_39 <= value_39;
  end

  // gen_lane[0].u_lane.scale_term_im[], 19 bits
  wire  [18:0] value_40 = {
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[0],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[10],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[11],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[12],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[13],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[14],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[15],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[16],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[17],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[18],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[1],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[2],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[3],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[4],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[5],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[6],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[7],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[8],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_im[9]};
  logic [18:0] last_40;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_40 !== last_40) changes[40] <= changes[40] + 1;
    last_40 <= value_40;
  end

  // gen_lane[0].u_lane.scale_term_re[], 19 bits
  wire  [18:0] value_41 = {
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[0],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[10],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[11],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[12],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[13],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[14],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[15],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[16],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[17],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[18],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[1],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[2],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[3],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[4],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[5],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[6],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[7],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[8],
      dbf_tb.dut.gen_lane[0].u_lane.scale_term_re[9]};
  logic [18:0] last_41;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_41 !== last_41) changes[41] <= changes[41] + 1;
    last_41 <= value_41;
  end

  // gen_lane[0].u_lane.scale_valid, 1 bits
  wire  [0:0] value_42 = {
      dbf_tb.dut.gen_lane[0].u_lane.scale_valid};
  logic [0:0] last_42;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_42 !== last_42) changes[42] <= changes[42] + 1;
    last_42 <= value_42;
  end

  // gen_lane[0].u_lane.sum_address[], 10 bits
  wire  [9:0] value_43 = {
      dbf_tb.dut.gen_lane[0].u_lane.sum_address[0],
      dbf_tb.dut.gen_lane[0].u_lane.sum_address[1],
      dbf_tb.dut.gen_lane[0].u_lane.sum_address[2],
      dbf_tb.dut.gen_lane[0].u_lane.sum_address[3],
      dbf_tb.dut.gen_lane[0].u_lane.sum_address[4],
      dbf_tb.dut.gen_lane[0].u_lane.sum_address[5],
      dbf_tb.dut.gen_lane[0].u_lane.sum_address[6],
      dbf_tb.dut.gen_lane[0].u_lane.sum_address[7],
      dbf_tb.dut.gen_lane[0].u_lane.sum_address[8],
      dbf_tb.dut.gen_lane[0].u_lane.sum_address[9]};
  logic [9:0] last_43;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_43 !== last_43) changes[43] <= changes[43] + 1;
    last_43 <= value_43;
  end

  // gen_lane[0].u_lane.sum_im[], 33 bits
  wire  [32:0] value_44 = {
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[0],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[10],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[11],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[12],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[13],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[14],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[15],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[16],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[17],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[18],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[19],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[1],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[20],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[21],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[22],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[23],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[24],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[25],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[26],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[27],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[28],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[29],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[2],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[30],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[31],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[32],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[3],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[4],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[5],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[6],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[7],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[8],
      dbf_tb.dut.gen_lane[0].u_lane.sum_im[9]};
  logic [32:0] last_44;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_44 !== last_44) changes[44] <= changes[44] + 1;
    last_44 <= value_44;
  end

  // gen_lane[0].u_lane.sum_re[], 33 bits
  wire  [32:0] value_45 = {
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[0],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[10],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[11],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[12],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[13],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[14],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[15],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[16],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[17],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[18],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[19],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[1],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[20],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[21],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[22],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[23],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[24],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[25],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[26],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[27],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[28],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[29],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[2],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[30],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[31],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[32],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[3],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[4],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[5],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[6],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[7],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[8],
      dbf_tb.dut.gen_lane[0].u_lane.sum_re[9]};
  logic [32:0] last_45;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_45 !== last_45) changes[45] <= changes[45] + 1;
    last_45 <= value_45;
  end

  // gen_lane[0].u_lane.sum_slot[], 2 bits
  wire  [1:0] value_46 = {
      dbf_tb.dut.gen_lane[0].u_lane.sum_slot[0],
      dbf_tb.dut.gen_lane[0].u_lane.sum_slot[1]};
  logic [1:0] last_46;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_46 !== last_46) changes[46] <= changes[46] + 1;
    last_46 <= value_46;
  end

  // gen_lane[0].u_lane.sum_twiddle_im[], 16 bits
  wire  [15:0] value_47 = {
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[0],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[10],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[11],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[12],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[13],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[14],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[15],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[1],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[2],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[3],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[4],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[5],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[6],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[7],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[8],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_im[9]};
  logic [15:0] last_47;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_47 !== last_47) changes[47] <= changes[47] + 1;
    last_47 <= value_47;
  end

  // gen_lane[0].u_lane.sum_twiddle_re[], 16 bits
  wire  [15:0] value_48 = {
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[0],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[10],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[11],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[12],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[13],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[14],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[15],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[1],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[2],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[3],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[4],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[5],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[6],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[7],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[8],
      dbf_tb.dut.gen_lane[0].u_lane.sum_twiddle_re[9]};
  logic [15:0] last_48;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_48 !== last_48) changes[48] <= changes[48] + 1;
    last_48 <= value_48;
  end

  // gen_lane[0].u_lane.sum_valid, 1 bits
  wire  [0:0] value_49 = {
      dbf_tb.dut.gen_lane[0].u_lane.sum_valid};
  logic [0:0] last_49;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_49 !== last_49) changes[49] <= changes[49] + 1;
    last_49 <= value_49;
  end

  // gen_lane[0].u_lane.u_cmul.product_ii[], 49 bits
  wire  [48:0] value_50 = {
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[0],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[10],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[11],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[12],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[13],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[14],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[15],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[16],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[17],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[18],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[19],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[1],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[20],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[21],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[22],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[23],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[24],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[25],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[26],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[27],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[28],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[29],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[2],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[30],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[31],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[32],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[33],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[34],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[35],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[36],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[37],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[38],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[39],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[3],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[40],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[41],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[42],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[43],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[44],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[45],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[46],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[47],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[48],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[4],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[5],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[6],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[7],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[8],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ii[9]};
  logic [48:0] last_50;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_50 !== last_50) changes[50] <= changes[50] + 1;
    last_50 <= value_50;
  end

  // gen_lane[0].u_lane.u_cmul.product_ir[], 49 bits
  wire  [48:0] value_51 = {
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[0],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[10],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[11],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[12],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[13],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[14],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[15],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[16],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[17],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[18],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[19],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[1],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[20],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[21],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[22],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[23],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[24],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[25],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[26],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[27],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[28],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[29],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[2],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[30],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[31],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[32],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[33],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[34],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[35],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[36],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[37],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[38],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[39],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[3],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[40],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[41],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[42],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[43],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[44],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[45],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[46],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[47],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[48],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[4],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[5],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[6],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[7],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[8],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ir[9]};
  logic [48:0] last_51;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_51 !== last_51) changes[51] <= changes[51] + 1;
    last_51 <= value_51;
  end

  // gen_lane[0].u_lane.u_cmul.product_ri[], 49 bits
  wire  [48:0] value_52 = {
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[0],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[10],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[11],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[12],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[13],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[14],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[15],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[16],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[17],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[18],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[19],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[1],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[20],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[21],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[22],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[23],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[24],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[25],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[26],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[27],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[28],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[29],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[2],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[30],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[31],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[32],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[33],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[34],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[35],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[36],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[37],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[38],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[39],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[3],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[40],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[41],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[42],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[43],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[44],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[45],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[46],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[47],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[48],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[4],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[5],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[6],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[7],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[8],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_ri[9]};
  logic [48:0] last_52;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_52 !== last_52) changes[52] <= changes[52] + 1;
    last_52 <= value_52;
  end

  // gen_lane[0].u_lane.u_cmul.product_rr[], 49 bits
  wire  [48:0] value_53 = {
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[0],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[10],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[11],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[12],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[13],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[14],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[15],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[16],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[17],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[18],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[19],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[1],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[20],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[21],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[22],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[23],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[24],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[25],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[26],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[27],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[28],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[29],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[2],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[30],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[31],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[32],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[33],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[34],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[35],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[36],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[37],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[38],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[39],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[3],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[40],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[41],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[42],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[43],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[44],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[45],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[46],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[47],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[48],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[4],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[5],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[6],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[7],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[8],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.product_rr[9]};
  logic [48:0] last_53;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_53 !== last_53) changes[53] <= changes[53] + 1;
    last_53 <= value_53;
  end

  // gen_lane[0].u_lane.u_cmul.result_im[], 24 bits
  wire  [23:0] value_54 = {
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[0],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[10],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[11],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[12],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[13],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[14],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[15],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[16],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[17],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[18],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[19],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[1],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[20],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[21],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[22],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[23],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[2],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[3],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[4],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[5],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[6],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[7],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[8],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_im[9]};
  logic [23:0] last_54;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_54 !== last_54) changes[54] <= changes[54] + 1;
    last_54 <= value_54;
  end

  // gen_lane[0].u_lane.u_cmul.result_re[], 24 bits
  wire  [23:0] value_55 = {
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[0],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[10],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[11],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[12],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[13],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[14],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[15],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[16],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[17],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[18],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[19],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[1],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[20],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[21],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[22],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[23],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[2],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[3],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[4],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[5],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[6],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[7],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[8],
      dbf_tb.dut.gen_lane[0].u_lane.u_cmul.result_re[9]};
  logic [23:0] last_55;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_55 !== last_55) changes[55] <= changes[55] + 1;
    last_55 <= value_55;
  end

  // gen_lane[0].u_lane.update_address[], 10 bits
  wire  [9:0] value_56 = {
      dbf_tb.dut.gen_lane[0].u_lane.update_address[0],
      dbf_tb.dut.gen_lane[0].u_lane.update_address[1],
      dbf_tb.dut.gen_lane[0].u_lane.update_address[2],
      dbf_tb.dut.gen_lane[0].u_lane.update_address[3],
      dbf_tb.dut.gen_lane[0].u_lane.update_address[4],
      dbf_tb.dut.gen_lane[0].u_lane.update_address[5],
      dbf_tb.dut.gen_lane[0].u_lane.update_address[6],
      dbf_tb.dut.gen_lane[0].u_lane.update_address[7],
      dbf_tb.dut.gen_lane[0].u_lane.update_address[8],
      dbf_tb.dut.gen_lane[0].u_lane.update_address[9]};
  logic [9:0] last_56;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_56 !== last_56) changes[56] <= changes[56] + 1;
    last_56 <= value_56;
  end

  // gen_lane[0].u_lane.update_slot[], 2 bits
  wire  [1:0] value_57 = {
      dbf_tb.dut.gen_lane[0].u_lane.update_slot[0],
      dbf_tb.dut.gen_lane[0].u_lane.update_slot[1]};
  logic [1:0] last_57;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_57 !== last_57) changes[57] <= changes[57] + 1;
    last_57 <= value_57;
  end

  // gen_lane[0].u_lane.update_valid, 1 bits
  wire  [0:0] value_58 = {
      dbf_tb.dut.gen_lane[0].u_lane.update_valid};
  logic [0:0] last_58;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_58 !== last_58) changes[58] <= changes[58] + 1;
    last_58 <= value_58;
  end

  // gen_lane[0].u_lane.write_address[], 10 bits
  wire  [9:0] value_59 = {
      dbf_tb.dut.gen_lane[0].u_lane.write_address[0],
      dbf_tb.dut.gen_lane[0].u_lane.write_address[1],
      dbf_tb.dut.gen_lane[0].u_lane.write_address[2],
      dbf_tb.dut.gen_lane[0].u_lane.write_address[3],
      dbf_tb.dut.gen_lane[0].u_lane.write_address[4],
      dbf_tb.dut.gen_lane[0].u_lane.write_address[5],
      dbf_tb.dut.gen_lane[0].u_lane.write_address[6],
      dbf_tb.dut.gen_lane[0].u_lane.write_address[7],
      dbf_tb.dut.gen_lane[0].u_lane.write_address[8],
      dbf_tb.dut.gen_lane[0].u_lane.write_address[9]};
  logic [9:0] last_59;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_59 !== last_59) changes[59] <= changes[59] + 1;
    last_59 <= value_59;
  end

  // gen_lane[0].u_lane.write_clear, 1 bits
  wire  [0:0] value_60 = {
      dbf_tb.dut.gen_lane[0].u_lane.write_clear};
  logic [0:0] last_60;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_60 !== last_60) changes[60] <= changes[60] + 1;
    last_60 <= value_60;
  end

  // gen_lane[0].u_lane.write_slot[], 2 bits
  wire  [1:0] value_61 = {
      dbf_tb.dut.gen_lane[0].u_lane.write_slot[0],
      dbf_tb.dut.gen_lane[0].u_lane.write_slot[1]};
  logic [1:0] last_61;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_61 !== last_61) changes[61] <= changes[61] + 1;
    last_61 <= value_61;
  end

  // gen_lane[0].u_lane.write_valid, 1 bits
  wire  [0:0] value_62 = {
      dbf_tb.dut.gen_lane[0].u_lane.write_valid};
  logic [0:0] last_62;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_62 !== last_62) changes[62] <= changes[62] + 1;
    last_62 <= value_62;
  end

  // gen_lane[0].u_lane.write_word[], 55 bits
  wire  [54:0] value_63 = {
      dbf_tb.dut.gen_lane[0].u_lane.write_word[0],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[10],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[11],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[12],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[13],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[14],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[15],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[16],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[17],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[18],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[19],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[1],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[20],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[21],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[22],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[23],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[24],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[25],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[26],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[27],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[28],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[29],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[2],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[30],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[31],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[32],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[33],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[34],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[35],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[36],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[37],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[38],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[39],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[3],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[40],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[41],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[42],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[43],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[44],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[45],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[46],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[47],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[48],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[49],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[4],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[50],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[51],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[52],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[53],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[54],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[5],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[6],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[7],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[8],
      dbf_tb.dut.gen_lane[0].u_lane.write_word[9]};
  logic [54:0] last_63;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_63 !== last_63) changes[63] <= changes[63] + 1;
    last_63 <= value_63;
  end

  // gen_lane[1].u_lane.error_bank[], 3 bits
  if (LANES > 1) begin : gen_group_64
    wire  [2:0] value_64 = {
        dbf_tb.dut.gen_lane[1].u_lane.error_bank[0],
        dbf_tb.dut.gen_lane[1].u_lane.error_bank[1],
        dbf_tb.dut.gen_lane[1].u_lane.error_bank[2]};
    logic [2:0] last_64;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_64 !== last_64) changes[64] <= changes[64] + 1;
      last_64 <= value_64;
    end
  end

  // gen_lane[1].u_lane.error_double, 1 bits
  if (LANES > 1) begin : gen_group_65
    wire  [0:0] value_65 = {
        dbf_tb.dut.gen_lane[1].u_lane.error_double};
    logic [0:0] last_65;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_65 !== last_65) changes[65] <= changes[65] + 1;
      last_65 <= value_65;
    end
  end

  // gen_lane[1].u_lane.error_single, 1 bits
  if (LANES > 1) begin : gen_group_66
    wire  [0:0] value_66 = {
        dbf_tb.dut.gen_lane[1].u_lane.error_single};
    logic [0:0] last_66;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_66 !== last_66) changes[66] <= changes[66] + 1;
      last_66 <= value_66;
    end
  end

  // gen_lane[1].u_lane.error_word[], 10 bits
  if (LANES > 1) begin : gen_group_67
    wire  [9:0] value_67 = {
        dbf_tb.dut.gen_lane[1].u_lane.error_word[0],
        dbf_tb.dut.gen_lane[1].u_lane.error_word[1],
        dbf_tb.dut.gen_lane[1].u_lane.error_word[2],
        dbf_tb.dut.gen_lane[1].u_lane.error_word[3],
        dbf_tb.dut.gen_lane[1].u_lane.error_word[4],
        dbf_tb.dut.gen_lane[1].u_lane.error_word[5],
        dbf_tb.dut.gen_lane[1].u_lane.error_word[6],
        dbf_tb.dut.gen_lane[1].u_lane.error_word[7],
        dbf_tb.dut.gen_lane[1].u_lane.error_word[8],
        dbf_tb.dut.gen_lane[1].u_lane.error_word[9]};
    logic [9:0] last_67;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_67 !== last_67) changes[67] <= changes[67] + 1;
      last_67 <= value_67;
    end
  end

  // gen_lane[1].u_lane.fetch_address[], 10 bits
  if (LANES > 1) begin : gen_group_68
    wire  [9:0] value_68 = {
        dbf_tb.dut.gen_lane[1].u_lane.fetch_address[0],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_address[1],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_address[2],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_address[3],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_address[4],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_address[5],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_address[6],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_address[7],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_address[8],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_address[9]};
    logic [9:0] last_68;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_68 !== last_68) changes[68] <= changes[68] + 1;
      last_68 <= value_68;
    end
  end

  // gen_lane[1].u_lane.fetch_correction_im[], 8 bits
  if (LANES > 1) begin : gen_group_69
    wire  [7:0] value_69 = {
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_im[0],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_im[1],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_im[2],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_im[3],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_im[4],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_im[5],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_im[6],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_im[7]};
    logic [7:0] last_69;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_69 !== last_69) changes[69] <= changes[69] + 1;
      last_69 <= value_69;
    end
  end

  // gen_lane[1].u_lane.fetch_correction_re[], 8 bits
  if (LANES > 1) begin : gen_group_70
    wire  [7:0] value_70 = {
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_re[0],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_re[1],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_re[2],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_re[3],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_re[4],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_re[5],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_re[6],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_correction_re[7]};
    logic [7:0] last_70;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_70 !== last_70) changes[70] <= changes[70] + 1;
      last_70 <= value_70;
    end
  end

  // gen_lane[1].u_lane.fetch_first, 1 bits
  if (LANES > 1) begin : gen_group_71
    wire  [0:0] value_71 = {
        dbf_tb.dut.gen_lane[1].u_lane.fetch_first};
    logic [0:0] last_71;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_71 !== last_71) changes[71] <= changes[71] + 1;
      last_71 <= value_71;
    end
  end

  // gen_lane[1].u_lane.fetch_slot[], 2 bits
  if (LANES > 1) begin : gen_group_72
    wire  [1:0] value_72 = {
        dbf_tb.dut.gen_lane[1].u_lane.fetch_slot[0],
        dbf_tb.dut.gen_lane[1].u_lane.fetch_slot[1]};
    logic [1:0] last_72;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_72 !== last_72) changes[72] <= changes[72] + 1;
      last_72 <= value_72;
    end
  end

  // gen_lane[1].u_lane.fetch_valid, 1 bits
  if (LANES > 1) begin : gen_group_73
    wire  [0:0] value_73 = {
        dbf_tb.dut.gen_lane[1].u_lane.fetch_valid};
    logic [0:0] last_73;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_73 !== last_73) changes[73] <= changes[73] + 1;
      last_73 <= value_73;
    end
  end

  // gen_lane[1].u_lane.flip_bit_a[], 6 bits
  if (LANES > 1) begin : gen_group_74
    wire  [5:0] value_74 = {
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_a[0],
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_a[1],
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_a[2],
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_a[3],
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_a[4],
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_a[5]};
    logic [5:0] last_74;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_74 !== last_74) changes[74] <= changes[74] + 1;
      last_74 <= value_74;
    end
  end

  // gen_lane[1].u_lane.flip_bit_b[], 6 bits
  if (LANES > 1) begin : gen_group_75
    wire  [5:0] value_75 = {
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_b[0],
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_b[1],
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_b[2],
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_b[3],
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_b[4],
        dbf_tb.dut.gen_lane[1].u_lane.flip_bit_b[5]};
    logic [5:0] last_75;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_75 !== last_75) changes[75] <= changes[75] + 1;
      last_75 <= value_75;
    end
  end

  // gen_lane[1].u_lane.flip_both, 1 bits
  if (LANES > 1) begin : gen_group_76
    wire  [0:0] value_76 = {
        dbf_tb.dut.gen_lane[1].u_lane.flip_both};
    logic [0:0] last_76;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_76 !== last_76) changes[76] <= changes[76] + 1;
      last_76 <= value_76;
    end
  end

  // gen_lane[1].u_lane.gate_diff_im[], 26 bits
  if (LANES > 1) begin : gen_group_77
    wire  [25:0] value_77 = {
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[0],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[10],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[11],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[12],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[13],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[14],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[15],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[16],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[17],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[18],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[19],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[1],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[20],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[21],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[22],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[23],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[24],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[25],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[2],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[3],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[4],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[5],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[6],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[7],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[8],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_im[9]};
    logic [25:0] last_77;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_77 !== last_77) changes[77] <= changes[77] + 1;
      last_77 <= value_77;
    end
  end

  // gen_lane[1].u_lane.gate_diff_re[], 26 bits
  if (LANES > 1) begin : gen_group_78
    wire  [25:0] value_78 = {
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[0],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[10],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[11],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[12],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[13],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[14],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[15],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[16],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[17],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[18],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[19],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[1],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[20],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[21],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[22],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[23],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[24],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[25],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[2],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[3],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[4],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[5],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[6],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[7],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[8],
        dbf_tb.dut.gen_lane[1].u_lane.gate_diff_re[9]};
    logic [25:0] last_78;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_78 !== last_78) changes[78] <= changes[78] + 1;
      last_78 <= value_78;
    end
  end

  // gen_lane[1].u_lane.gate_leave_im[], 17 bits
  if (LANES > 1) begin : gen_group_79
    wire  [16:0] value_79 = {
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[0],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[10],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[11],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[12],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[13],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[14],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[15],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[16],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[1],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[2],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[3],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[4],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[5],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[6],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[7],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[8],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_im[9]};
    logic [16:0] last_79;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_79 !== last_79) changes[79] <= changes[79] + 1;
      last_79 <= value_79;
    end
  end

  // gen_lane[1].u_lane.gate_leave_re[], 17 bits
  if (LANES > 1) begin : gen_group_80
    wire  [16:0] value_80 = {
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[0],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[10],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[11],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[12],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[13],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[14],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[15],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[16],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[1],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[2],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[3],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[4],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[5],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[6],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[7],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[8],
        dbf_tb.dut.gen_lane[1].u_lane.gate_leave_re[9]};
    logic [16:0] last_80;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_80 !== last_80) changes[80] <= changes[80] + 1;
      last_80 <= value_80;
    end
  end

  // gen_lane[1].u_lane.inject_now, 1 bits
  if (LANES > 1) begin : gen_group_81
    wire  [0:0] value_81 = {
        dbf_tb.dut.gen_lane[1].u_lane.inject_now};
    logic [0:0] last_81;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_81 !== last_81) changes[81] <= changes[81] + 1;
      last_81 <= value_81;
    end
  end

  // gen_lane[1].u_lane.input_address[], 10 bits
  if (LANES > 1) begin : gen_group_82
    wire  [9:0] value_82 = {
        dbf_tb.dut.gen_lane[1].u_lane.input_address[0],
        dbf_tb.dut.gen_lane[1].u_lane.input_address[1],
        dbf_tb.dut.gen_lane[1].u_lane.input_address[2],
        dbf_tb.dut.gen_lane[1].u_lane.input_address[3],
        dbf_tb.dut.gen_lane[1].u_lane.input_address[4],
        dbf_tb.dut.gen_lane[1].u_lane.input_address[5],
        dbf_tb.dut.gen_lane[1].u_lane.input_address[6],
        dbf_tb.dut.gen_lane[1].u_lane.input_address[7],
        dbf_tb.dut.gen_lane[1].u_lane.input_address[8],
        dbf_tb.dut.gen_lane[1].u_lane.input_address[9]};
    logic [9:0] last_82;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_82 !== last_82) changes[82] <= changes[82] + 1;
      last_82 <= value_82;
    end
  end

  // gen_lane[1].u_lane.input_diff_im[], 27 bits
  if (LANES > 1) begin : gen_group_83
    wire  [26:0] value_83 = {
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[0],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[10],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[11],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[12],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[13],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[14],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[15],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[16],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[17],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[18],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[19],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[1],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[20],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[21],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[22],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[23],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[24],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[25],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[26],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[2],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[3],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[4],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[5],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[6],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[7],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[8],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_im[9]};
    logic [26:0] last_83;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_83 !== last_83) changes[83] <= changes[83] + 1;
      last_83 <= value_83;
    end
  end

  // gen_lane[1].u_lane.input_diff_re[], 27 bits
  if (LANES > 1) begin : gen_group_84
    wire  [26:0] value_84 = {
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[0],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[10],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[11],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[12],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[13],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[14],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[15],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[16],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[17],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[18],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[19],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[1],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[20],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[21],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[22],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[23],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[24],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[25],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[26],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[2],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[3],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[4],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[5],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[6],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[7],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[8],
        dbf_tb.dut.gen_lane[1].u_lane.input_diff_re[9]};
    logic [26:0] last_84;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_84 !== last_84) changes[84] <= changes[84] + 1;
      last_84 <= value_84;
    end
  end

  // gen_lane[1].u_lane.input_slot[], 2 bits
  if (LANES > 1) begin : gen_group_85
    wire  [1:0] value_85 = {
        dbf_tb.dut.gen_lane[1].u_lane.input_slot[0],
        dbf_tb.dut.gen_lane[1].u_lane.input_slot[1]};
    logic [1:0] last_85;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_85 !== last_85) changes[85] <= changes[85] + 1;
      last_85 <= value_85;
    end
  end

  // gen_lane[1].u_lane.input_valid, 1 bits
  if (LANES > 1) begin : gen_group_86
    wire  [0:0] value_86 = {
        dbf_tb.dut.gen_lane[1].u_lane.input_valid};
    logic [0:0] last_86;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_86 !== last_86) changes[86] <= changes[86] + 1;
      last_86 <= value_86;
    end
  end

  // gen_lane[1].u_lane.input_word[], 55 bits
  if (LANES > 1) begin : gen_group_87
    wire  [54:0] value_87 = {
        dbf_tb.dut.gen_lane[1].u_lane.input_word[0],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[10],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[11],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[12],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[13],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[14],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[15],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[16],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[17],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[18],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[19],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[1],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[20],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[21],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[22],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[23],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[24],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[25],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[26],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[27],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[28],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[29],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[2],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[30],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[31],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[32],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[33],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[34],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[35],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[36],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[37],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[38],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[39],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[3],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[40],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[41],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[42],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[43],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[44],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[45],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[46],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[47],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[48],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[49],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[4],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[50],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[51],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[52],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[53],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[54],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[5],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[6],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[7],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[8],
        dbf_tb.dut.gen_lane[1].u_lane.input_word[9]};
    logic [54:0] last_87;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_87 !== last_87) changes[87] <= changes[87] + 1;
      last_87 <= value_87;
    end
  end

  // gen_lane[1].u_lane.issue_count[], 5 bits
  if (LANES > 1) begin : gen_group_88
    wire  [4:0] value_88 = {
        dbf_tb.dut.gen_lane[1].u_lane.issue_count[0],
        dbf_tb.dut.gen_lane[1].u_lane.issue_count[1],
        dbf_tb.dut.gen_lane[1].u_lane.issue_count[2],
        dbf_tb.dut.gen_lane[1].u_lane.issue_count[3],
        dbf_tb.dut.gen_lane[1].u_lane.issue_count[4]};
    logic [4:0] last_88;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_88 !== last_88) changes[88] <= changes[88] + 1;
      last_88 <= value_88;
    end
  end

  // gen_lane[1].u_lane.issue_gate[], 7 bits
  if (LANES > 1) begin : gen_group_89
    wire  [6:0] value_89 = {
        dbf_tb.dut.gen_lane[1].u_lane.issue_gate[0],
        dbf_tb.dut.gen_lane[1].u_lane.issue_gate[1],
        dbf_tb.dut.gen_lane[1].u_lane.issue_gate[2],
        dbf_tb.dut.gen_lane[1].u_lane.issue_gate[3],
        dbf_tb.dut.gen_lane[1].u_lane.issue_gate[4],
        dbf_tb.dut.gen_lane[1].u_lane.issue_gate[5],
        dbf_tb.dut.gen_lane[1].u_lane.issue_gate[6]};
    logic [6:0] last_89;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_89 !== last_89) changes[89] <= changes[89] + 1;
      last_89 <= value_89;
    end
  end

  // gen_lane[1].u_lane.issue_valid, 1 bits
  if (LANES > 1) begin : gen_group_90
    wire  [0:0] value_90 = {
        dbf_tb.dut.gen_lane[1].u_lane.issue_valid};
    logic [0:0] last_90;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_90 !== last_90) changes[90] <= changes[90] + 1;
      last_90 <= value_90;
    end
  end

  // gen_lane[1].u_lane.product_address[], 10 bits
  if (LANES > 1) begin : gen_group_91
    wire  [9:0] value_91 = {
        dbf_tb.dut.gen_lane[1].u_lane.product_address[0],
        dbf_tb.dut.gen_lane[1].u_lane.product_address[1],
        dbf_tb.dut.gen_lane[1].u_lane.product_address[2],
        dbf_tb.dut.gen_lane[1].u_lane.product_address[3],
        dbf_tb.dut.gen_lane[1].u_lane.product_address[4],
        dbf_tb.dut.gen_lane[1].u_lane.product_address[5],
        dbf_tb.dut.gen_lane[1].u_lane.product_address[6],
        dbf_tb.dut.gen_lane[1].u_lane.product_address[7],
        dbf_tb.dut.gen_lane[1].u_lane.product_address[8],
        dbf_tb.dut.gen_lane[1].u_lane.product_address[9]};
    logic [9:0] last_91;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_91 !== last_91) changes[91] <= changes[91] + 1;
      last_91 <= value_91;
    end
  end

  // gen_lane[1].u_lane.product_slot[], 2 bits
  if (LANES > 1) begin : gen_group_92
    wire  [1:0] value_92 = {
        dbf_tb.dut.gen_lane[1].u_lane.product_slot[0],
        dbf_tb.dut.gen_lane[1].u_lane.product_slot[1]};
    logic [1:0] last_92;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_92 !== last_92) changes[92] <= changes[92] + 1;
      last_92 <= value_92;
    end
  end

  // gen_lane[1].u_lane.product_valid, 1 bits
  if (LANES > 1) begin : gen_group_93
    wire  [0:0] value_93 = {
        dbf_tb.dut.gen_lane[1].u_lane.product_valid};
    logic [0:0] last_93;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_93 !== last_93) changes[93] <= changes[93] + 1;
      last_93 <= value_93;
    end
  end

  // gen_lane[1].u_lane.scale_address[], 10 bits
  if (LANES > 1) begin : gen_group_94
    wire  [9:0] value_94 = {
        dbf_tb.dut.gen_lane[1].u_lane.scale_address[0],
        dbf_tb.dut.gen_lane[1].u_lane.scale_address[1],
        dbf_tb.dut.gen_lane[1].u_lane.scale_address[2],
        dbf_tb.dut.gen_lane[1].u_lane.scale_address[3],
        dbf_tb.dut.gen_lane[1].u_lane.scale_address[4],
        dbf_tb.dut.gen_lane[1].u_lane.scale_address[5],
        dbf_tb.dut.gen_lane[1].u_lane.scale_address[6],
        dbf_tb.dut.gen_lane[1].u_lane.scale_address[7],
        dbf_tb.dut.gen_lane[1].u_lane.scale_address[8],
        dbf_tb.dut.gen_lane[1].u_lane.scale_address[9]};
    logic [9:0] last_94;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_94 !== last_94) changes[94] <= changes[94] + 1;
      last_94 <= value_94;
    end
  end

  // gen_lane[1].u_lane.scale_slot[], 2 bits
  if (LANES > 1) begin : gen_group_95
    wire  [1:0] value_95 = {
        dbf_tb.dut.gen_lane[1].u_lane.scale_slot[0],
        dbf_tb.dut.gen_lane[1].u_lane.scale_slot[1]};
    logic [1:0] last_95;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_95 !== last_95) changes[95] <= changes[95] + 1;
      last_95 <= value_95;
    end
  end

  // gen_lane[1].u_lane.scale_term_im[], 19 bits
  if (LANES > 1) begin : gen_group_96
    wire  [18:0] value_96 = {
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[0],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[10],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[11],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[12],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[13],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[14],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[15],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[16],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[17],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[18],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[1],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[2],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[3],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[4],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[5],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[6],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[7],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[8],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_im[9]};
    logic [18:0] last_96;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_96 !== last_96) changes[96] <= changes[96] + 1;
      last_96 <= value_96;
    end
  end

  // gen_lane[1].u_lane.scale_term_re[], 19 bits
  if (LANES > 1) begin : gen_group_97
    wire  [18:0] value_97 = {
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[0],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[10],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[11],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[12],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[13],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[14],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[15],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[16],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[17],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[18],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[1],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[2],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[3],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[4],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[5],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[6],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[7],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[8],
        dbf_tb.dut.gen_lane[1].u_lane.scale_term_re[9]};
    logic [18:0] last_97;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_97 !== last_97) changes[97] <= changes[97] + 1;
      last_97 <= value_97;
    end
  end

  // gen_lane[1].u_lane.scale_valid, 1 bits
  if (LANES > 1) begin : gen_group_98
    wire  [0:0] value_98 = {
        dbf_tb.dut.gen_lane[1].u_lane.scale_valid};
    logic [0:0] last_98;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_98 !== last_98) changes[98] <= changes[98] + 1;
      last_98 <= value_98;
    end
  end

  // gen_lane[1].u_lane.sum_address[], 10 bits
  if (LANES > 1) begin : gen_group_99
    wire  [9:0] value_99 = {
        dbf_tb.dut.gen_lane[1].u_lane.sum_address[0],
        dbf_tb.dut.gen_lane[1].u_lane.sum_address[1],
        dbf_tb.dut.gen_lane[1].u_lane.sum_address[2],
        dbf_tb.dut.gen_lane[1].u_lane.sum_address[3],
        dbf_tb.dut.gen_lane[1].u_lane.sum_address[4],
        dbf_tb.dut.gen_lane[1].u_lane.sum_address[5],
        dbf_tb.dut.gen_lane[1].u_lane.sum_address[6],
        dbf_tb.dut.gen_lane[1].u_lane.sum_address[7],
        dbf_tb.dut.gen_lane[1].u_lane.sum_address[8],
        dbf_tb.dut.gen_lane[1].u_lane.sum_address[9]};
    logic [9:0] last_99;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_99 !== last_99) changes[99] <= changes[99] + 1;
      last_99 <= value_99;
    end
  end

  // gen_lane[1].u_lane.sum_im[], 33 bits
  if (LANES > 1) begin : gen_group_100
    wire  [32:0] value_100 = {
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[0],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[10],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[11],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[12],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[13],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[14],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[15],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[16],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[17],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[18],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[19],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[1],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[20],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[21],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[22],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[23],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[24],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[25],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[26],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[27],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[28],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[29],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[2],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[30],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[31],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[32],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[3],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[4],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[5],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[6],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[7],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[8],
        dbf_tb.dut.gen_lane[1].u_lane.sum_im[9]};
    logic [32:0] last_100;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_100 !== last_100) changes[100] <= changes[100] + 1;
      last_100 <= value_100;
    end
  end

  // gen_lane[1].u_lane.sum_re[], 33 bits
  if (LANES > 1) begin : gen_group_101
    wire  [32:0] value_101 = {
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[0],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[10],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[11],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[12],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[13],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[14],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[15],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[16],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[17],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[18],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[19],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[1],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[20],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[21],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[22],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[23],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[24],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[25],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[26],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[27],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[28],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[29],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[2],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[30],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[31],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[32],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[3],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[4],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[5],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[6],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[7],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[8],
        dbf_tb.dut.gen_lane[1].u_lane.sum_re[9]};
    logic [32:0] last_101;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_101 !== last_101) changes[101] <= changes[101] + 1;
      last_101 <= value_101;
    end
  end

  // gen_lane[1].u_lane.sum_slot[], 2 bits
  if (LANES > 1) begin : gen_group_102
    wire  [1:0] value_102 = {
        dbf_tb.dut.gen_lane[1].u_lane.sum_slot[0],
        dbf_tb.dut.gen_lane[1].u_lane.sum_slot[1]};
    logic [1:0] last_102;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_102 !== last_102) changes[102] <= changes[102] + 1;
      last_102 <= value_102;
    end
  end

  // gen_lane[1].u_lane.sum_twiddle_im[], 16 bits
  if (LANES > 1) begin : gen_group_103
    wire  [15:0] value_103 = {
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[0],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[10],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[11],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[12],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[13],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[14],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[15],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[1],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[2],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[3],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[4],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[5],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[6],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[7],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[8],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_im[9]};
    logic [15:0] last_103;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_103 !== last_103) changes[103] <= changes[103] + 1;
      last_103 <= value_103;
    end
  end

  // gen_lane[1].u_lane.sum_twiddle_re[], 16 bits
  if (LANES > 1) begin : gen_group_104
    wire  [15:0] value_104 = {
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[0],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[10],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[11],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[12],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[13],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[14],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[15],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[1],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[2],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[3],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[4],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[5],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[6],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[7],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[8],
        dbf_tb.dut.gen_lane[1].u_lane.sum_twiddle_re[9]};
    logic [15:0] last_104;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_104 !== last_104) changes[104] <= changes[104] + 1;
      last_104 <= value_104;
    end
  end

  // gen_lane[1].u_lane.sum_valid, 1 bits
  if (LANES > 1) begin : gen_group_105
    wire  [0:0] value_105 = {
        dbf_tb.dut.gen_lane[1].u_lane.sum_valid};
    logic [0:0] last_105;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_105 !== last_105) changes[105] <= changes[105] + 1;
      last_105 <= value_105;
    end
  end

  // gen_lane[1].u_lane.u_cmul.product_ii[], 49 bits
  if (LANES > 1) begin : gen_group_106
    wire  [48:0] value_106 = {
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[0],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[10],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[11],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[12],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[13],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[14],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[15],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[16],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[17],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[18],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[19],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[1],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[20],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[21],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[22],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[23],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[24],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[25],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[26],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[27],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[28],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[29],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[2],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[30],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[31],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[32],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[33],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[34],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[35],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[36],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[37],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[38],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[39],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[3],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[40],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[41],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[42],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[43],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[44],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[45],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[46],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[47],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[48],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[4],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[5],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[6],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[7],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[8],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ii[9]};
    logic [48:0] last_106;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_106 !== last_106) changes[106] <= changes[106] + 1;
      last_106 <= value_106;
    end
  end

  // gen_lane[1].u_lane.u_cmul.product_ir[], 49 bits
  if (LANES > 1) begin : gen_group_107
    wire  [48:0] value_107 = {
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[0],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[10],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[11],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[12],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[13],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[14],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[15],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[16],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[17],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[18],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[19],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[1],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[20],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[21],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[22],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[23],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[24],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[25],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[26],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[27],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[28],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[29],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[2],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[30],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[31],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[32],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[33],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[34],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[35],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[36],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[37],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[38],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[39],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[3],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[40],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[41],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[42],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[43],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[44],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[45],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[46],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[47],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[48],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[4],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[5],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[6],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[7],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[8],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ir[9]};
    logic [48:0] last_107;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_107 !== last_107) changes[107] <= changes[107] + 1;
      last_107 <= value_107;
    end
  end

  // gen_lane[1].u_lane.u_cmul.product_ri[], 49 bits
  if (LANES > 1) begin : gen_group_108
    wire  [48:0] value_108 = {
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[0],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[10],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[11],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[12],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[13],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[14],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[15],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[16],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[17],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[18],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[19],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[1],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[20],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[21],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[22],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[23],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[24],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[25],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[26],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[27],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[28],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[29],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[2],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[30],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[31],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[32],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[33],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[34],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[35],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[36],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[37],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[38],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[39],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[3],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[40],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[41],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[42],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[43],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[44],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[45],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[46],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[47],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[48],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[4],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[5],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[6],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[7],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[8],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_ri[9]};
    logic [48:0] last_108;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_108 !== last_108) changes[108] <= changes[108] + 1;
      last_108 <= value_108;
    end
  end

  // gen_lane[1].u_lane.u_cmul.product_rr[], 49 bits
  if (LANES > 1) begin : gen_group_109
    wire  [48:0] value_109 = {
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[0],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[10],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[11],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[12],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[13],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[14],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[15],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[16],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[17],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[18],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[19],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[1],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[20],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[21],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[22],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[23],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[24],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[25],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[26],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[27],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[28],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[29],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[2],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[30],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[31],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[32],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[33],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[34],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[35],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[36],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[37],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[38],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[39],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[3],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[40],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[41],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[42],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[43],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[44],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[45],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[46],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[47],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[48],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[4],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[5],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[6],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[7],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[8],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.product_rr[9]};
    logic [48:0] last_109;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_109 !== last_109) changes[109] <= changes[109] + 1;
      last_109 <= value_109;
    end
  end

  // gen_lane[1].u_lane.u_cmul.result_im[], 24 bits
  if (LANES > 1) begin : gen_group_110
    wire  [23:0] value_110 = {
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[0],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[10],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[11],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[12],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[13],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[14],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[15],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[16],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[17],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[18],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[19],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[1],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[20],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[21],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[22],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[23],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[2],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[3],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[4],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[5],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[6],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[7],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[8],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_im[9]};
    logic [23:0] last_110;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_110 !== last_110) changes[110] <= changes[110] + 1;
      last_110 <= value_110;
    end
  end

  // gen_lane[1].u_lane.u_cmul.result_re[], 24 bits
  if (LANES > 1) begin : gen_group_111
    wire  [23:0] value_111 = {
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[0],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[10],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[11],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[12],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[13],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[14],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[15],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[16],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[17],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[18],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[19],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[1],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[20],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[21],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[22],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[23],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[2],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[3],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[4],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[5],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[6],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[7],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[8],
        dbf_tb.dut.gen_lane[1].u_lane.u_cmul.result_re[9]};
    logic [23:0] last_111;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_111 !== last_111) changes[111] <= changes[111] + 1;
      last_111 <= value_111;
    end
  end

  // gen_lane[1].u_lane.update_address[], 10 bits
  if (LANES > 1) begin : gen_group_112
    wire  [9:0] value_112 = {
        dbf_tb.dut.gen_lane[1].u_lane.update_address[0],
        dbf_tb.dut.gen_lane[1].u_lane.update_address[1],
        dbf_tb.dut.gen_lane[1].u_lane.update_address[2],
        dbf_tb.dut.gen_lane[1].u_lane.update_address[3],
        dbf_tb.dut.gen_lane[1].u_lane.update_address[4],
        dbf_tb.dut.gen_lane[1].u_lane.update_address[5],
        dbf_tb.dut.gen_lane[1].u_lane.update_address[6],
        dbf_tb.dut.gen_lane[1].u_lane.update_address[7],
        dbf_tb.dut.gen_lane[1].u_lane.update_address[8],
        dbf_tb.dut.gen_lane[1].u_lane.update_address[9]};
    logic [9:0] last_112;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_112 !== last_112) changes[112] <= changes[112] + 1;
      last_112 <= value_112;
    end
  end

  // gen_lane[1].u_lane.update_slot[], 2 bits
  if (LANES > 1) begin : gen_group_113
    wire  [1:0] value_113 = {
        dbf_tb.dut.gen_lane[1].u_lane.update_slot[0],
        dbf_tb.dut.gen_lane[1].u_lane.update_slot[1]};
    logic [1:0] last_113;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_113 !== last_113) changes[113] <= changes[113] + 1;
      last_113 <= value_113;
    end
  end

  // gen_lane[1].u_lane.update_valid, 1 bits
  if (LANES > 1) begin : gen_group_114
    wire  [0:0] value_114 = {
        dbf_tb.dut.gen_lane[1].u_lane.update_valid};
    logic [0:0] last_114;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_114 !== last_114) changes[114] <= changes[114] + 1;
      last_114 <= value_114;
    end
  end

  // gen_lane[1].u_lane.write_address[], 10 bits
  if (LANES > 1) begin : gen_group_115
    wire  [9:0] value_115 = {
        dbf_tb.dut.gen_lane[1].u_lane.write_address[0],
        dbf_tb.dut.gen_lane[1].u_lane.write_address[1],
        dbf_tb.dut.gen_lane[1].u_lane.write_address[2],
        dbf_tb.dut.gen_lane[1].u_lane.write_address[3],
        dbf_tb.dut.gen_lane[1].u_lane.write_address[4],
        dbf_tb.dut.gen_lane[1].u_lane.write_address[5],
        dbf_tb.dut.gen_lane[1].u_lane.write_address[6],
        dbf_tb.dut.gen_lane[1].u_lane.write_address[7],
        dbf_tb.dut.gen_lane[1].u_lane.write_address[8],
        dbf_tb.dut.gen_lane[1].u_lane.write_address[9]};
    logic [9:0] last_115;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_115 !== last_115) changes[115] <= changes[115] + 1;
      last_115 <= value_115;
    end
  end

  // gen_lane[1].u_lane.write_clear, 1 bits
  if (LANES > 1) begin : gen_group_116
    wire  [0:0] value_116 = {
        dbf_tb.dut.gen_lane[1].u_lane.write_clear};
    logic [0:0] last_116;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_116 !== last_116) changes[116] <= changes[116] + 1;
      last_116 <= value_116;
    end
  end

  // gen_lane[1].u_lane.write_slot[], 2 bits
  if (LANES > 1) begin : gen_group_117
    wire  [1:0] value_117 = {
        dbf_tb.dut.gen_lane[1].u_lane.write_slot[0],
        dbf_tb.dut.gen_lane[1].u_lane.write_slot[1]};
    logic [1:0] last_117;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_117 !== last_117) changes[117] <= changes[117] + 1;
      last_117 <= value_117;
    end
  end

  // gen_lane[1].u_lane.write_valid, 1 bits
  if (LANES > 1) begin : gen_group_118
    wire  [0:0] value_118 = {
        dbf_tb.dut.gen_lane[1].u_lane.write_valid};
    logic [0:0] last_118;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_118 !== last_118) changes[118] <= changes[118] + 1;
      last_118 <= value_118;
    end
  end

  // gen_lane[1].u_lane.write_word[], 55 bits
  if (LANES > 1) begin : gen_group_119
    wire  [54:0] value_119 = {
        dbf_tb.dut.gen_lane[1].u_lane.write_word[0],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[10],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[11],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[12],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[13],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[14],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[15],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[16],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[17],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[18],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[19],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[1],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[20],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[21],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[22],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[23],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[24],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[25],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[26],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[27],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[28],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[29],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[2],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[30],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[31],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[32],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[33],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[34],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[35],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[36],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[37],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[38],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[39],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[3],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[40],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[41],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[42],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[43],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[44],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[45],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[46],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[47],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[48],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[49],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[4],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[50],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[51],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[52],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[53],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[54],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[5],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[6],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[7],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[8],
        dbf_tb.dut.gen_lane[1].u_lane.write_word[9]};
    logic [54:0] last_119;

    always @(negedge dbf_tb.core_clk) begin
      if (window && core_armed && value_119 !== last_119) changes[119] <= changes[119] + 1;
      last_119 <= value_119;
    end
  end

  // u_apb_reset_sync.stage1, 1 bits
  wire  [0:0] value_120 = {
      dbf_tb.dut.u_apb_reset_sync.stage1};
  logic [0:0] last_120;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_120 !== last_120) changes[120] <= changes[120] + 1;
    last_120 <= value_120;
  end

  // u_apb_reset_sync.stage2, 1 bits
  wire  [0:0] value_121 = {
      dbf_tb.dut.u_apb_reset_sync.stage2};
  logic [0:0] last_121;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_121 !== last_121) changes[121] <= changes[121] + 1;
    last_121 <= value_121;
  end

  // u_beam_out.count[], 3 bits
  wire  [2:0] value_122 = {
      dbf_tb.dut.u_beam_out.count[0],
      dbf_tb.dut.u_beam_out.count[1],
      dbf_tb.dut.u_beam_out.count[2]};
  logic [2:0] last_122;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_122 !== last_122) changes[122] <= changes[122] + 1;
    last_122 <= value_122;
  end

  // u_beam_out.entry[][], 304 bits
  wire  [303:0] value_123 = {
      dbf_tb.dut.u_beam_out.entry[0][0],
      dbf_tb.dut.u_beam_out.entry[0][10],
      dbf_tb.dut.u_beam_out.entry[0][11],
      dbf_tb.dut.u_beam_out.entry[0][12],
      dbf_tb.dut.u_beam_out.entry[0][13],
      dbf_tb.dut.u_beam_out.entry[0][14],
      dbf_tb.dut.u_beam_out.entry[0][15],
      dbf_tb.dut.u_beam_out.entry[0][16],
      dbf_tb.dut.u_beam_out.entry[0][17],
      dbf_tb.dut.u_beam_out.entry[0][18],
      dbf_tb.dut.u_beam_out.entry[0][19],
      dbf_tb.dut.u_beam_out.entry[0][1],
      dbf_tb.dut.u_beam_out.entry[0][20],
      dbf_tb.dut.u_beam_out.entry[0][21],
      dbf_tb.dut.u_beam_out.entry[0][22],
      dbf_tb.dut.u_beam_out.entry[0][23],
      dbf_tb.dut.u_beam_out.entry[0][24],
      dbf_tb.dut.u_beam_out.entry[0][25],
      dbf_tb.dut.u_beam_out.entry[0][26],
      dbf_tb.dut.u_beam_out.entry[0][27],
      dbf_tb.dut.u_beam_out.entry[0][28],
      dbf_tb.dut.u_beam_out.entry[0][29],
      dbf_tb.dut.u_beam_out.entry[0][2],
      dbf_tb.dut.u_beam_out.entry[0][30],
      dbf_tb.dut.u_beam_out.entry[0][31],
      dbf_tb.dut.u_beam_out.entry[0][32],
      dbf_tb.dut.u_beam_out.entry[0][33],
      dbf_tb.dut.u_beam_out.entry[0][34],
      dbf_tb.dut.u_beam_out.entry[0][35],
      dbf_tb.dut.u_beam_out.entry[0][36],
      dbf_tb.dut.u_beam_out.entry[0][37],
      dbf_tb.dut.u_beam_out.entry[0][38],
      dbf_tb.dut.u_beam_out.entry[0][39],
      dbf_tb.dut.u_beam_out.entry[0][3],
      dbf_tb.dut.u_beam_out.entry[0][40],
      dbf_tb.dut.u_beam_out.entry[0][41],
      dbf_tb.dut.u_beam_out.entry[0][42],
      dbf_tb.dut.u_beam_out.entry[0][43],
      dbf_tb.dut.u_beam_out.entry[0][44],
      dbf_tb.dut.u_beam_out.entry[0][45],
      dbf_tb.dut.u_beam_out.entry[0][46],
      dbf_tb.dut.u_beam_out.entry[0][47],
      dbf_tb.dut.u_beam_out.entry[0][48],
      dbf_tb.dut.u_beam_out.entry[0][49],
      dbf_tb.dut.u_beam_out.entry[0][4],
      dbf_tb.dut.u_beam_out.entry[0][50],
      dbf_tb.dut.u_beam_out.entry[0][51],
      dbf_tb.dut.u_beam_out.entry[0][52],
      dbf_tb.dut.u_beam_out.entry[0][53],
      dbf_tb.dut.u_beam_out.entry[0][54],
      dbf_tb.dut.u_beam_out.entry[0][55],
      dbf_tb.dut.u_beam_out.entry[0][56],
      dbf_tb.dut.u_beam_out.entry[0][57],
      dbf_tb.dut.u_beam_out.entry[0][58],
      dbf_tb.dut.u_beam_out.entry[0][59],
      dbf_tb.dut.u_beam_out.entry[0][5],
      dbf_tb.dut.u_beam_out.entry[0][60],
      dbf_tb.dut.u_beam_out.entry[0][61],
      dbf_tb.dut.u_beam_out.entry[0][62],
      dbf_tb.dut.u_beam_out.entry[0][63],
      dbf_tb.dut.u_beam_out.entry[0][64],
      dbf_tb.dut.u_beam_out.entry[0][65],
      dbf_tb.dut.u_beam_out.entry[0][66],
      dbf_tb.dut.u_beam_out.entry[0][67],
      dbf_tb.dut.u_beam_out.entry[0][68],
      dbf_tb.dut.u_beam_out.entry[0][69],
      dbf_tb.dut.u_beam_out.entry[0][6],
      dbf_tb.dut.u_beam_out.entry[0][70],
      dbf_tb.dut.u_beam_out.entry[0][71],
      dbf_tb.dut.u_beam_out.entry[0][72],
      dbf_tb.dut.u_beam_out.entry[0][73],
      dbf_tb.dut.u_beam_out.entry[0][74],
      dbf_tb.dut.u_beam_out.entry[0][75],
      dbf_tb.dut.u_beam_out.entry[0][7],
      dbf_tb.dut.u_beam_out.entry[0][8],
      dbf_tb.dut.u_beam_out.entry[0][9],
      dbf_tb.dut.u_beam_out.entry[1][0],
      dbf_tb.dut.u_beam_out.entry[1][10],
      dbf_tb.dut.u_beam_out.entry[1][11],
      dbf_tb.dut.u_beam_out.entry[1][12],
      dbf_tb.dut.u_beam_out.entry[1][13],
      dbf_tb.dut.u_beam_out.entry[1][14],
      dbf_tb.dut.u_beam_out.entry[1][15],
      dbf_tb.dut.u_beam_out.entry[1][16],
      dbf_tb.dut.u_beam_out.entry[1][17],
      dbf_tb.dut.u_beam_out.entry[1][18],
      dbf_tb.dut.u_beam_out.entry[1][19],
      dbf_tb.dut.u_beam_out.entry[1][1],
      dbf_tb.dut.u_beam_out.entry[1][20],
      dbf_tb.dut.u_beam_out.entry[1][21],
      dbf_tb.dut.u_beam_out.entry[1][22],
      dbf_tb.dut.u_beam_out.entry[1][23],
      dbf_tb.dut.u_beam_out.entry[1][24],
      dbf_tb.dut.u_beam_out.entry[1][25],
      dbf_tb.dut.u_beam_out.entry[1][26],
      dbf_tb.dut.u_beam_out.entry[1][27],
      dbf_tb.dut.u_beam_out.entry[1][28],
      dbf_tb.dut.u_beam_out.entry[1][29],
      dbf_tb.dut.u_beam_out.entry[1][2],
      dbf_tb.dut.u_beam_out.entry[1][30],
      dbf_tb.dut.u_beam_out.entry[1][31],
      dbf_tb.dut.u_beam_out.entry[1][32],
      dbf_tb.dut.u_beam_out.entry[1][33],
      dbf_tb.dut.u_beam_out.entry[1][34],
      dbf_tb.dut.u_beam_out.entry[1][35],
      dbf_tb.dut.u_beam_out.entry[1][36],
      dbf_tb.dut.u_beam_out.entry[1][37],
      dbf_tb.dut.u_beam_out.entry[1][38],
      dbf_tb.dut.u_beam_out.entry[1][39],
      dbf_tb.dut.u_beam_out.entry[1][3],
      dbf_tb.dut.u_beam_out.entry[1][40],
      dbf_tb.dut.u_beam_out.entry[1][41],
      dbf_tb.dut.u_beam_out.entry[1][42],
      dbf_tb.dut.u_beam_out.entry[1][43],
      dbf_tb.dut.u_beam_out.entry[1][44],
      dbf_tb.dut.u_beam_out.entry[1][45],
      dbf_tb.dut.u_beam_out.entry[1][46],
      dbf_tb.dut.u_beam_out.entry[1][47],
      dbf_tb.dut.u_beam_out.entry[1][48],
      dbf_tb.dut.u_beam_out.entry[1][49],
      dbf_tb.dut.u_beam_out.entry[1][4],
      dbf_tb.dut.u_beam_out.entry[1][50],
      dbf_tb.dut.u_beam_out.entry[1][51],
      dbf_tb.dut.u_beam_out.entry[1][52],
      dbf_tb.dut.u_beam_out.entry[1][53],
      dbf_tb.dut.u_beam_out.entry[1][54],
      dbf_tb.dut.u_beam_out.entry[1][55],
      dbf_tb.dut.u_beam_out.entry[1][56],
      dbf_tb.dut.u_beam_out.entry[1][57],
      dbf_tb.dut.u_beam_out.entry[1][58],
      dbf_tb.dut.u_beam_out.entry[1][59],
      dbf_tb.dut.u_beam_out.entry[1][5],
      dbf_tb.dut.u_beam_out.entry[1][60],
      dbf_tb.dut.u_beam_out.entry[1][61],
      dbf_tb.dut.u_beam_out.entry[1][62],
      dbf_tb.dut.u_beam_out.entry[1][63],
      dbf_tb.dut.u_beam_out.entry[1][64],
      dbf_tb.dut.u_beam_out.entry[1][65],
      dbf_tb.dut.u_beam_out.entry[1][66],
      dbf_tb.dut.u_beam_out.entry[1][67],
      dbf_tb.dut.u_beam_out.entry[1][68],
      dbf_tb.dut.u_beam_out.entry[1][69],
      dbf_tb.dut.u_beam_out.entry[1][6],
      dbf_tb.dut.u_beam_out.entry[1][70],
      dbf_tb.dut.u_beam_out.entry[1][71],
      dbf_tb.dut.u_beam_out.entry[1][72],
      dbf_tb.dut.u_beam_out.entry[1][73],
      dbf_tb.dut.u_beam_out.entry[1][74],
      dbf_tb.dut.u_beam_out.entry[1][75],
      dbf_tb.dut.u_beam_out.entry[1][7],
      dbf_tb.dut.u_beam_out.entry[1][8],
      dbf_tb.dut.u_beam_out.entry[1][9],
      dbf_tb.dut.u_beam_out.entry[2][0],
      dbf_tb.dut.u_beam_out.entry[2][10],
      dbf_tb.dut.u_beam_out.entry[2][11],
      dbf_tb.dut.u_beam_out.entry[2][12],
      dbf_tb.dut.u_beam_out.entry[2][13],
      dbf_tb.dut.u_beam_out.entry[2][14],
      dbf_tb.dut.u_beam_out.entry[2][15],
      dbf_tb.dut.u_beam_out.entry[2][16],
      dbf_tb.dut.u_beam_out.entry[2][17],
      dbf_tb.dut.u_beam_out.entry[2][18],
      dbf_tb.dut.u_beam_out.entry[2][19],
      dbf_tb.dut.u_beam_out.entry[2][1],
      dbf_tb.dut.u_beam_out.entry[2][20],
      dbf_tb.dut.u_beam_out.entry[2][21],
      dbf_tb.dut.u_beam_out.entry[2][22],
      dbf_tb.dut.u_beam_out.entry[2][23],
      dbf_tb.dut.u_beam_out.entry[2][24],
      dbf_tb.dut.u_beam_out.entry[2][25],
      dbf_tb.dut.u_beam_out.entry[2][26],
      dbf_tb.dut.u_beam_out.entry[2][27],
      dbf_tb.dut.u_beam_out.entry[2][28],
      dbf_tb.dut.u_beam_out.entry[2][29],
      dbf_tb.dut.u_beam_out.entry[2][2],
      dbf_tb.dut.u_beam_out.entry[2][30],
      dbf_tb.dut.u_beam_out.entry[2][31],
      dbf_tb.dut.u_beam_out.entry[2][32],
      dbf_tb.dut.u_beam_out.entry[2][33],
      dbf_tb.dut.u_beam_out.entry[2][34],
      dbf_tb.dut.u_beam_out.entry[2][35],
      dbf_tb.dut.u_beam_out.entry[2][36],
      dbf_tb.dut.u_beam_out.entry[2][37],
      dbf_tb.dut.u_beam_out.entry[2][38],
      dbf_tb.dut.u_beam_out.entry[2][39],
      dbf_tb.dut.u_beam_out.entry[2][3],
      dbf_tb.dut.u_beam_out.entry[2][40],
      dbf_tb.dut.u_beam_out.entry[2][41],
      dbf_tb.dut.u_beam_out.entry[2][42],
      dbf_tb.dut.u_beam_out.entry[2][43],
      dbf_tb.dut.u_beam_out.entry[2][44],
      dbf_tb.dut.u_beam_out.entry[2][45],
      dbf_tb.dut.u_beam_out.entry[2][46],
      dbf_tb.dut.u_beam_out.entry[2][47],
      dbf_tb.dut.u_beam_out.entry[2][48],
      dbf_tb.dut.u_beam_out.entry[2][49],
      dbf_tb.dut.u_beam_out.entry[2][4],
      dbf_tb.dut.u_beam_out.entry[2][50],
      dbf_tb.dut.u_beam_out.entry[2][51],
      dbf_tb.dut.u_beam_out.entry[2][52],
      dbf_tb.dut.u_beam_out.entry[2][53],
      dbf_tb.dut.u_beam_out.entry[2][54],
      dbf_tb.dut.u_beam_out.entry[2][55],
      dbf_tb.dut.u_beam_out.entry[2][56],
      dbf_tb.dut.u_beam_out.entry[2][57],
      dbf_tb.dut.u_beam_out.entry[2][58],
      dbf_tb.dut.u_beam_out.entry[2][59],
      dbf_tb.dut.u_beam_out.entry[2][5],
      dbf_tb.dut.u_beam_out.entry[2][60],
      dbf_tb.dut.u_beam_out.entry[2][61],
      dbf_tb.dut.u_beam_out.entry[2][62],
      dbf_tb.dut.u_beam_out.entry[2][63],
      dbf_tb.dut.u_beam_out.entry[2][64],
      dbf_tb.dut.u_beam_out.entry[2][65],
      dbf_tb.dut.u_beam_out.entry[2][66],
      dbf_tb.dut.u_beam_out.entry[2][67],
      dbf_tb.dut.u_beam_out.entry[2][68],
      dbf_tb.dut.u_beam_out.entry[2][69],
      dbf_tb.dut.u_beam_out.entry[2][6],
      dbf_tb.dut.u_beam_out.entry[2][70],
      dbf_tb.dut.u_beam_out.entry[2][71],
      dbf_tb.dut.u_beam_out.entry[2][72],
      dbf_tb.dut.u_beam_out.entry[2][73],
      dbf_tb.dut.u_beam_out.entry[2][74],
      dbf_tb.dut.u_beam_out.entry[2][75],
      dbf_tb.dut.u_beam_out.entry[2][7],
      dbf_tb.dut.u_beam_out.entry[2][8],
      dbf_tb.dut.u_beam_out.entry[2][9],
      dbf_tb.dut.u_beam_out.entry[3][0],
      dbf_tb.dut.u_beam_out.entry[3][10],
      dbf_tb.dut.u_beam_out.entry[3][11],
      dbf_tb.dut.u_beam_out.entry[3][12],
      dbf_tb.dut.u_beam_out.entry[3][13],
      dbf_tb.dut.u_beam_out.entry[3][14],
      dbf_tb.dut.u_beam_out.entry[3][15],
      dbf_tb.dut.u_beam_out.entry[3][16],
      dbf_tb.dut.u_beam_out.entry[3][17],
      dbf_tb.dut.u_beam_out.entry[3][18],
      dbf_tb.dut.u_beam_out.entry[3][19],
      dbf_tb.dut.u_beam_out.entry[3][1],
      dbf_tb.dut.u_beam_out.entry[3][20],
      dbf_tb.dut.u_beam_out.entry[3][21],
      dbf_tb.dut.u_beam_out.entry[3][22],
      dbf_tb.dut.u_beam_out.entry[3][23],
      dbf_tb.dut.u_beam_out.entry[3][24],
      dbf_tb.dut.u_beam_out.entry[3][25],
      dbf_tb.dut.u_beam_out.entry[3][26],
      dbf_tb.dut.u_beam_out.entry[3][27],
      dbf_tb.dut.u_beam_out.entry[3][28],
      dbf_tb.dut.u_beam_out.entry[3][29],
      dbf_tb.dut.u_beam_out.entry[3][2],
      dbf_tb.dut.u_beam_out.entry[3][30],
      dbf_tb.dut.u_beam_out.entry[3][31],
      dbf_tb.dut.u_beam_out.entry[3][32],
      dbf_tb.dut.u_beam_out.entry[3][33],
      dbf_tb.dut.u_beam_out.entry[3][34],
      dbf_tb.dut.u_beam_out.entry[3][35],
      dbf_tb.dut.u_beam_out.entry[3][36],
      dbf_tb.dut.u_beam_out.entry[3][37],
      dbf_tb.dut.u_beam_out.entry[3][38],
      dbf_tb.dut.u_beam_out.entry[3][39],
      dbf_tb.dut.u_beam_out.entry[3][3],
      dbf_tb.dut.u_beam_out.entry[3][40],
      dbf_tb.dut.u_beam_out.entry[3][41],
      dbf_tb.dut.u_beam_out.entry[3][42],
      dbf_tb.dut.u_beam_out.entry[3][43],
      dbf_tb.dut.u_beam_out.entry[3][44],
      dbf_tb.dut.u_beam_out.entry[3][45],
      dbf_tb.dut.u_beam_out.entry[3][46],
      dbf_tb.dut.u_beam_out.entry[3][47],
      dbf_tb.dut.u_beam_out.entry[3][48],
      dbf_tb.dut.u_beam_out.entry[3][49],
      dbf_tb.dut.u_beam_out.entry[3][4],
      dbf_tb.dut.u_beam_out.entry[3][50],
      dbf_tb.dut.u_beam_out.entry[3][51],
      dbf_tb.dut.u_beam_out.entry[3][52],
      dbf_tb.dut.u_beam_out.entry[3][53],
      dbf_tb.dut.u_beam_out.entry[3][54],
      dbf_tb.dut.u_beam_out.entry[3][55],
      dbf_tb.dut.u_beam_out.entry[3][56],
      dbf_tb.dut.u_beam_out.entry[3][57],
      dbf_tb.dut.u_beam_out.entry[3][58],
      dbf_tb.dut.u_beam_out.entry[3][59],
      dbf_tb.dut.u_beam_out.entry[3][5],
      dbf_tb.dut.u_beam_out.entry[3][60],
      dbf_tb.dut.u_beam_out.entry[3][61],
      dbf_tb.dut.u_beam_out.entry[3][62],
      dbf_tb.dut.u_beam_out.entry[3][63],
      dbf_tb.dut.u_beam_out.entry[3][64],
      dbf_tb.dut.u_beam_out.entry[3][65],
      dbf_tb.dut.u_beam_out.entry[3][66],
      dbf_tb.dut.u_beam_out.entry[3][67],
      dbf_tb.dut.u_beam_out.entry[3][68],
      dbf_tb.dut.u_beam_out.entry[3][69],
      dbf_tb.dut.u_beam_out.entry[3][6],
      dbf_tb.dut.u_beam_out.entry[3][70],
      dbf_tb.dut.u_beam_out.entry[3][71],
      dbf_tb.dut.u_beam_out.entry[3][72],
      dbf_tb.dut.u_beam_out.entry[3][73],
      dbf_tb.dut.u_beam_out.entry[3][74],
      dbf_tb.dut.u_beam_out.entry[3][75],
      dbf_tb.dut.u_beam_out.entry[3][7],
      dbf_tb.dut.u_beam_out.entry[3][8],
      dbf_tb.dut.u_beam_out.entry[3][9]};
  logic [303:0] last_123;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_123 !== last_123) changes[123] <= changes[123] + 1;
    last_123 <= value_123;
  end

  // u_beam_out.read_pointer[], 2 bits
  wire  [1:0] value_124 = {
      dbf_tb.dut.u_beam_out.read_pointer[0],
      dbf_tb.dut.u_beam_out.read_pointer[1]};
  logic [1:0] last_124;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_124 !== last_124) changes[124] <= changes[124] + 1;
    last_124 <= value_124;
  end

  // u_beam_out.stall, 1 bits
  wire  [0:0] value_125 = {
      dbf_tb.dut.u_beam_out.stall};
  logic [0:0] last_125;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_125 !== last_125) changes[125] <= changes[125] + 1;
    last_125 <= value_125;
  end

  // u_beam_out.take_expect, 1 bits
  wire  [0:0] value_126 = {
      dbf_tb.dut.u_beam_out.take_expect};
  logic [0:0] last_126;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_126 !== last_126) changes[126] <= changes[126] + 1;
    last_126 <= value_126;
  end

  // u_beam_out.write_pointer[], 2 bits
  wire  [1:0] value_127 = {
      dbf_tb.dut.u_beam_out.write_pointer[0],
      dbf_tb.dut.u_beam_out.write_pointer[1]};
  logic [1:0] last_127;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_127 !== last_127) changes[127] <= changes[127] + 1;
    last_127 <= value_127;
  end

  // u_core_reset_sync.stage1, 1 bits
  wire  [0:0] value_128 = {
      dbf_tb.dut.u_core_reset_sync.stage1};
  logic [0:0] last_128;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_128 !== last_128) changes[128] <= changes[128] + 1;
    last_128 <= value_128;
  end

  // u_core_reset_sync.stage2, 1 bits
  wire  [0:0] value_129 = {
      dbf_tb.dut.u_core_reset_sync.stage2};
  logic [0:0] last_129;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_129 !== last_129) changes[129] <= changes[129] + 1;
    last_129 <= value_129;
  end

  // u_regs.command[], 81 bits
  wire  [80:0] value_130 = {
      dbf_tb.dut.u_regs.command[0],
      dbf_tb.dut.u_regs.command[10],
      dbf_tb.dut.u_regs.command[11],
      dbf_tb.dut.u_regs.command[12],
      dbf_tb.dut.u_regs.command[13],
      dbf_tb.dut.u_regs.command[14],
      dbf_tb.dut.u_regs.command[15],
      dbf_tb.dut.u_regs.command[16],
      dbf_tb.dut.u_regs.command[17],
      dbf_tb.dut.u_regs.command[18],
      dbf_tb.dut.u_regs.command[19],
      dbf_tb.dut.u_regs.command[1],
      dbf_tb.dut.u_regs.command[20],
      dbf_tb.dut.u_regs.command[21],
      dbf_tb.dut.u_regs.command[22],
      dbf_tb.dut.u_regs.command[23],
      dbf_tb.dut.u_regs.command[24],
      dbf_tb.dut.u_regs.command[25],
      dbf_tb.dut.u_regs.command[26],
      dbf_tb.dut.u_regs.command[27],
      dbf_tb.dut.u_regs.command[28],
      dbf_tb.dut.u_regs.command[29],
      dbf_tb.dut.u_regs.command[2],
      dbf_tb.dut.u_regs.command[30],
      dbf_tb.dut.u_regs.command[31],
      dbf_tb.dut.u_regs.command[32],
      dbf_tb.dut.u_regs.command[33],
      dbf_tb.dut.u_regs.command[34],
      dbf_tb.dut.u_regs.command[35],
      dbf_tb.dut.u_regs.command[36],
      dbf_tb.dut.u_regs.command[37],
      dbf_tb.dut.u_regs.command[38],
      dbf_tb.dut.u_regs.command[39],
      dbf_tb.dut.u_regs.command[3],
      dbf_tb.dut.u_regs.command[40],
      dbf_tb.dut.u_regs.command[41],
      dbf_tb.dut.u_regs.command[42],
      dbf_tb.dut.u_regs.command[43],
      dbf_tb.dut.u_regs.command[44],
      dbf_tb.dut.u_regs.command[45],
      dbf_tb.dut.u_regs.command[46],
      dbf_tb.dut.u_regs.command[47],
      dbf_tb.dut.u_regs.command[48],
      dbf_tb.dut.u_regs.command[49],
      dbf_tb.dut.u_regs.command[4],
      dbf_tb.dut.u_regs.command[50],
      dbf_tb.dut.u_regs.command[51],
      dbf_tb.dut.u_regs.command[52],
      dbf_tb.dut.u_regs.command[53],
      dbf_tb.dut.u_regs.command[54],
      dbf_tb.dut.u_regs.command[55],
      dbf_tb.dut.u_regs.command[56],
      dbf_tb.dut.u_regs.command[57],
      dbf_tb.dut.u_regs.command[58],
      dbf_tb.dut.u_regs.command[59],
      dbf_tb.dut.u_regs.command[5],
      dbf_tb.dut.u_regs.command[60],
      dbf_tb.dut.u_regs.command[61],
      dbf_tb.dut.u_regs.command[62],
      dbf_tb.dut.u_regs.command[63],
      dbf_tb.dut.u_regs.command[64],
      dbf_tb.dut.u_regs.command[65],
      dbf_tb.dut.u_regs.command[66],
      dbf_tb.dut.u_regs.command[67],
      dbf_tb.dut.u_regs.command[68],
      dbf_tb.dut.u_regs.command[69],
      dbf_tb.dut.u_regs.command[6],
      dbf_tb.dut.u_regs.command[70],
      dbf_tb.dut.u_regs.command[71],
      dbf_tb.dut.u_regs.command[72],
      dbf_tb.dut.u_regs.command[73],
      dbf_tb.dut.u_regs.command[74],
      dbf_tb.dut.u_regs.command[75],
      dbf_tb.dut.u_regs.command[76],
      dbf_tb.dut.u_regs.command[77],
      dbf_tb.dut.u_regs.command[78],
      dbf_tb.dut.u_regs.command[79],
      dbf_tb.dut.u_regs.command[7],
      dbf_tb.dut.u_regs.command[80],
      dbf_tb.dut.u_regs.command[8],
      dbf_tb.dut.u_regs.command[9]};
  logic [80:0] last_130;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_130 !== last_130) changes[130] <= changes[130] + 1;
    last_130 <= value_130;
  end

  // u_regs.command_valid, 1 bits
  wire  [0:0] value_131 = {
      dbf_tb.dut.u_regs.command_valid};
  logic [0:0] last_131;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_131 !== last_131) changes[131] <= changes[131] + 1;
    last_131 <= value_131;
  end

  // u_regs.config_hold[], 81 bits
  wire  [80:0] value_132 = {
      dbf_tb.dut.u_regs.config_hold[0],
      dbf_tb.dut.u_regs.config_hold[10],
      dbf_tb.dut.u_regs.config_hold[11],
      dbf_tb.dut.u_regs.config_hold[12],
      dbf_tb.dut.u_regs.config_hold[13],
      dbf_tb.dut.u_regs.config_hold[14],
      dbf_tb.dut.u_regs.config_hold[15],
      dbf_tb.dut.u_regs.config_hold[16],
      dbf_tb.dut.u_regs.config_hold[17],
      dbf_tb.dut.u_regs.config_hold[18],
      dbf_tb.dut.u_regs.config_hold[19],
      dbf_tb.dut.u_regs.config_hold[1],
      dbf_tb.dut.u_regs.config_hold[20],
      dbf_tb.dut.u_regs.config_hold[21],
      dbf_tb.dut.u_regs.config_hold[22],
      dbf_tb.dut.u_regs.config_hold[23],
      dbf_tb.dut.u_regs.config_hold[24],
      dbf_tb.dut.u_regs.config_hold[25],
      dbf_tb.dut.u_regs.config_hold[26],
      dbf_tb.dut.u_regs.config_hold[27],
      dbf_tb.dut.u_regs.config_hold[28],
      dbf_tb.dut.u_regs.config_hold[29],
      dbf_tb.dut.u_regs.config_hold[2],
      dbf_tb.dut.u_regs.config_hold[30],
      dbf_tb.dut.u_regs.config_hold[31],
      dbf_tb.dut.u_regs.config_hold[32],
      dbf_tb.dut.u_regs.config_hold[33],
      dbf_tb.dut.u_regs.config_hold[34],
      dbf_tb.dut.u_regs.config_hold[35],
      dbf_tb.dut.u_regs.config_hold[36],
      dbf_tb.dut.u_regs.config_hold[37],
      dbf_tb.dut.u_regs.config_hold[38],
      dbf_tb.dut.u_regs.config_hold[39],
      dbf_tb.dut.u_regs.config_hold[3],
      dbf_tb.dut.u_regs.config_hold[40],
      dbf_tb.dut.u_regs.config_hold[41],
      dbf_tb.dut.u_regs.config_hold[42],
      dbf_tb.dut.u_regs.config_hold[43],
      dbf_tb.dut.u_regs.config_hold[44],
      dbf_tb.dut.u_regs.config_hold[45],
      dbf_tb.dut.u_regs.config_hold[46],
      dbf_tb.dut.u_regs.config_hold[47],
      dbf_tb.dut.u_regs.config_hold[48],
      dbf_tb.dut.u_regs.config_hold[49],
      dbf_tb.dut.u_regs.config_hold[4],
      dbf_tb.dut.u_regs.config_hold[50],
      dbf_tb.dut.u_regs.config_hold[51],
      dbf_tb.dut.u_regs.config_hold[52],
      dbf_tb.dut.u_regs.config_hold[53],
      dbf_tb.dut.u_regs.config_hold[54],
      dbf_tb.dut.u_regs.config_hold[55],
      dbf_tb.dut.u_regs.config_hold[56],
      dbf_tb.dut.u_regs.config_hold[57],
      dbf_tb.dut.u_regs.config_hold[58],
      dbf_tb.dut.u_regs.config_hold[59],
      dbf_tb.dut.u_regs.config_hold[5],
      dbf_tb.dut.u_regs.config_hold[60],
      dbf_tb.dut.u_regs.config_hold[61],
      dbf_tb.dut.u_regs.config_hold[62],
      dbf_tb.dut.u_regs.config_hold[63],
      dbf_tb.dut.u_regs.config_hold[64],
      dbf_tb.dut.u_regs.config_hold[65],
      dbf_tb.dut.u_regs.config_hold[66],
      dbf_tb.dut.u_regs.config_hold[67],
      dbf_tb.dut.u_regs.config_hold[68],
      dbf_tb.dut.u_regs.config_hold[69],
      dbf_tb.dut.u_regs.config_hold[6],
      dbf_tb.dut.u_regs.config_hold[70],
      dbf_tb.dut.u_regs.config_hold[71],
      dbf_tb.dut.u_regs.config_hold[72],
      dbf_tb.dut.u_regs.config_hold[73],
      dbf_tb.dut.u_regs.config_hold[74],
      dbf_tb.dut.u_regs.config_hold[75],
      dbf_tb.dut.u_regs.config_hold[76],
      dbf_tb.dut.u_regs.config_hold[77],
      dbf_tb.dut.u_regs.config_hold[78],
      dbf_tb.dut.u_regs.config_hold[79],
      dbf_tb.dut.u_regs.config_hold[7],
      dbf_tb.dut.u_regs.config_hold[80],
      dbf_tb.dut.u_regs.config_hold[8],
      dbf_tb.dut.u_regs.config_hold[9]};
  logic [80:0] last_132;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_132 !== last_132) changes[132] <= changes[132] + 1;
    last_132 <= value_132;
  end

  // u_regs.config_launch, 1 bits
  wire  [0:0] value_133 = {
      dbf_tb.dut.u_regs.config_launch};
  logic [0:0] last_133;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_133 !== last_133) changes[133] <= changes[133] + 1;
    last_133 <= value_133;
  end

  // u_regs.config_load, 1 bits
  wire  [0:0] value_134 = {
      dbf_tb.dut.u_regs.config_load};
  logic [0:0] last_134;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_134 !== last_134) changes[134] <= changes[134] + 1;
    last_134 <= value_134;
  end

  // u_regs.config_request, 1 bits
  wire  [0:0] value_135 = {
      dbf_tb.dut.u_regs.config_request};
  logic [0:0] last_135;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_135 !== last_135) changes[135] <= changes[135] + 1;
    last_135 <= value_135;
  end

  // u_regs.config_seen, 1 bits
  wire  [0:0] value_136 = {
      dbf_tb.dut.u_regs.config_seen};
  logic [0:0] last_136;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_136 !== last_136) changes[136] <= changes[136] + 1;
    last_136 <= value_136;
  end

  // u_regs.configured, 1 bits
  wire  [0:0] value_137 = {
      dbf_tb.dut.u_regs.configured};
  logic [0:0] last_137;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_137 !== last_137) changes[137] <= changes[137] + 1;
    last_137 <= value_137;
  end

  // u_regs.ctrl_enable, 1 bits
  wire  [0:0] value_138 = {
      dbf_tb.dut.u_regs.ctrl_enable};
  logic [0:0] last_138;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_138 !== last_138) changes[138] <= changes[138] + 1;
    last_138 <= value_138;
  end

  // u_regs.inject_beam[], 6 bits
  wire  [5:0] value_139 = {
      dbf_tb.dut.u_regs.inject_beam[0],
      dbf_tb.dut.u_regs.inject_beam[1],
      dbf_tb.dut.u_regs.inject_beam[2],
      dbf_tb.dut.u_regs.inject_beam[3],
      dbf_tb.dut.u_regs.inject_beam[4],
      dbf_tb.dut.u_regs.inject_beam[5]};
  logic [5:0] last_139;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_139 !== last_139) changes[139] <= changes[139] + 1;
    last_139 <= value_139;
  end

  // u_regs.inject_bit_a[], 6 bits
  wire  [5:0] value_140 = {
      dbf_tb.dut.u_regs.inject_bit_a[0],
      dbf_tb.dut.u_regs.inject_bit_a[1],
      dbf_tb.dut.u_regs.inject_bit_a[2],
      dbf_tb.dut.u_regs.inject_bit_a[3],
      dbf_tb.dut.u_regs.inject_bit_a[4],
      dbf_tb.dut.u_regs.inject_bit_a[5]};
  logic [5:0] last_140;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_140 !== last_140) changes[140] <= changes[140] + 1;
    last_140 <= value_140;
  end

  // u_regs.inject_bit_b[], 6 bits
  wire  [5:0] value_141 = {
      dbf_tb.dut.u_regs.inject_bit_b[0],
      dbf_tb.dut.u_regs.inject_bit_b[1],
      dbf_tb.dut.u_regs.inject_bit_b[2],
      dbf_tb.dut.u_regs.inject_bit_b[3],
      dbf_tb.dut.u_regs.inject_bit_b[4],
      dbf_tb.dut.u_regs.inject_bit_b[5]};
  logic [5:0] last_141;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_141 !== last_141) changes[141] <= changes[141] + 1;
    last_141 <= value_141;
  end

  // u_regs.inject_both, 1 bits
  wire  [0:0] value_142 = {
      dbf_tb.dut.u_regs.inject_both};
  logic [0:0] last_142;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_142 !== last_142) changes[142] <= changes[142] + 1;
    last_142 <= value_142;
  end

  // u_regs.inject_gate[], 7 bits
  wire  [6:0] value_143 = {
      dbf_tb.dut.u_regs.inject_gate[0],
      dbf_tb.dut.u_regs.inject_gate[1],
      dbf_tb.dut.u_regs.inject_gate[2],
      dbf_tb.dut.u_regs.inject_gate[3],
      dbf_tb.dut.u_regs.inject_gate[4],
      dbf_tb.dut.u_regs.inject_gate[5],
      dbf_tb.dut.u_regs.inject_gate[6]};
  logic [6:0] last_143;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_143 !== last_143) changes[143] <= changes[143] + 1;
    last_143 <= value_143;
  end

  // u_regs.offset[], 24 bits
  wire  [23:0] value_144 = {
      dbf_tb.dut.u_regs.offset[0],
      dbf_tb.dut.u_regs.offset[10],
      dbf_tb.dut.u_regs.offset[11],
      dbf_tb.dut.u_regs.offset[12],
      dbf_tb.dut.u_regs.offset[13],
      dbf_tb.dut.u_regs.offset[14],
      dbf_tb.dut.u_regs.offset[15],
      dbf_tb.dut.u_regs.offset[16],
      dbf_tb.dut.u_regs.offset[17],
      dbf_tb.dut.u_regs.offset[18],
      dbf_tb.dut.u_regs.offset[19],
      dbf_tb.dut.u_regs.offset[1],
      dbf_tb.dut.u_regs.offset[20],
      dbf_tb.dut.u_regs.offset[21],
      dbf_tb.dut.u_regs.offset[22],
      dbf_tb.dut.u_regs.offset[23],
      dbf_tb.dut.u_regs.offset[2],
      dbf_tb.dut.u_regs.offset[3],
      dbf_tb.dut.u_regs.offset[4],
      dbf_tb.dut.u_regs.offset[5],
      dbf_tb.dut.u_regs.offset[6],
      dbf_tb.dut.u_regs.offset[7],
      dbf_tb.dut.u_regs.offset[8],
      dbf_tb.dut.u_regs.offset[9]};
  logic [23:0] last_144;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_144 !== last_144) changes[144] <= changes[144] + 1;
    last_144 <= value_144;
  end

  // u_regs.pending_clear_beam_stall, 1 bits
  wire  [0:0] value_145 = {
      dbf_tb.dut.u_regs.pending_clear_beam_stall};
  logic [0:0] last_145;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_145 !== last_145) changes[145] <= changes[145] + 1;
    last_145 <= value_145;
  end

  // u_regs.pending_clear_counts, 1 bits
  wire  [0:0] value_146 = {
      dbf_tb.dut.u_regs.pending_clear_counts};
  logic [0:0] last_146;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_146 !== last_146) changes[146] <= changes[146] + 1;
    last_146 <= value_146;
  end

  // u_regs.pending_clear_ecc_fatal, 1 bits
  wire  [0:0] value_147 = {
      dbf_tb.dut.u_regs.pending_clear_ecc_fatal};
  logic [0:0] last_147;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_147 !== last_147) changes[147] <= changes[147] + 1;
    last_147 <= value_147;
  end

  // u_regs.pending_clear_frame_error, 1 bits
  wire  [0:0] value_148 = {
      dbf_tb.dut.u_regs.pending_clear_frame_error};
  logic [0:0] last_148;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_148 !== last_148) changes[148] <= changes[148] + 1;
    last_148 <= value_148;
  end

  // u_regs.pending_command, 1 bits
  wire  [0:0] value_149 = {
      dbf_tb.dut.u_regs.pending_command};
  logic [0:0] last_149;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_149 !== last_149) changes[149] <= changes[149] + 1;
    last_149 <= value_149;
  end

  // u_regs.pending_inject_arm, 1 bits
  wire  [0:0] value_150 = {
      dbf_tb.dut.u_regs.pending_inject_arm};
  logic [0:0] last_150;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_150 !== last_150) changes[150] <= changes[150] + 1;
    last_150 <= value_150;
  end

  // u_regs.pending_restart, 1 bits
  wire  [0:0] value_151 = {
      dbf_tb.dut.u_regs.pending_restart};
  logic [0:0] last_151;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_151 !== last_151) changes[151] <= changes[151] + 1;
    last_151 <= value_151;
  end

  // u_regs.read_data[], 32 bits
  wire  [31:0] value_152 = {
      dbf_tb.dut.u_regs.read_data[0],
      dbf_tb.dut.u_regs.read_data[10],
      dbf_tb.dut.u_regs.read_data[11],
      dbf_tb.dut.u_regs.read_data[12],
      dbf_tb.dut.u_regs.read_data[13],
      dbf_tb.dut.u_regs.read_data[14],
      dbf_tb.dut.u_regs.read_data[15],
      dbf_tb.dut.u_regs.read_data[16],
      dbf_tb.dut.u_regs.read_data[17],
      dbf_tb.dut.u_regs.read_data[18],
      dbf_tb.dut.u_regs.read_data[19],
      dbf_tb.dut.u_regs.read_data[1],
      dbf_tb.dut.u_regs.read_data[20],
      dbf_tb.dut.u_regs.read_data[21],
      dbf_tb.dut.u_regs.read_data[22],
      dbf_tb.dut.u_regs.read_data[23],
      dbf_tb.dut.u_regs.read_data[24],
      dbf_tb.dut.u_regs.read_data[25],
      dbf_tb.dut.u_regs.read_data[26],
      dbf_tb.dut.u_regs.read_data[27],
      dbf_tb.dut.u_regs.read_data[28],
      dbf_tb.dut.u_regs.read_data[29],
      dbf_tb.dut.u_regs.read_data[2],
      dbf_tb.dut.u_regs.read_data[30],
      dbf_tb.dut.u_regs.read_data[31],
      dbf_tb.dut.u_regs.read_data[3],
      dbf_tb.dut.u_regs.read_data[4],
      dbf_tb.dut.u_regs.read_data[5],
      dbf_tb.dut.u_regs.read_data[6],
      dbf_tb.dut.u_regs.read_data[7],
      dbf_tb.dut.u_regs.read_data[8],
      dbf_tb.dut.u_regs.read_data[9]};
  logic [31:0] last_152;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_152 !== last_152) changes[152] <= changes[152] + 1;
    last_152 <= value_152;
  end

  // u_regs.read_error, 1 bits
  wire  [0:0] value_153 = {
      dbf_tb.dut.u_regs.read_error};
  logic [0:0] last_153;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_153 !== last_153) changes[153] <= changes[153] + 1;
    last_153 <= value_153;
  end

  // u_regs.reload_request, 1 bits
  wire  [0:0] value_154 = {
      dbf_tb.dut.u_regs.reload_request};
  logic [0:0] last_154;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_154 !== last_154) changes[154] <= changes[154] + 1;
    last_154 <= value_154;
  end

  // u_regs.slope[], 24 bits
  wire  [23:0] value_155 = {
      dbf_tb.dut.u_regs.slope[0],
      dbf_tb.dut.u_regs.slope[10],
      dbf_tb.dut.u_regs.slope[11],
      dbf_tb.dut.u_regs.slope[12],
      dbf_tb.dut.u_regs.slope[13],
      dbf_tb.dut.u_regs.slope[14],
      dbf_tb.dut.u_regs.slope[15],
      dbf_tb.dut.u_regs.slope[16],
      dbf_tb.dut.u_regs.slope[17],
      dbf_tb.dut.u_regs.slope[18],
      dbf_tb.dut.u_regs.slope[19],
      dbf_tb.dut.u_regs.slope[1],
      dbf_tb.dut.u_regs.slope[20],
      dbf_tb.dut.u_regs.slope[21],
      dbf_tb.dut.u_regs.slope[22],
      dbf_tb.dut.u_regs.slope[23],
      dbf_tb.dut.u_regs.slope[2],
      dbf_tb.dut.u_regs.slope[3],
      dbf_tb.dut.u_regs.slope[4],
      dbf_tb.dut.u_regs.slope[5],
      dbf_tb.dut.u_regs.slope[6],
      dbf_tb.dut.u_regs.slope[7],
      dbf_tb.dut.u_regs.slope[8],
      dbf_tb.dut.u_regs.slope[9]};
  logic [23:0] last_155;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_155 !== last_155) changes[155] <= changes[155] + 1;
    last_155 <= value_155;
  end

  // u_regs.status_copy[], 53 bits
  wire  [52:0] value_156 = {
      dbf_tb.dut.u_regs.status_copy[0],
      dbf_tb.dut.u_regs.status_copy[10],
      dbf_tb.dut.u_regs.status_copy[11],
      dbf_tb.dut.u_regs.status_copy[12],
      dbf_tb.dut.u_regs.status_copy[13],
      dbf_tb.dut.u_regs.status_copy[14],
      dbf_tb.dut.u_regs.status_copy[15],
      dbf_tb.dut.u_regs.status_copy[16],
      dbf_tb.dut.u_regs.status_copy[17],
      dbf_tb.dut.u_regs.status_copy[18],
      dbf_tb.dut.u_regs.status_copy[19],
      dbf_tb.dut.u_regs.status_copy[1],
      dbf_tb.dut.u_regs.status_copy[20],
      dbf_tb.dut.u_regs.status_copy[21],
      dbf_tb.dut.u_regs.status_copy[22],
      dbf_tb.dut.u_regs.status_copy[23],
      dbf_tb.dut.u_regs.status_copy[24],
      dbf_tb.dut.u_regs.status_copy[25],
      dbf_tb.dut.u_regs.status_copy[26],
      dbf_tb.dut.u_regs.status_copy[27],
      dbf_tb.dut.u_regs.status_copy[28],
      dbf_tb.dut.u_regs.status_copy[29],
      dbf_tb.dut.u_regs.status_copy[2],
      dbf_tb.dut.u_regs.status_copy[30],
      dbf_tb.dut.u_regs.status_copy[31],
      dbf_tb.dut.u_regs.status_copy[32],
      dbf_tb.dut.u_regs.status_copy[33],
      dbf_tb.dut.u_regs.status_copy[34],
      dbf_tb.dut.u_regs.status_copy[35],
      dbf_tb.dut.u_regs.status_copy[36],
      dbf_tb.dut.u_regs.status_copy[37],
      dbf_tb.dut.u_regs.status_copy[38],
      dbf_tb.dut.u_regs.status_copy[39],
      dbf_tb.dut.u_regs.status_copy[3],
      dbf_tb.dut.u_regs.status_copy[40],
      dbf_tb.dut.u_regs.status_copy[41],
      dbf_tb.dut.u_regs.status_copy[42],
      dbf_tb.dut.u_regs.status_copy[43],
      dbf_tb.dut.u_regs.status_copy[44],
      dbf_tb.dut.u_regs.status_copy[45],
      dbf_tb.dut.u_regs.status_copy[46],
      dbf_tb.dut.u_regs.status_copy[47],
      dbf_tb.dut.u_regs.status_copy[48],
      dbf_tb.dut.u_regs.status_copy[49],
      dbf_tb.dut.u_regs.status_copy[4],
      dbf_tb.dut.u_regs.status_copy[50],
      dbf_tb.dut.u_regs.status_copy[51],
      dbf_tb.dut.u_regs.status_copy[52],
      dbf_tb.dut.u_regs.status_copy[5],
      dbf_tb.dut.u_regs.status_copy[6],
      dbf_tb.dut.u_regs.status_copy[7],
      dbf_tb.dut.u_regs.status_copy[8],
      dbf_tb.dut.u_regs.status_copy[9]};
  logic [52:0] last_156;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_156 !== last_156) changes[156] <= changes[156] + 1;
    last_156 <= value_156;
  end

  // u_regs.status_hold[], 53 bits
  wire  [52:0] value_157 = {
      dbf_tb.dut.u_regs.status_hold[0],
      dbf_tb.dut.u_regs.status_hold[10],
      dbf_tb.dut.u_regs.status_hold[11],
      dbf_tb.dut.u_regs.status_hold[12],
      dbf_tb.dut.u_regs.status_hold[13],
      dbf_tb.dut.u_regs.status_hold[14],
      dbf_tb.dut.u_regs.status_hold[15],
      dbf_tb.dut.u_regs.status_hold[16],
      dbf_tb.dut.u_regs.status_hold[17],
      dbf_tb.dut.u_regs.status_hold[18],
      dbf_tb.dut.u_regs.status_hold[19],
      dbf_tb.dut.u_regs.status_hold[1],
      dbf_tb.dut.u_regs.status_hold[20],
      dbf_tb.dut.u_regs.status_hold[21],
      dbf_tb.dut.u_regs.status_hold[22],
      dbf_tb.dut.u_regs.status_hold[23],
      dbf_tb.dut.u_regs.status_hold[24],
      dbf_tb.dut.u_regs.status_hold[25],
      dbf_tb.dut.u_regs.status_hold[26],
      dbf_tb.dut.u_regs.status_hold[27],
      dbf_tb.dut.u_regs.status_hold[28],
      dbf_tb.dut.u_regs.status_hold[29],
      dbf_tb.dut.u_regs.status_hold[2],
      dbf_tb.dut.u_regs.status_hold[30],
      dbf_tb.dut.u_regs.status_hold[31],
      dbf_tb.dut.u_regs.status_hold[32],
      dbf_tb.dut.u_regs.status_hold[33],
      dbf_tb.dut.u_regs.status_hold[34],
      dbf_tb.dut.u_regs.status_hold[35],
      dbf_tb.dut.u_regs.status_hold[36],
      dbf_tb.dut.u_regs.status_hold[37],
      dbf_tb.dut.u_regs.status_hold[38],
      dbf_tb.dut.u_regs.status_hold[39],
      dbf_tb.dut.u_regs.status_hold[3],
      dbf_tb.dut.u_regs.status_hold[40],
      dbf_tb.dut.u_regs.status_hold[41],
      dbf_tb.dut.u_regs.status_hold[42],
      dbf_tb.dut.u_regs.status_hold[43],
      dbf_tb.dut.u_regs.status_hold[44],
      dbf_tb.dut.u_regs.status_hold[45],
      dbf_tb.dut.u_regs.status_hold[46],
      dbf_tb.dut.u_regs.status_hold[47],
      dbf_tb.dut.u_regs.status_hold[48],
      dbf_tb.dut.u_regs.status_hold[49],
      dbf_tb.dut.u_regs.status_hold[4],
      dbf_tb.dut.u_regs.status_hold[50],
      dbf_tb.dut.u_regs.status_hold[51],
      dbf_tb.dut.u_regs.status_hold[52],
      dbf_tb.dut.u_regs.status_hold[5],
      dbf_tb.dut.u_regs.status_hold[6],
      dbf_tb.dut.u_regs.status_hold[7],
      dbf_tb.dut.u_regs.status_hold[8],
      dbf_tb.dut.u_regs.status_hold[9]};
  logic [52:0] last_157;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_157 !== last_157) changes[157] <= changes[157] + 1;
    last_157 <= value_157;
  end

  // u_regs.status_launch, 1 bits
  wire  [0:0] value_158 = {
      dbf_tb.dut.u_regs.status_launch};
  logic [0:0] last_158;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_158 !== last_158) changes[158] <= changes[158] + 1;
    last_158 <= value_158;
  end

  // u_regs.status_load, 1 bits
  wire  [0:0] value_159 = {
      dbf_tb.dut.u_regs.status_load};
  logic [0:0] last_159;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_159 !== last_159) changes[159] <= changes[159] + 1;
    last_159 <= value_159;
  end

  // u_regs.status_request, 1 bits
  wire  [0:0] value_160 = {
      dbf_tb.dut.u_regs.status_request};
  logic [0:0] last_160;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_160 !== last_160) changes[160] <= changes[160] + 1;
    last_160 <= value_160;
  end

  // u_regs.status_seen, 1 bits
  wire  [0:0] value_161 = {
      dbf_tb.dut.u_regs.status_seen};
  logic [0:0] last_161;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_161 !== last_161) changes[161] <= changes[161] + 1;
    last_161 <= value_161;
  end

  // u_regs.u_config_ack_sync.stage1, 1 bits
  wire  [0:0] value_162 = {
      dbf_tb.dut.u_regs.u_config_ack_sync.stage1};
  logic [0:0] last_162;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_162 !== last_162) changes[162] <= changes[162] + 1;
    last_162 <= value_162;
  end

  // u_regs.u_config_ack_sync.stage2, 1 bits
  wire  [0:0] value_163 = {
      dbf_tb.dut.u_regs.u_config_ack_sync.stage2};
  logic [0:0] last_163;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_163 !== last_163) changes[163] <= changes[163] + 1;
    last_163 <= value_163;
  end

  // u_regs.u_config_request_sync.stage1, 1 bits
  wire  [0:0] value_164 = {
      dbf_tb.dut.u_regs.u_config_request_sync.stage1};
  logic [0:0] last_164;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_164 !== last_164) changes[164] <= changes[164] + 1;
    last_164 <= value_164;
  end

  // u_regs.u_config_request_sync.stage2, 1 bits
  wire  [0:0] value_165 = {
      dbf_tb.dut.u_regs.u_config_request_sync.stage2};
  logic [0:0] last_165;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_165 !== last_165) changes[165] <= changes[165] + 1;
    last_165 <= value_165;
  end

  // u_regs.u_reload_sync.stage1, 1 bits
  wire  [0:0] value_166 = {
      dbf_tb.dut.u_regs.u_reload_sync.stage1};
  logic [0:0] last_166;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_166 !== last_166) changes[166] <= changes[166] + 1;
    last_166 <= value_166;
  end

  // u_regs.u_reload_sync.stage2, 1 bits
  wire  [0:0] value_167 = {
      dbf_tb.dut.u_regs.u_reload_sync.stage2};
  logic [0:0] last_167;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_167 !== last_167) changes[167] <= changes[167] + 1;
    last_167 <= value_167;
  end

  // u_regs.u_status_ack_sync.stage1, 1 bits
  wire  [0:0] value_168 = {
      dbf_tb.dut.u_regs.u_status_ack_sync.stage1};
  logic [0:0] last_168;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_168 !== last_168) changes[168] <= changes[168] + 1;
    last_168 <= value_168;
  end

  // u_regs.u_status_ack_sync.stage2, 1 bits
  wire  [0:0] value_169 = {
      dbf_tb.dut.u_regs.u_status_ack_sync.stage2};
  logic [0:0] last_169;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_169 !== last_169) changes[169] <= changes[169] + 1;
    last_169 <= value_169;
  end

  // u_regs.u_status_request_sync.stage1, 1 bits
  wire  [0:0] value_170 = {
      dbf_tb.dut.u_regs.u_status_request_sync.stage1};
  logic [0:0] last_170;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_170 !== last_170) changes[170] <= changes[170] + 1;
    last_170 <= value_170;
  end

  // u_regs.u_status_request_sync.stage2, 1 bits
  wire  [0:0] value_171 = {
      dbf_tb.dut.u_regs.u_status_request_sync.stage2};
  logic [0:0] last_171;

  always @(negedge dbf_tb.apb_clk) begin
    if (window && apb_armed && value_171 !== last_171) changes[171] <= changes[171] + 1;
    last_171 <= value_171;
  end

  // u_sample_in.sample_ready, 1 bits
  wire  [0:0] value_172 = {
      dbf_tb.dut.u_sample_in.sample_ready};
  logic [0:0] last_172;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_172 !== last_172) changes[172] <= changes[172] + 1;
    last_172 <= value_172;
  end

  // u_seq.clear_count[], 10 bits
  wire  [9:0] value_173 = {
      dbf_tb.dut.u_seq.clear_count[0],
      dbf_tb.dut.u_seq.clear_count[1],
      dbf_tb.dut.u_seq.clear_count[2],
      dbf_tb.dut.u_seq.clear_count[3],
      dbf_tb.dut.u_seq.clear_count[4],
      dbf_tb.dut.u_seq.clear_count[5],
      dbf_tb.dut.u_seq.clear_count[6],
      dbf_tb.dut.u_seq.clear_count[7],
      dbf_tb.dut.u_seq.clear_count[8],
      dbf_tb.dut.u_seq.clear_count[9]};
  logic [9:0] last_173;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_173 !== last_173) changes[173] <= changes[173] + 1;
    last_173 <= value_173;
  end

  // u_seq.clear_tail, 1 bits
  wire  [0:0] value_174 = {
      dbf_tb.dut.u_seq.clear_tail};
  logic [0:0] last_174;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_174 !== last_174) changes[174] <= changes[174] + 1;
    last_174 <= value_174;
  end

  // u_seq.config_enable, 1 bits
  wire  [0:0] value_175 = {
      dbf_tb.dut.u_seq.config_enable};
  logic [0:0] last_175;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_175 !== last_175) changes[175] <= changes[175] + 1;
    last_175 <= value_175;
  end

  // u_seq.config_loaded, 1 bits
  wire  [0:0] value_176 = {
      dbf_tb.dut.u_seq.config_loaded};
  logic [0:0] last_176;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_176 !== last_176) changes[176] <= changes[176] + 1;
    last_176 <= value_176;
  end

  // u_seq.config_offset[], 24 bits
  wire  [23:0] value_177 = {
      dbf_tb.dut.u_seq.config_offset[0],
      dbf_tb.dut.u_seq.config_offset[10],
      dbf_tb.dut.u_seq.config_offset[11],
      dbf_tb.dut.u_seq.config_offset[12],
      dbf_tb.dut.u_seq.config_offset[13],
      dbf_tb.dut.u_seq.config_offset[14],
      dbf_tb.dut.u_seq.config_offset[15],
      dbf_tb.dut.u_seq.config_offset[16],
      dbf_tb.dut.u_seq.config_offset[17],
      dbf_tb.dut.u_seq.config_offset[18],
      dbf_tb.dut.u_seq.config_offset[19],
      dbf_tb.dut.u_seq.config_offset[1],
      dbf_tb.dut.u_seq.config_offset[20],
      dbf_tb.dut.u_seq.config_offset[21],
      dbf_tb.dut.u_seq.config_offset[22],
      dbf_tb.dut.u_seq.config_offset[23],
      dbf_tb.dut.u_seq.config_offset[2],
      dbf_tb.dut.u_seq.config_offset[3],
      dbf_tb.dut.u_seq.config_offset[4],
      dbf_tb.dut.u_seq.config_offset[5],
      dbf_tb.dut.u_seq.config_offset[6],
      dbf_tb.dut.u_seq.config_offset[7],
      dbf_tb.dut.u_seq.config_offset[8],
      dbf_tb.dut.u_seq.config_offset[9]};
  logic [23:0] last_177;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_177 !== last_177) changes[177] <= changes[177] + 1;
    last_177 <= value_177;
  end

  // u_seq.config_slope[], 24 bits
  wire  [23:0] value_178 = {
      dbf_tb.dut.u_seq.config_slope[0],
      dbf_tb.dut.u_seq.config_slope[10],
      dbf_tb.dut.u_seq.config_slope[11],
      dbf_tb.dut.u_seq.config_slope[12],
      dbf_tb.dut.u_seq.config_slope[13],
      dbf_tb.dut.u_seq.config_slope[14],
      dbf_tb.dut.u_seq.config_slope[15],
      dbf_tb.dut.u_seq.config_slope[16],
      dbf_tb.dut.u_seq.config_slope[17],
      dbf_tb.dut.u_seq.config_slope[18],
      dbf_tb.dut.u_seq.config_slope[19],
      dbf_tb.dut.u_seq.config_slope[1],
      dbf_tb.dut.u_seq.config_slope[20],
      dbf_tb.dut.u_seq.config_slope[21],
      dbf_tb.dut.u_seq.config_slope[22],
      dbf_tb.dut.u_seq.config_slope[23],
      dbf_tb.dut.u_seq.config_slope[2],
      dbf_tb.dut.u_seq.config_slope[3],
      dbf_tb.dut.u_seq.config_slope[4],
      dbf_tb.dut.u_seq.config_slope[5],
      dbf_tb.dut.u_seq.config_slope[6],
      dbf_tb.dut.u_seq.config_slope[7],
      dbf_tb.dut.u_seq.config_slope[8],
      dbf_tb.dut.u_seq.config_slope[9]};
  logic [23:0] last_178;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_178 !== last_178) changes[178] <= changes[178] + 1;
    last_178 <= value_178;
  end

  // u_seq.disable_pending, 1 bits
  wire  [0:0] value_179 = {
      dbf_tb.dut.u_seq.disable_pending};
  logic [0:0] last_179;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_179 !== last_179) changes[179] <= changes[179] + 1;
    last_179 <= value_179;
  end

  // u_seq.ecc_double[], 16 bits
  wire  [15:0] value_180 = {
      dbf_tb.dut.u_seq.ecc_double[0],
      dbf_tb.dut.u_seq.ecc_double[10],
      dbf_tb.dut.u_seq.ecc_double[11],
      dbf_tb.dut.u_seq.ecc_double[12],
      dbf_tb.dut.u_seq.ecc_double[13],
      dbf_tb.dut.u_seq.ecc_double[14],
      dbf_tb.dut.u_seq.ecc_double[15],
      dbf_tb.dut.u_seq.ecc_double[1],
      dbf_tb.dut.u_seq.ecc_double[2],
      dbf_tb.dut.u_seq.ecc_double[3],
      dbf_tb.dut.u_seq.ecc_double[4],
      dbf_tb.dut.u_seq.ecc_double[5],
      dbf_tb.dut.u_seq.ecc_double[6],
      dbf_tb.dut.u_seq.ecc_double[7],
      dbf_tb.dut.u_seq.ecc_double[8],
      dbf_tb.dut.u_seq.ecc_double[9]};
  logic [15:0] last_180;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_180 !== last_180) changes[180] <= changes[180] + 1;
    last_180 <= value_180;
  end

  // u_seq.ecc_fatal, 1 bits
  wire  [0:0] value_181 = {
      dbf_tb.dut.u_seq.ecc_fatal};
  logic [0:0] last_181;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_181 !== last_181) changes[181] <= changes[181] + 1;
    last_181 <= value_181;
  end

  // u_seq.ecc_last[], 14 bits
  wire  [13:0] value_182 = {
      dbf_tb.dut.u_seq.ecc_last[0],
      dbf_tb.dut.u_seq.ecc_last[10],
      dbf_tb.dut.u_seq.ecc_last[11],
      dbf_tb.dut.u_seq.ecc_last[12],
      dbf_tb.dut.u_seq.ecc_last[13],
      dbf_tb.dut.u_seq.ecc_last[1],
      dbf_tb.dut.u_seq.ecc_last[2],
      dbf_tb.dut.u_seq.ecc_last[3],
      dbf_tb.dut.u_seq.ecc_last[4],
      dbf_tb.dut.u_seq.ecc_last[5],
      dbf_tb.dut.u_seq.ecc_last[6],
      dbf_tb.dut.u_seq.ecc_last[7],
      dbf_tb.dut.u_seq.ecc_last[8],
      dbf_tb.dut.u_seq.ecc_last[9]};
  logic [13:0] last_182;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_182 !== last_182) changes[182] <= changes[182] + 1;
    last_182 <= value_182;
  end

  // u_seq.ecc_single[], 16 bits
  wire  [15:0] value_183 = {
      dbf_tb.dut.u_seq.ecc_single[0],
      dbf_tb.dut.u_seq.ecc_single[10],
      dbf_tb.dut.u_seq.ecc_single[11],
      dbf_tb.dut.u_seq.ecc_single[12],
      dbf_tb.dut.u_seq.ecc_single[13],
      dbf_tb.dut.u_seq.ecc_single[14],
      dbf_tb.dut.u_seq.ecc_single[15],
      dbf_tb.dut.u_seq.ecc_single[1],
      dbf_tb.dut.u_seq.ecc_single[2],
      dbf_tb.dut.u_seq.ecc_single[3],
      dbf_tb.dut.u_seq.ecc_single[4],
      dbf_tb.dut.u_seq.ecc_single[5],
      dbf_tb.dut.u_seq.ecc_single[6],
      dbf_tb.dut.u_seq.ecc_single[7],
      dbf_tb.dut.u_seq.ecc_single[8],
      dbf_tb.dut.u_seq.ecc_single[9]};
  logic [15:0] last_183;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_183 !== last_183) changes[183] <= changes[183] + 1;
    last_183 <= value_183;
  end

  // u_seq.fatal_pending, 1 bits
  wire  [0:0] value_184 = {
      dbf_tb.dut.u_seq.fatal_pending};
  logic [0:0] last_184;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_184 !== last_184) changes[184] <= changes[184] + 1;
    last_184 <= value_184;
  end

  // u_seq.frame_error, 1 bits
  wire  [0:0] value_185 = {
      dbf_tb.dut.u_seq.frame_error};
  logic [0:0] last_185;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_185 !== last_185) changes[185] <= changes[185] + 1;
    last_185 <= value_185;
  end

  // u_seq.framed, 1 bits
  wire  [0:0] value_186 = {
      dbf_tb.dut.u_seq.framed};
  logic [0:0] last_186;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_186 !== last_186) changes[186] <= changes[186] + 1;
    last_186 <= value_186;
  end

  // u_seq.freeze, 1 bits
  wire  [0:0] value_187 = {
      dbf_tb.dut.u_seq.freeze};
  logic [0:0] last_187;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_187 !== last_187) changes[187] <= changes[187] + 1;
    last_187 <= value_187;
  end

  // u_seq.gate_count[], 7 bits
  wire  [6:0] value_188 = {
      dbf_tb.dut.u_seq.gate_count[0],
      dbf_tb.dut.u_seq.gate_count[1],
      dbf_tb.dut.u_seq.gate_count[2],
      dbf_tb.dut.u_seq.gate_count[3],
      dbf_tb.dut.u_seq.gate_count[4],
      dbf_tb.dut.u_seq.gate_count[5],
      dbf_tb.dut.u_seq.gate_count[6]};
  logic [6:0] last_188;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_188 !== last_188) changes[188] <= changes[188] + 1;
    last_188 <= value_188;
  end

  // u_seq.inject_armed, 1 bits
  wire  [0:0] value_189 = {
      dbf_tb.dut.u_seq.inject_armed};
  logic [0:0] last_189;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_189 !== last_189) changes[189] <= changes[189] + 1;
    last_189 <= value_189;
  end

  // u_seq.inject_beam[], 6 bits
  wire  [5:0] value_190 = {
      dbf_tb.dut.u_seq.inject_beam[0],
      dbf_tb.dut.u_seq.inject_beam[1],
      dbf_tb.dut.u_seq.inject_beam[2],
      dbf_tb.dut.u_seq.inject_beam[3],
      dbf_tb.dut.u_seq.inject_beam[4],
      dbf_tb.dut.u_seq.inject_beam[5]};
  logic [5:0] last_190;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_190 !== last_190) changes[190] <= changes[190] + 1;
    last_190 <= value_190;
  end

  // u_seq.inject_bit_a[], 6 bits
  wire  [5:0] value_191 = {
      dbf_tb.dut.u_seq.inject_bit_a[0],
      dbf_tb.dut.u_seq.inject_bit_a[1],
      dbf_tb.dut.u_seq.inject_bit_a[2],
      dbf_tb.dut.u_seq.inject_bit_a[3],
      dbf_tb.dut.u_seq.inject_bit_a[4],
      dbf_tb.dut.u_seq.inject_bit_a[5]};
  logic [5:0] last_191;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_191 !== last_191) changes[191] <= changes[191] + 1;
    last_191 <= value_191;
  end

  // u_seq.inject_bit_b[], 6 bits
  wire  [5:0] value_192 = {
      dbf_tb.dut.u_seq.inject_bit_b[0],
      dbf_tb.dut.u_seq.inject_bit_b[1],
      dbf_tb.dut.u_seq.inject_bit_b[2],
      dbf_tb.dut.u_seq.inject_bit_b[3],
      dbf_tb.dut.u_seq.inject_bit_b[4],
      dbf_tb.dut.u_seq.inject_bit_b[5]};
  logic [5:0] last_192;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_192 !== last_192) changes[192] <= changes[192] + 1;
    last_192 <= value_192;
  end

  // u_seq.inject_both, 1 bits
  wire  [0:0] value_193 = {
      dbf_tb.dut.u_seq.inject_both};
  logic [0:0] last_193;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_193 !== last_193) changes[193] <= changes[193] + 1;
    last_193 <= value_193;
  end

  // u_seq.inject_gate[], 7 bits
  wire  [6:0] value_194 = {
      dbf_tb.dut.u_seq.inject_gate[0],
      dbf_tb.dut.u_seq.inject_gate[1],
      dbf_tb.dut.u_seq.inject_gate[2],
      dbf_tb.dut.u_seq.inject_gate[3],
      dbf_tb.dut.u_seq.inject_gate[4],
      dbf_tb.dut.u_seq.inject_gate[5],
      dbf_tb.dut.u_seq.inject_gate[6]};
  logic [6:0] last_194;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_194 !== last_194) changes[194] <= changes[194] + 1;
    last_194 <= value_194;
  end

  // u_seq.issue_gate[], 7 bits
  wire  [6:0] value_195 = {
      dbf_tb.dut.u_seq.issue_gate[0],
      dbf_tb.dut.u_seq.issue_gate[1],
      dbf_tb.dut.u_seq.issue_gate[2],
      dbf_tb.dut.u_seq.issue_gate[3],
      dbf_tb.dut.u_seq.issue_gate[4],
      dbf_tb.dut.u_seq.issue_gate[5],
      dbf_tb.dut.u_seq.issue_gate[6]};
  logic [6:0] last_195;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_195 !== last_195) changes[195] <= changes[195] + 1;
    last_195 <= value_195;
  end

  // u_seq.pulse_count[], 7 bits
  wire  [6:0] value_196 = {
      dbf_tb.dut.u_seq.pulse_count[0],
      dbf_tb.dut.u_seq.pulse_count[1],
      dbf_tb.dut.u_seq.pulse_count[2],
      dbf_tb.dut.u_seq.pulse_count[3],
      dbf_tb.dut.u_seq.pulse_count[4],
      dbf_tb.dut.u_seq.pulse_count[5],
      dbf_tb.dut.u_seq.pulse_count[6]};
  logic [6:0] last_196;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_196 !== last_196) changes[196] <= changes[196] + 1;
    last_196 <= value_196;
  end

  // u_seq.restart_enable, 1 bits
  wire  [0:0] value_197 = {
      dbf_tb.dut.u_seq.restart_enable};
  logic [0:0] last_197;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_197 !== last_197) changes[197] <= changes[197] + 1;
    last_197 <= value_197;
  end

  // u_seq.restart_offset[], 24 bits
  wire  [23:0] value_198 = {
      dbf_tb.dut.u_seq.restart_offset[0],
      dbf_tb.dut.u_seq.restart_offset[10],
      dbf_tb.dut.u_seq.restart_offset[11],
      dbf_tb.dut.u_seq.restart_offset[12],
      dbf_tb.dut.u_seq.restart_offset[13],
      dbf_tb.dut.u_seq.restart_offset[14],
      dbf_tb.dut.u_seq.restart_offset[15],
      dbf_tb.dut.u_seq.restart_offset[16],
      dbf_tb.dut.u_seq.restart_offset[17],
      dbf_tb.dut.u_seq.restart_offset[18],
      dbf_tb.dut.u_seq.restart_offset[19],
      dbf_tb.dut.u_seq.restart_offset[1],
      dbf_tb.dut.u_seq.restart_offset[20],
      dbf_tb.dut.u_seq.restart_offset[21],
      dbf_tb.dut.u_seq.restart_offset[22],
      dbf_tb.dut.u_seq.restart_offset[23],
      dbf_tb.dut.u_seq.restart_offset[2],
      dbf_tb.dut.u_seq.restart_offset[3],
      dbf_tb.dut.u_seq.restart_offset[4],
      dbf_tb.dut.u_seq.restart_offset[5],
      dbf_tb.dut.u_seq.restart_offset[6],
      dbf_tb.dut.u_seq.restart_offset[7],
      dbf_tb.dut.u_seq.restart_offset[8],
      dbf_tb.dut.u_seq.restart_offset[9]};
  logic [23:0] last_198;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_198 !== last_198) changes[198] <= changes[198] + 1;
    last_198 <= value_198;
  end

  // u_seq.restart_slope[], 24 bits
  wire  [23:0] value_199 = {
      dbf_tb.dut.u_seq.restart_slope[0],
      dbf_tb.dut.u_seq.restart_slope[10],
      dbf_tb.dut.u_seq.restart_slope[11],
      dbf_tb.dut.u_seq.restart_slope[12],
      dbf_tb.dut.u_seq.restart_slope[13],
      dbf_tb.dut.u_seq.restart_slope[14],
      dbf_tb.dut.u_seq.restart_slope[15],
      dbf_tb.dut.u_seq.restart_slope[16],
      dbf_tb.dut.u_seq.restart_slope[17],
      dbf_tb.dut.u_seq.restart_slope[18],
      dbf_tb.dut.u_seq.restart_slope[19],
      dbf_tb.dut.u_seq.restart_slope[1],
      dbf_tb.dut.u_seq.restart_slope[20],
      dbf_tb.dut.u_seq.restart_slope[21],
      dbf_tb.dut.u_seq.restart_slope[22],
      dbf_tb.dut.u_seq.restart_slope[23],
      dbf_tb.dut.u_seq.restart_slope[2],
      dbf_tb.dut.u_seq.restart_slope[3],
      dbf_tb.dut.u_seq.restart_slope[4],
      dbf_tb.dut.u_seq.restart_slope[5],
      dbf_tb.dut.u_seq.restart_slope[6],
      dbf_tb.dut.u_seq.restart_slope[7],
      dbf_tb.dut.u_seq.restart_slope[8],
      dbf_tb.dut.u_seq.restart_slope[9]};
  logic [23:0] last_199;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_199 !== last_199) changes[199] <= changes[199] + 1;
    last_199 <= value_199;
  end

  // u_seq.restart_staged, 1 bits
  wire  [0:0] value_200 = {
      dbf_tb.dut.u_seq.restart_staged};
  logic [0:0] last_200;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_200 !== last_200) changes[200] <= changes[200] + 1;
    last_200 <= value_200;
  end

  // u_seq.rotation[], 2 bits
  wire  [1:0] value_201 = {
      dbf_tb.dut.u_seq.rotation[0],
      dbf_tb.dut.u_seq.rotation[1]};
  logic [1:0] last_201;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_201 !== last_201) changes[201] <= changes[201] + 1;
    last_201 <= value_201;
  end

  // u_seq.start_pipe[], 6 bits
  wire  [5:0] value_202 = {
      dbf_tb.dut.u_seq.start_pipe[0],
      dbf_tb.dut.u_seq.start_pipe[1],
      dbf_tb.dut.u_seq.start_pipe[2],
      dbf_tb.dut.u_seq.start_pipe[3],
      dbf_tb.dut.u_seq.start_pipe[4],
      dbf_tb.dut.u_seq.start_pipe[5]};
  logic [5:0] last_202;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_202 !== last_202) changes[202] <= changes[202] + 1;
    last_202 <= value_202;
  end

  // u_seq.state[], 2 bits
  wire  [1:0] value_203 = {
      dbf_tb.dut.u_seq.state[0],
      dbf_tb.dut.u_seq.state[1]};
  logic [1:0] last_203;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_203 !== last_203) changes[203] <= changes[203] + 1;
    last_203 <= value_203;
  end

  // u_seq.work_count[], 7 bits
  wire  [6:0] value_204 = {
      dbf_tb.dut.u_seq.work_count[0],
      dbf_tb.dut.u_seq.work_count[1],
      dbf_tb.dut.u_seq.work_count[2],
      dbf_tb.dut.u_seq.work_count[3],
      dbf_tb.dut.u_seq.work_count[4],
      dbf_tb.dut.u_seq.work_count[5],
      dbf_tb.dut.u_seq.work_count[6]};
  logic [6:0] last_204;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_204 !== last_204) changes[204] <= changes[204] + 1;
    last_204 <= value_204;
  end

  // u_steer.capture_data[], 64 bits
  wire  [63:0] value_205 = {
      dbf_tb.dut.u_steer.capture_data[0],
      dbf_tb.dut.u_steer.capture_data[10],
      dbf_tb.dut.u_steer.capture_data[11],
      dbf_tb.dut.u_steer.capture_data[12],
      dbf_tb.dut.u_steer.capture_data[13],
      dbf_tb.dut.u_steer.capture_data[14],
      dbf_tb.dut.u_steer.capture_data[15],
      dbf_tb.dut.u_steer.capture_data[16],
      dbf_tb.dut.u_steer.capture_data[17],
      dbf_tb.dut.u_steer.capture_data[18],
      dbf_tb.dut.u_steer.capture_data[19],
      dbf_tb.dut.u_steer.capture_data[1],
      dbf_tb.dut.u_steer.capture_data[20],
      dbf_tb.dut.u_steer.capture_data[21],
      dbf_tb.dut.u_steer.capture_data[22],
      dbf_tb.dut.u_steer.capture_data[23],
      dbf_tb.dut.u_steer.capture_data[24],
      dbf_tb.dut.u_steer.capture_data[25],
      dbf_tb.dut.u_steer.capture_data[26],
      dbf_tb.dut.u_steer.capture_data[27],
      dbf_tb.dut.u_steer.capture_data[28],
      dbf_tb.dut.u_steer.capture_data[29],
      dbf_tb.dut.u_steer.capture_data[2],
      dbf_tb.dut.u_steer.capture_data[30],
      dbf_tb.dut.u_steer.capture_data[31],
      dbf_tb.dut.u_steer.capture_data[32],
      dbf_tb.dut.u_steer.capture_data[33],
      dbf_tb.dut.u_steer.capture_data[34],
      dbf_tb.dut.u_steer.capture_data[35],
      dbf_tb.dut.u_steer.capture_data[36],
      dbf_tb.dut.u_steer.capture_data[37],
      dbf_tb.dut.u_steer.capture_data[38],
      dbf_tb.dut.u_steer.capture_data[39],
      dbf_tb.dut.u_steer.capture_data[3],
      dbf_tb.dut.u_steer.capture_data[40],
      dbf_tb.dut.u_steer.capture_data[41],
      dbf_tb.dut.u_steer.capture_data[42],
      dbf_tb.dut.u_steer.capture_data[43],
      dbf_tb.dut.u_steer.capture_data[44],
      dbf_tb.dut.u_steer.capture_data[45],
      dbf_tb.dut.u_steer.capture_data[46],
      dbf_tb.dut.u_steer.capture_data[47],
      dbf_tb.dut.u_steer.capture_data[48],
      dbf_tb.dut.u_steer.capture_data[49],
      dbf_tb.dut.u_steer.capture_data[4],
      dbf_tb.dut.u_steer.capture_data[50],
      dbf_tb.dut.u_steer.capture_data[51],
      dbf_tb.dut.u_steer.capture_data[52],
      dbf_tb.dut.u_steer.capture_data[53],
      dbf_tb.dut.u_steer.capture_data[54],
      dbf_tb.dut.u_steer.capture_data[55],
      dbf_tb.dut.u_steer.capture_data[56],
      dbf_tb.dut.u_steer.capture_data[57],
      dbf_tb.dut.u_steer.capture_data[58],
      dbf_tb.dut.u_steer.capture_data[59],
      dbf_tb.dut.u_steer.capture_data[5],
      dbf_tb.dut.u_steer.capture_data[60],
      dbf_tb.dut.u_steer.capture_data[61],
      dbf_tb.dut.u_steer.capture_data[62],
      dbf_tb.dut.u_steer.capture_data[63],
      dbf_tb.dut.u_steer.capture_data[6],
      dbf_tb.dut.u_steer.capture_data[7],
      dbf_tb.dut.u_steer.capture_data[8],
      dbf_tb.dut.u_steer.capture_data[9]};
  logic [63:0] last_205;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_205 !== last_205) changes[205] <= changes[205] + 1;
    last_205 <= value_205;
  end

  // u_steer.capture_gate[], 7 bits
  wire  [6:0] value_206 = {
      dbf_tb.dut.u_steer.capture_gate[0],
      dbf_tb.dut.u_steer.capture_gate[1],
      dbf_tb.dut.u_steer.capture_gate[2],
      dbf_tb.dut.u_steer.capture_gate[3],
      dbf_tb.dut.u_steer.capture_gate[4],
      dbf_tb.dut.u_steer.capture_gate[5],
      dbf_tb.dut.u_steer.capture_gate[6]};
  logic [6:0] last_206;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_206 !== last_206) changes[206] <= changes[206] + 1;
    last_206 <= value_206;
  end

  // u_steer.capture_leave_zero, 1 bits
  wire  [0:0] value_207 = {
      dbf_tb.dut.u_steer.capture_leave_zero};
  logic [0:0] last_207;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_207 !== last_207) changes[207] <= changes[207] + 1;
    last_207 <= value_207;
  end

  // u_steer.diff_im_high[], 18 bits
  wire  [17:0] value_208 = {
      dbf_tb.dut.u_steer.diff_im_high[0],
      dbf_tb.dut.u_steer.diff_im_high[10],
      dbf_tb.dut.u_steer.diff_im_high[11],
      dbf_tb.dut.u_steer.diff_im_high[12],
      dbf_tb.dut.u_steer.diff_im_high[13],
      dbf_tb.dut.u_steer.diff_im_high[14],
      dbf_tb.dut.u_steer.diff_im_high[15],
      dbf_tb.dut.u_steer.diff_im_high[16],
      dbf_tb.dut.u_steer.diff_im_high[17],
      dbf_tb.dut.u_steer.diff_im_high[1],
      dbf_tb.dut.u_steer.diff_im_high[2],
      dbf_tb.dut.u_steer.diff_im_high[3],
      dbf_tb.dut.u_steer.diff_im_high[4],
      dbf_tb.dut.u_steer.diff_im_high[5],
      dbf_tb.dut.u_steer.diff_im_high[6],
      dbf_tb.dut.u_steer.diff_im_high[7],
      dbf_tb.dut.u_steer.diff_im_high[8],
      dbf_tb.dut.u_steer.diff_im_high[9]};
  logic [17:0] last_208;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_208 !== last_208) changes[208] <= changes[208] + 1;
    last_208 <= value_208;
  end

  // u_steer.diff_re_high[], 18 bits
  wire  [17:0] value_209 = {
      dbf_tb.dut.u_steer.diff_re_high[0],
      dbf_tb.dut.u_steer.diff_re_high[10],
      dbf_tb.dut.u_steer.diff_re_high[11],
      dbf_tb.dut.u_steer.diff_re_high[12],
      dbf_tb.dut.u_steer.diff_re_high[13],
      dbf_tb.dut.u_steer.diff_re_high[14],
      dbf_tb.dut.u_steer.diff_re_high[15],
      dbf_tb.dut.u_steer.diff_re_high[16],
      dbf_tb.dut.u_steer.diff_re_high[17],
      dbf_tb.dut.u_steer.diff_re_high[1],
      dbf_tb.dut.u_steer.diff_re_high[2],
      dbf_tb.dut.u_steer.diff_re_high[3],
      dbf_tb.dut.u_steer.diff_re_high[4],
      dbf_tb.dut.u_steer.diff_re_high[5],
      dbf_tb.dut.u_steer.diff_re_high[6],
      dbf_tb.dut.u_steer.diff_re_high[7],
      dbf_tb.dut.u_steer.diff_re_high[8],
      dbf_tb.dut.u_steer.diff_re_high[9]};
  logic [17:0] last_209;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_209 !== last_209) changes[209] <= changes[209] + 1;
    last_209 <= value_209;
  end

  // u_steer.new_base[], 24 bits
  wire  [23:0] value_210 = {
      dbf_tb.dut.u_steer.new_base[0],
      dbf_tb.dut.u_steer.new_base[10],
      dbf_tb.dut.u_steer.new_base[11],
      dbf_tb.dut.u_steer.new_base[12],
      dbf_tb.dut.u_steer.new_base[13],
      dbf_tb.dut.u_steer.new_base[14],
      dbf_tb.dut.u_steer.new_base[15],
      dbf_tb.dut.u_steer.new_base[16],
      dbf_tb.dut.u_steer.new_base[17],
      dbf_tb.dut.u_steer.new_base[18],
      dbf_tb.dut.u_steer.new_base[19],
      dbf_tb.dut.u_steer.new_base[1],
      dbf_tb.dut.u_steer.new_base[20],
      dbf_tb.dut.u_steer.new_base[21],
      dbf_tb.dut.u_steer.new_base[22],
      dbf_tb.dut.u_steer.new_base[23],
      dbf_tb.dut.u_steer.new_base[2],
      dbf_tb.dut.u_steer.new_base[3],
      dbf_tb.dut.u_steer.new_base[4],
      dbf_tb.dut.u_steer.new_base[5],
      dbf_tb.dut.u_steer.new_base[6],
      dbf_tb.dut.u_steer.new_base[7],
      dbf_tb.dut.u_steer.new_base[8],
      dbf_tb.dut.u_steer.new_base[9]};
  logic [23:0] last_210;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_210 !== last_210) changes[210] <= changes[210] + 1;
    last_210 <= value_210;
  end

  // u_steer.new_step[], 24 bits
  wire  [23:0] value_211 = {
      dbf_tb.dut.u_steer.new_step[0],
      dbf_tb.dut.u_steer.new_step[10],
      dbf_tb.dut.u_steer.new_step[11],
      dbf_tb.dut.u_steer.new_step[12],
      dbf_tb.dut.u_steer.new_step[13],
      dbf_tb.dut.u_steer.new_step[14],
      dbf_tb.dut.u_steer.new_step[15],
      dbf_tb.dut.u_steer.new_step[16],
      dbf_tb.dut.u_steer.new_step[17],
      dbf_tb.dut.u_steer.new_step[18],
      dbf_tb.dut.u_steer.new_step[19],
      dbf_tb.dut.u_steer.new_step[1],
      dbf_tb.dut.u_steer.new_step[20],
      dbf_tb.dut.u_steer.new_step[21],
      dbf_tb.dut.u_steer.new_step[22],
      dbf_tb.dut.u_steer.new_step[23],
      dbf_tb.dut.u_steer.new_step[2],
      dbf_tb.dut.u_steer.new_step[3],
      dbf_tb.dut.u_steer.new_step[4],
      dbf_tb.dut.u_steer.new_step[5],
      dbf_tb.dut.u_steer.new_step[6],
      dbf_tb.dut.u_steer.new_step[7],
      dbf_tb.dut.u_steer.new_step[8],
      dbf_tb.dut.u_steer.new_step[9]};
  logic [23:0] last_211;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_211 !== last_211) changes[211] <= changes[211] + 1;
    last_211 <= value_211;
  end

  // u_steer.out_leave_im[], 17 bits
  wire  [16:0] value_212 = {
      dbf_tb.dut.u_steer.out_leave_im[0],
      dbf_tb.dut.u_steer.out_leave_im[10],
      dbf_tb.dut.u_steer.out_leave_im[11],
      dbf_tb.dut.u_steer.out_leave_im[12],
      dbf_tb.dut.u_steer.out_leave_im[13],
      dbf_tb.dut.u_steer.out_leave_im[14],
      dbf_tb.dut.u_steer.out_leave_im[15],
      dbf_tb.dut.u_steer.out_leave_im[16],
      dbf_tb.dut.u_steer.out_leave_im[1],
      dbf_tb.dut.u_steer.out_leave_im[2],
      dbf_tb.dut.u_steer.out_leave_im[3],
      dbf_tb.dut.u_steer.out_leave_im[4],
      dbf_tb.dut.u_steer.out_leave_im[5],
      dbf_tb.dut.u_steer.out_leave_im[6],
      dbf_tb.dut.u_steer.out_leave_im[7],
      dbf_tb.dut.u_steer.out_leave_im[8],
      dbf_tb.dut.u_steer.out_leave_im[9]};
  logic [16:0] last_212;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_212 !== last_212) changes[212] <= changes[212] + 1;
    last_212 <= value_212;
  end

  // u_steer.out_leave_re[], 17 bits
  wire  [16:0] value_213 = {
      dbf_tb.dut.u_steer.out_leave_re[0],
      dbf_tb.dut.u_steer.out_leave_re[10],
      dbf_tb.dut.u_steer.out_leave_re[11],
      dbf_tb.dut.u_steer.out_leave_re[12],
      dbf_tb.dut.u_steer.out_leave_re[13],
      dbf_tb.dut.u_steer.out_leave_re[14],
      dbf_tb.dut.u_steer.out_leave_re[15],
      dbf_tb.dut.u_steer.out_leave_re[16],
      dbf_tb.dut.u_steer.out_leave_re[1],
      dbf_tb.dut.u_steer.out_leave_re[2],
      dbf_tb.dut.u_steer.out_leave_re[3],
      dbf_tb.dut.u_steer.out_leave_re[4],
      dbf_tb.dut.u_steer.out_leave_re[5],
      dbf_tb.dut.u_steer.out_leave_re[6],
      dbf_tb.dut.u_steer.out_leave_re[7],
      dbf_tb.dut.u_steer.out_leave_re[8],
      dbf_tb.dut.u_steer.out_leave_re[9]};
  logic [16:0] last_213;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_213 !== last_213) changes[213] <= changes[213] + 1;
    last_213 <= value_213;
  end

  // u_steer.phase[], 10 bits
  wire  [9:0] value_214 = {
      dbf_tb.dut.u_steer.phase[0],
      dbf_tb.dut.u_steer.phase[1],
      dbf_tb.dut.u_steer.phase[2],
      dbf_tb.dut.u_steer.phase[3],
      dbf_tb.dut.u_steer.phase[4],
      dbf_tb.dut.u_steer.phase[5],
      dbf_tb.dut.u_steer.phase[6],
      dbf_tb.dut.u_steer.phase[7],
      dbf_tb.dut.u_steer.phase[8],
      dbf_tb.dut.u_steer.phase[9]};
  logic [9:0] last_214;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_214 !== last_214) changes[214] <= changes[214] + 1;
    last_214 <= value_214;
  end

  // u_steer.rotated[], 17 bits
  wire  [16:0] value_215 = {
      dbf_tb.dut.u_steer.rotated[0],
      dbf_tb.dut.u_steer.rotated[10],
      dbf_tb.dut.u_steer.rotated[11],
      dbf_tb.dut.u_steer.rotated[12],
      dbf_tb.dut.u_steer.rotated[13],
      dbf_tb.dut.u_steer.rotated[14],
      dbf_tb.dut.u_steer.rotated[15],
      dbf_tb.dut.u_steer.rotated[16],
      dbf_tb.dut.u_steer.rotated[1],
      dbf_tb.dut.u_steer.rotated[2],
      dbf_tb.dut.u_steer.rotated[3],
      dbf_tb.dut.u_steer.rotated[4],
      dbf_tb.dut.u_steer.rotated[5],
      dbf_tb.dut.u_steer.rotated[6],
      dbf_tb.dut.u_steer.rotated[7],
      dbf_tb.dut.u_steer.rotated[8],
      dbf_tb.dut.u_steer.rotated[9]};
  logic [16:0] last_215;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_215 !== last_215) changes[215] <= changes[215] + 1;
    last_215 <= value_215;
  end

  // u_steer.sample_i[], 16 bits
  wire  [15:0] value_216 = {
      dbf_tb.dut.u_steer.sample_i[0],
      dbf_tb.dut.u_steer.sample_i[10],
      dbf_tb.dut.u_steer.sample_i[11],
      dbf_tb.dut.u_steer.sample_i[12],
      dbf_tb.dut.u_steer.sample_i[13],
      dbf_tb.dut.u_steer.sample_i[14],
      dbf_tb.dut.u_steer.sample_i[15],
      dbf_tb.dut.u_steer.sample_i[1],
      dbf_tb.dut.u_steer.sample_i[2],
      dbf_tb.dut.u_steer.sample_i[3],
      dbf_tb.dut.u_steer.sample_i[4],
      dbf_tb.dut.u_steer.sample_i[5],
      dbf_tb.dut.u_steer.sample_i[6],
      dbf_tb.dut.u_steer.sample_i[7],
      dbf_tb.dut.u_steer.sample_i[8],
      dbf_tb.dut.u_steer.sample_i[9]};
  logic [15:0] last_216;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_216 !== last_216) changes[216] <= changes[216] + 1;
    last_216 <= value_216;
  end

  // u_steer.sample_q[], 16 bits
  wire  [15:0] value_217 = {
      dbf_tb.dut.u_steer.sample_q[0],
      dbf_tb.dut.u_steer.sample_q[10],
      dbf_tb.dut.u_steer.sample_q[11],
      dbf_tb.dut.u_steer.sample_q[12],
      dbf_tb.dut.u_steer.sample_q[13],
      dbf_tb.dut.u_steer.sample_q[14],
      dbf_tb.dut.u_steer.sample_q[15],
      dbf_tb.dut.u_steer.sample_q[1],
      dbf_tb.dut.u_steer.sample_q[2],
      dbf_tb.dut.u_steer.sample_q[3],
      dbf_tb.dut.u_steer.sample_q[4],
      dbf_tb.dut.u_steer.sample_q[5],
      dbf_tb.dut.u_steer.sample_q[6],
      dbf_tb.dut.u_steer.sample_q[7],
      dbf_tb.dut.u_steer.sample_q[8],
      dbf_tb.dut.u_steer.sample_q[9]};
  logic [15:0] last_217;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_217 !== last_217) changes[217] <= changes[217] + 1;
    last_217 <= value_217;
  end

  // u_steer.stage[], 7 bits
  wire  [6:0] value_218 = {
      dbf_tb.dut.u_steer.stage[1],
      dbf_tb.dut.u_steer.stage[2],
      dbf_tb.dut.u_steer.stage[3],
      dbf_tb.dut.u_steer.stage[4],
      dbf_tb.dut.u_steer.stage[5],
      dbf_tb.dut.u_steer.stage[6],
      dbf_tb.dut.u_steer.stage[7]};
  logic [6:0] last_218;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_218 !== last_218) changes[218] <= changes[218] + 1;
    last_218 <= value_218;
  end

  // u_steer.turn_cosine[], 16 bits
  wire  [15:0] value_219 = {
      dbf_tb.dut.u_steer.turn_cosine[0],
      dbf_tb.dut.u_steer.turn_cosine[10],
      dbf_tb.dut.u_steer.turn_cosine[11],
      dbf_tb.dut.u_steer.turn_cosine[12],
      dbf_tb.dut.u_steer.turn_cosine[13],
      dbf_tb.dut.u_steer.turn_cosine[14],
      dbf_tb.dut.u_steer.turn_cosine[15],
      dbf_tb.dut.u_steer.turn_cosine[1],
      dbf_tb.dut.u_steer.turn_cosine[2],
      dbf_tb.dut.u_steer.turn_cosine[3],
      dbf_tb.dut.u_steer.turn_cosine[4],
      dbf_tb.dut.u_steer.turn_cosine[5],
      dbf_tb.dut.u_steer.turn_cosine[6],
      dbf_tb.dut.u_steer.turn_cosine[7],
      dbf_tb.dut.u_steer.turn_cosine[8],
      dbf_tb.dut.u_steer.turn_cosine[9]};
  logic [15:0] last_219;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_219 !== last_219) changes[219] <= changes[219] + 1;
    last_219 <= value_219;
  end

  // u_steer.turn_sine[], 16 bits
  wire  [15:0] value_220 = {
      dbf_tb.dut.u_steer.turn_sine[0],
      dbf_tb.dut.u_steer.turn_sine[10],
      dbf_tb.dut.u_steer.turn_sine[11],
      dbf_tb.dut.u_steer.turn_sine[12],
      dbf_tb.dut.u_steer.turn_sine[13],
      dbf_tb.dut.u_steer.turn_sine[14],
      dbf_tb.dut.u_steer.turn_sine[15],
      dbf_tb.dut.u_steer.turn_sine[1],
      dbf_tb.dut.u_steer.turn_sine[2],
      dbf_tb.dut.u_steer.turn_sine[3],
      dbf_tb.dut.u_steer.turn_sine[4],
      dbf_tb.dut.u_steer.turn_sine[5],
      dbf_tb.dut.u_steer.turn_sine[6],
      dbf_tb.dut.u_steer.turn_sine[7],
      dbf_tb.dut.u_steer.turn_sine[8],
      dbf_tb.dut.u_steer.turn_sine[9]};
  logic [15:0] last_220;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_220 !== last_220) changes[220] <= changes[220] + 1;
    last_220 <= value_220;
  end

  // u_window.arrive_even[], 48 bits
  wire  [47:0] value_221 = {
      dbf_tb.dut.u_window.arrive_even[0],
      dbf_tb.dut.u_window.arrive_even[10],
      dbf_tb.dut.u_window.arrive_even[11],
      dbf_tb.dut.u_window.arrive_even[12],
      dbf_tb.dut.u_window.arrive_even[13],
      dbf_tb.dut.u_window.arrive_even[14],
      dbf_tb.dut.u_window.arrive_even[15],
      dbf_tb.dut.u_window.arrive_even[16],
      dbf_tb.dut.u_window.arrive_even[17],
      dbf_tb.dut.u_window.arrive_even[18],
      dbf_tb.dut.u_window.arrive_even[19],
      dbf_tb.dut.u_window.arrive_even[1],
      dbf_tb.dut.u_window.arrive_even[20],
      dbf_tb.dut.u_window.arrive_even[21],
      dbf_tb.dut.u_window.arrive_even[22],
      dbf_tb.dut.u_window.arrive_even[23],
      dbf_tb.dut.u_window.arrive_even[24],
      dbf_tb.dut.u_window.arrive_even[25],
      dbf_tb.dut.u_window.arrive_even[26],
      dbf_tb.dut.u_window.arrive_even[27],
      dbf_tb.dut.u_window.arrive_even[28],
      dbf_tb.dut.u_window.arrive_even[29],
      dbf_tb.dut.u_window.arrive_even[2],
      dbf_tb.dut.u_window.arrive_even[30],
      dbf_tb.dut.u_window.arrive_even[31],
      dbf_tb.dut.u_window.arrive_even[32],
      dbf_tb.dut.u_window.arrive_even[33],
      dbf_tb.dut.u_window.arrive_even[34],
      dbf_tb.dut.u_window.arrive_even[35],
      dbf_tb.dut.u_window.arrive_even[36],
      dbf_tb.dut.u_window.arrive_even[37],
      dbf_tb.dut.u_window.arrive_even[38],
      dbf_tb.dut.u_window.arrive_even[39],
      dbf_tb.dut.u_window.arrive_even[3],
      dbf_tb.dut.u_window.arrive_even[40],
      dbf_tb.dut.u_window.arrive_even[41],
      dbf_tb.dut.u_window.arrive_even[42],
      dbf_tb.dut.u_window.arrive_even[43],
      dbf_tb.dut.u_window.arrive_even[44],
      dbf_tb.dut.u_window.arrive_even[45],
      dbf_tb.dut.u_window.arrive_even[46],
      dbf_tb.dut.u_window.arrive_even[47],
      dbf_tb.dut.u_window.arrive_even[4],
      dbf_tb.dut.u_window.arrive_even[5],
      dbf_tb.dut.u_window.arrive_even[6],
      dbf_tb.dut.u_window.arrive_even[7],
      dbf_tb.dut.u_window.arrive_even[8],
      dbf_tb.dut.u_window.arrive_even[9]};
  logic [47:0] last_221;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_221 !== last_221) changes[221] <= changes[221] + 1;
    last_221 <= value_221;
  end

  // u_window.arrive_gate[], 7 bits
  wire  [6:0] value_222 = {
      dbf_tb.dut.u_window.arrive_gate[0],
      dbf_tb.dut.u_window.arrive_gate[1],
      dbf_tb.dut.u_window.arrive_gate[2],
      dbf_tb.dut.u_window.arrive_gate[3],
      dbf_tb.dut.u_window.arrive_gate[4],
      dbf_tb.dut.u_window.arrive_gate[5],
      dbf_tb.dut.u_window.arrive_gate[6]};
  logic [6:0] last_222;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_222 !== last_222) changes[222] <= changes[222] + 1;
    last_222 <= value_222;
  end

  // u_window.arrive_odd[], 48 bits
  wire  [47:0] value_223 = {
      dbf_tb.dut.u_window.arrive_odd[0],
      dbf_tb.dut.u_window.arrive_odd[10],
      dbf_tb.dut.u_window.arrive_odd[11],
      dbf_tb.dut.u_window.arrive_odd[12],
      dbf_tb.dut.u_window.arrive_odd[13],
      dbf_tb.dut.u_window.arrive_odd[14],
      dbf_tb.dut.u_window.arrive_odd[15],
      dbf_tb.dut.u_window.arrive_odd[16],
      dbf_tb.dut.u_window.arrive_odd[17],
      dbf_tb.dut.u_window.arrive_odd[18],
      dbf_tb.dut.u_window.arrive_odd[19],
      dbf_tb.dut.u_window.arrive_odd[1],
      dbf_tb.dut.u_window.arrive_odd[20],
      dbf_tb.dut.u_window.arrive_odd[21],
      dbf_tb.dut.u_window.arrive_odd[22],
      dbf_tb.dut.u_window.arrive_odd[23],
      dbf_tb.dut.u_window.arrive_odd[24],
      dbf_tb.dut.u_window.arrive_odd[25],
      dbf_tb.dut.u_window.arrive_odd[26],
      dbf_tb.dut.u_window.arrive_odd[27],
      dbf_tb.dut.u_window.arrive_odd[28],
      dbf_tb.dut.u_window.arrive_odd[29],
      dbf_tb.dut.u_window.arrive_odd[2],
      dbf_tb.dut.u_window.arrive_odd[30],
      dbf_tb.dut.u_window.arrive_odd[31],
      dbf_tb.dut.u_window.arrive_odd[32],
      dbf_tb.dut.u_window.arrive_odd[33],
      dbf_tb.dut.u_window.arrive_odd[34],
      dbf_tb.dut.u_window.arrive_odd[35],
      dbf_tb.dut.u_window.arrive_odd[36],
      dbf_tb.dut.u_window.arrive_odd[37],
      dbf_tb.dut.u_window.arrive_odd[38],
      dbf_tb.dut.u_window.arrive_odd[39],
      dbf_tb.dut.u_window.arrive_odd[3],
      dbf_tb.dut.u_window.arrive_odd[40],
      dbf_tb.dut.u_window.arrive_odd[41],
      dbf_tb.dut.u_window.arrive_odd[42],
      dbf_tb.dut.u_window.arrive_odd[43],
      dbf_tb.dut.u_window.arrive_odd[44],
      dbf_tb.dut.u_window.arrive_odd[45],
      dbf_tb.dut.u_window.arrive_odd[46],
      dbf_tb.dut.u_window.arrive_odd[47],
      dbf_tb.dut.u_window.arrive_odd[4],
      dbf_tb.dut.u_window.arrive_odd[5],
      dbf_tb.dut.u_window.arrive_odd[6],
      dbf_tb.dut.u_window.arrive_odd[7],
      dbf_tb.dut.u_window.arrive_odd[8],
      dbf_tb.dut.u_window.arrive_odd[9]};
  logic [47:0] last_223;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_223 !== last_223) changes[223] <= changes[223] + 1;
    last_223 <= value_223;
  end

  // u_window.arrive_pair[], 5 bits
  wire  [4:0] value_224 = {
      dbf_tb.dut.u_window.arrive_pair[0],
      dbf_tb.dut.u_window.arrive_pair[1],
      dbf_tb.dut.u_window.arrive_pair[2],
      dbf_tb.dut.u_window.arrive_pair[3],
      dbf_tb.dut.u_window.arrive_pair[4]};
  logic [4:0] last_224;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_224 !== last_224) changes[224] <= changes[224] + 1;
    last_224 <= value_224;
  end

  // u_window.arrive_valid, 1 bits
  wire  [0:0] value_225 = {
      dbf_tb.dut.u_window.arrive_valid};
  logic [0:0] last_225;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_225 !== last_225) changes[225] <= changes[225] + 1;
    last_225 <= value_225;
  end

  // u_window.edge_set, 1 bits
  wire  [0:0] value_226 = {
      dbf_tb.dut.u_window.edge_set};
  logic [0:0] last_226;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_226 !== last_226) changes[226] <= changes[226] + 1;
    last_226 <= value_226;
  end

  // u_window.first_beam_0[][], 96 bits
  wire  [95:0] value_227 = {
      dbf_tb.dut.u_window.first_beam_0[0][0],
      dbf_tb.dut.u_window.first_beam_0[0][10],
      dbf_tb.dut.u_window.first_beam_0[0][11],
      dbf_tb.dut.u_window.first_beam_0[0][12],
      dbf_tb.dut.u_window.first_beam_0[0][13],
      dbf_tb.dut.u_window.first_beam_0[0][14],
      dbf_tb.dut.u_window.first_beam_0[0][15],
      dbf_tb.dut.u_window.first_beam_0[0][16],
      dbf_tb.dut.u_window.first_beam_0[0][17],
      dbf_tb.dut.u_window.first_beam_0[0][18],
      dbf_tb.dut.u_window.first_beam_0[0][19],
      dbf_tb.dut.u_window.first_beam_0[0][1],
      dbf_tb.dut.u_window.first_beam_0[0][20],
      dbf_tb.dut.u_window.first_beam_0[0][21],
      dbf_tb.dut.u_window.first_beam_0[0][22],
      dbf_tb.dut.u_window.first_beam_0[0][23],
      dbf_tb.dut.u_window.first_beam_0[0][24],
      dbf_tb.dut.u_window.first_beam_0[0][25],
      dbf_tb.dut.u_window.first_beam_0[0][26],
      dbf_tb.dut.u_window.first_beam_0[0][27],
      dbf_tb.dut.u_window.first_beam_0[0][28],
      dbf_tb.dut.u_window.first_beam_0[0][29],
      dbf_tb.dut.u_window.first_beam_0[0][2],
      dbf_tb.dut.u_window.first_beam_0[0][30],
      dbf_tb.dut.u_window.first_beam_0[0][31],
      dbf_tb.dut.u_window.first_beam_0[0][32],
      dbf_tb.dut.u_window.first_beam_0[0][33],
      dbf_tb.dut.u_window.first_beam_0[0][34],
      dbf_tb.dut.u_window.first_beam_0[0][35],
      dbf_tb.dut.u_window.first_beam_0[0][36],
      dbf_tb.dut.u_window.first_beam_0[0][37],
      dbf_tb.dut.u_window.first_beam_0[0][38],
      dbf_tb.dut.u_window.first_beam_0[0][39],
      dbf_tb.dut.u_window.first_beam_0[0][3],
      dbf_tb.dut.u_window.first_beam_0[0][40],
      dbf_tb.dut.u_window.first_beam_0[0][41],
      dbf_tb.dut.u_window.first_beam_0[0][42],
      dbf_tb.dut.u_window.first_beam_0[0][43],
      dbf_tb.dut.u_window.first_beam_0[0][44],
      dbf_tb.dut.u_window.first_beam_0[0][45],
      dbf_tb.dut.u_window.first_beam_0[0][46],
      dbf_tb.dut.u_window.first_beam_0[0][47],
      dbf_tb.dut.u_window.first_beam_0[0][4],
      dbf_tb.dut.u_window.first_beam_0[0][5],
      dbf_tb.dut.u_window.first_beam_0[0][6],
      dbf_tb.dut.u_window.first_beam_0[0][7],
      dbf_tb.dut.u_window.first_beam_0[0][8],
      dbf_tb.dut.u_window.first_beam_0[0][9],
      dbf_tb.dut.u_window.first_beam_0[1][0],
      dbf_tb.dut.u_window.first_beam_0[1][10],
      dbf_tb.dut.u_window.first_beam_0[1][11],
      dbf_tb.dut.u_window.first_beam_0[1][12],
      dbf_tb.dut.u_window.first_beam_0[1][13],
      dbf_tb.dut.u_window.first_beam_0[1][14],
      dbf_tb.dut.u_window.first_beam_0[1][15],
      dbf_tb.dut.u_window.first_beam_0[1][16],
      dbf_tb.dut.u_window.first_beam_0[1][17],
      dbf_tb.dut.u_window.first_beam_0[1][18],
      dbf_tb.dut.u_window.first_beam_0[1][19],
      dbf_tb.dut.u_window.first_beam_0[1][1],
      dbf_tb.dut.u_window.first_beam_0[1][20],
      dbf_tb.dut.u_window.first_beam_0[1][21],
      dbf_tb.dut.u_window.first_beam_0[1][22],
      dbf_tb.dut.u_window.first_beam_0[1][23],
      dbf_tb.dut.u_window.first_beam_0[1][24],
      dbf_tb.dut.u_window.first_beam_0[1][25],
      dbf_tb.dut.u_window.first_beam_0[1][26],
      dbf_tb.dut.u_window.first_beam_0[1][27],
      dbf_tb.dut.u_window.first_beam_0[1][28],
      dbf_tb.dut.u_window.first_beam_0[1][29],
      dbf_tb.dut.u_window.first_beam_0[1][2],
      dbf_tb.dut.u_window.first_beam_0[1][30],
      dbf_tb.dut.u_window.first_beam_0[1][31],
      dbf_tb.dut.u_window.first_beam_0[1][32],
      dbf_tb.dut.u_window.first_beam_0[1][33],
      dbf_tb.dut.u_window.first_beam_0[1][34],
      dbf_tb.dut.u_window.first_beam_0[1][35],
      dbf_tb.dut.u_window.first_beam_0[1][36],
      dbf_tb.dut.u_window.first_beam_0[1][37],
      dbf_tb.dut.u_window.first_beam_0[1][38],
      dbf_tb.dut.u_window.first_beam_0[1][39],
      dbf_tb.dut.u_window.first_beam_0[1][3],
      dbf_tb.dut.u_window.first_beam_0[1][40],
      dbf_tb.dut.u_window.first_beam_0[1][41],
      dbf_tb.dut.u_window.first_beam_0[1][42],
      dbf_tb.dut.u_window.first_beam_0[1][43],
      dbf_tb.dut.u_window.first_beam_0[1][44],
      dbf_tb.dut.u_window.first_beam_0[1][45],
      dbf_tb.dut.u_window.first_beam_0[1][46],
      dbf_tb.dut.u_window.first_beam_0[1][47],
      dbf_tb.dut.u_window.first_beam_0[1][4],
      dbf_tb.dut.u_window.first_beam_0[1][5],
      dbf_tb.dut.u_window.first_beam_0[1][6],
      dbf_tb.dut.u_window.first_beam_0[1][7],
      dbf_tb.dut.u_window.first_beam_0[1][8],
      dbf_tb.dut.u_window.first_beam_0[1][9]};
  logic [95:0] last_227;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_227 !== last_227) changes[227] <= changes[227] + 1;
    last_227 <= value_227;
  end

  // u_window.first_beam_1[][], 96 bits
  wire  [95:0] value_228 = {
      dbf_tb.dut.u_window.first_beam_1[0][0],
      dbf_tb.dut.u_window.first_beam_1[0][10],
      dbf_tb.dut.u_window.first_beam_1[0][11],
      dbf_tb.dut.u_window.first_beam_1[0][12],
      dbf_tb.dut.u_window.first_beam_1[0][13],
      dbf_tb.dut.u_window.first_beam_1[0][14],
      dbf_tb.dut.u_window.first_beam_1[0][15],
      dbf_tb.dut.u_window.first_beam_1[0][16],
      dbf_tb.dut.u_window.first_beam_1[0][17],
      dbf_tb.dut.u_window.first_beam_1[0][18],
      dbf_tb.dut.u_window.first_beam_1[0][19],
      dbf_tb.dut.u_window.first_beam_1[0][1],
      dbf_tb.dut.u_window.first_beam_1[0][20],
      dbf_tb.dut.u_window.first_beam_1[0][21],
      dbf_tb.dut.u_window.first_beam_1[0][22],
      dbf_tb.dut.u_window.first_beam_1[0][23],
      dbf_tb.dut.u_window.first_beam_1[0][24],
      dbf_tb.dut.u_window.first_beam_1[0][25],
      dbf_tb.dut.u_window.first_beam_1[0][26],
      dbf_tb.dut.u_window.first_beam_1[0][27],
      dbf_tb.dut.u_window.first_beam_1[0][28],
      dbf_tb.dut.u_window.first_beam_1[0][29],
      dbf_tb.dut.u_window.first_beam_1[0][2],
      dbf_tb.dut.u_window.first_beam_1[0][30],
      dbf_tb.dut.u_window.first_beam_1[0][31],
      dbf_tb.dut.u_window.first_beam_1[0][32],
      dbf_tb.dut.u_window.first_beam_1[0][33],
      dbf_tb.dut.u_window.first_beam_1[0][34],
      dbf_tb.dut.u_window.first_beam_1[0][35],
      dbf_tb.dut.u_window.first_beam_1[0][36],
      dbf_tb.dut.u_window.first_beam_1[0][37],
      dbf_tb.dut.u_window.first_beam_1[0][38],
      dbf_tb.dut.u_window.first_beam_1[0][39],
      dbf_tb.dut.u_window.first_beam_1[0][3],
      dbf_tb.dut.u_window.first_beam_1[0][40],
      dbf_tb.dut.u_window.first_beam_1[0][41],
      dbf_tb.dut.u_window.first_beam_1[0][42],
      dbf_tb.dut.u_window.first_beam_1[0][43],
      dbf_tb.dut.u_window.first_beam_1[0][44],
      dbf_tb.dut.u_window.first_beam_1[0][45],
      dbf_tb.dut.u_window.first_beam_1[0][46],
      dbf_tb.dut.u_window.first_beam_1[0][47],
      dbf_tb.dut.u_window.first_beam_1[0][4],
      dbf_tb.dut.u_window.first_beam_1[0][5],
      dbf_tb.dut.u_window.first_beam_1[0][6],
      dbf_tb.dut.u_window.first_beam_1[0][7],
      dbf_tb.dut.u_window.first_beam_1[0][8],
      dbf_tb.dut.u_window.first_beam_1[0][9],
      dbf_tb.dut.u_window.first_beam_1[1][0],
      dbf_tb.dut.u_window.first_beam_1[1][10],
      dbf_tb.dut.u_window.first_beam_1[1][11],
      dbf_tb.dut.u_window.first_beam_1[1][12],
      dbf_tb.dut.u_window.first_beam_1[1][13],
      dbf_tb.dut.u_window.first_beam_1[1][14],
      dbf_tb.dut.u_window.first_beam_1[1][15],
      dbf_tb.dut.u_window.first_beam_1[1][16],
      dbf_tb.dut.u_window.first_beam_1[1][17],
      dbf_tb.dut.u_window.first_beam_1[1][18],
      dbf_tb.dut.u_window.first_beam_1[1][19],
      dbf_tb.dut.u_window.first_beam_1[1][1],
      dbf_tb.dut.u_window.first_beam_1[1][20],
      dbf_tb.dut.u_window.first_beam_1[1][21],
      dbf_tb.dut.u_window.first_beam_1[1][22],
      dbf_tb.dut.u_window.first_beam_1[1][23],
      dbf_tb.dut.u_window.first_beam_1[1][24],
      dbf_tb.dut.u_window.first_beam_1[1][25],
      dbf_tb.dut.u_window.first_beam_1[1][26],
      dbf_tb.dut.u_window.first_beam_1[1][27],
      dbf_tb.dut.u_window.first_beam_1[1][28],
      dbf_tb.dut.u_window.first_beam_1[1][29],
      dbf_tb.dut.u_window.first_beam_1[1][2],
      dbf_tb.dut.u_window.first_beam_1[1][30],
      dbf_tb.dut.u_window.first_beam_1[1][31],
      dbf_tb.dut.u_window.first_beam_1[1][32],
      dbf_tb.dut.u_window.first_beam_1[1][33],
      dbf_tb.dut.u_window.first_beam_1[1][34],
      dbf_tb.dut.u_window.first_beam_1[1][35],
      dbf_tb.dut.u_window.first_beam_1[1][36],
      dbf_tb.dut.u_window.first_beam_1[1][37],
      dbf_tb.dut.u_window.first_beam_1[1][38],
      dbf_tb.dut.u_window.first_beam_1[1][39],
      dbf_tb.dut.u_window.first_beam_1[1][3],
      dbf_tb.dut.u_window.first_beam_1[1][40],
      dbf_tb.dut.u_window.first_beam_1[1][41],
      dbf_tb.dut.u_window.first_beam_1[1][42],
      dbf_tb.dut.u_window.first_beam_1[1][43],
      dbf_tb.dut.u_window.first_beam_1[1][44],
      dbf_tb.dut.u_window.first_beam_1[1][45],
      dbf_tb.dut.u_window.first_beam_1[1][46],
      dbf_tb.dut.u_window.first_beam_1[1][47],
      dbf_tb.dut.u_window.first_beam_1[1][4],
      dbf_tb.dut.u_window.first_beam_1[1][5],
      dbf_tb.dut.u_window.first_beam_1[1][6],
      dbf_tb.dut.u_window.first_beam_1[1][7],
      dbf_tb.dut.u_window.first_beam_1[1][8],
      dbf_tb.dut.u_window.first_beam_1[1][9]};
  logic [95:0] last_228;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_228 !== last_228) changes[228] <= changes[228] + 1;
    last_228 <= value_228;
  end

  // u_window.first_beam_2[][], 96 bits
  wire  [95:0] value_229 = {
      dbf_tb.dut.u_window.first_beam_2[0][0],
      dbf_tb.dut.u_window.first_beam_2[0][10],
      dbf_tb.dut.u_window.first_beam_2[0][11],
      dbf_tb.dut.u_window.first_beam_2[0][12],
      dbf_tb.dut.u_window.first_beam_2[0][13],
      dbf_tb.dut.u_window.first_beam_2[0][14],
      dbf_tb.dut.u_window.first_beam_2[0][15],
      dbf_tb.dut.u_window.first_beam_2[0][16],
      dbf_tb.dut.u_window.first_beam_2[0][17],
      dbf_tb.dut.u_window.first_beam_2[0][18],
      dbf_tb.dut.u_window.first_beam_2[0][19],
      dbf_tb.dut.u_window.first_beam_2[0][1],
      dbf_tb.dut.u_window.first_beam_2[0][20],
      dbf_tb.dut.u_window.first_beam_2[0][21],
      dbf_tb.dut.u_window.first_beam_2[0][22],
      dbf_tb.dut.u_window.first_beam_2[0][23],
      dbf_tb.dut.u_window.first_beam_2[0][24],
      dbf_tb.dut.u_window.first_beam_2[0][25],
      dbf_tb.dut.u_window.first_beam_2[0][26],
      dbf_tb.dut.u_window.first_beam_2[0][27],
      dbf_tb.dut.u_window.first_beam_2[0][28],
      dbf_tb.dut.u_window.first_beam_2[0][29],
      dbf_tb.dut.u_window.first_beam_2[0][2],
      dbf_tb.dut.u_window.first_beam_2[0][30],
      dbf_tb.dut.u_window.first_beam_2[0][31],
      dbf_tb.dut.u_window.first_beam_2[0][32],
      dbf_tb.dut.u_window.first_beam_2[0][33],
      dbf_tb.dut.u_window.first_beam_2[0][34],
      dbf_tb.dut.u_window.first_beam_2[0][35],
      dbf_tb.dut.u_window.first_beam_2[0][36],
      dbf_tb.dut.u_window.first_beam_2[0][37],
      dbf_tb.dut.u_window.first_beam_2[0][38],
      dbf_tb.dut.u_window.first_beam_2[0][39],
      dbf_tb.dut.u_window.first_beam_2[0][3],
      dbf_tb.dut.u_window.first_beam_2[0][40],
      dbf_tb.dut.u_window.first_beam_2[0][41],
      dbf_tb.dut.u_window.first_beam_2[0][42],
      dbf_tb.dut.u_window.first_beam_2[0][43],
      dbf_tb.dut.u_window.first_beam_2[0][44],
      dbf_tb.dut.u_window.first_beam_2[0][45],
      dbf_tb.dut.u_window.first_beam_2[0][46],
      dbf_tb.dut.u_window.first_beam_2[0][47],
      dbf_tb.dut.u_window.first_beam_2[0][4],
      dbf_tb.dut.u_window.first_beam_2[0][5],
      dbf_tb.dut.u_window.first_beam_2[0][6],
      dbf_tb.dut.u_window.first_beam_2[0][7],
      dbf_tb.dut.u_window.first_beam_2[0][8],
      dbf_tb.dut.u_window.first_beam_2[0][9],
      dbf_tb.dut.u_window.first_beam_2[1][0],
      dbf_tb.dut.u_window.first_beam_2[1][10],
      dbf_tb.dut.u_window.first_beam_2[1][11],
      dbf_tb.dut.u_window.first_beam_2[1][12],
      dbf_tb.dut.u_window.first_beam_2[1][13],
      dbf_tb.dut.u_window.first_beam_2[1][14],
      dbf_tb.dut.u_window.first_beam_2[1][15],
      dbf_tb.dut.u_window.first_beam_2[1][16],
      dbf_tb.dut.u_window.first_beam_2[1][17],
      dbf_tb.dut.u_window.first_beam_2[1][18],
      dbf_tb.dut.u_window.first_beam_2[1][19],
      dbf_tb.dut.u_window.first_beam_2[1][1],
      dbf_tb.dut.u_window.first_beam_2[1][20],
      dbf_tb.dut.u_window.first_beam_2[1][21],
      dbf_tb.dut.u_window.first_beam_2[1][22],
      dbf_tb.dut.u_window.first_beam_2[1][23],
      dbf_tb.dut.u_window.first_beam_2[1][24],
      dbf_tb.dut.u_window.first_beam_2[1][25],
      dbf_tb.dut.u_window.first_beam_2[1][26],
      dbf_tb.dut.u_window.first_beam_2[1][27],
      dbf_tb.dut.u_window.first_beam_2[1][28],
      dbf_tb.dut.u_window.first_beam_2[1][29],
      dbf_tb.dut.u_window.first_beam_2[1][2],
      dbf_tb.dut.u_window.first_beam_2[1][30],
      dbf_tb.dut.u_window.first_beam_2[1][31],
      dbf_tb.dut.u_window.first_beam_2[1][32],
      dbf_tb.dut.u_window.first_beam_2[1][33],
      dbf_tb.dut.u_window.first_beam_2[1][34],
      dbf_tb.dut.u_window.first_beam_2[1][35],
      dbf_tb.dut.u_window.first_beam_2[1][36],
      dbf_tb.dut.u_window.first_beam_2[1][37],
      dbf_tb.dut.u_window.first_beam_2[1][38],
      dbf_tb.dut.u_window.first_beam_2[1][39],
      dbf_tb.dut.u_window.first_beam_2[1][3],
      dbf_tb.dut.u_window.first_beam_2[1][40],
      dbf_tb.dut.u_window.first_beam_2[1][41],
      dbf_tb.dut.u_window.first_beam_2[1][42],
      dbf_tb.dut.u_window.first_beam_2[1][43],
      dbf_tb.dut.u_window.first_beam_2[1][44],
      dbf_tb.dut.u_window.first_beam_2[1][45],
      dbf_tb.dut.u_window.first_beam_2[1][46],
      dbf_tb.dut.u_window.first_beam_2[1][47],
      dbf_tb.dut.u_window.first_beam_2[1][4],
      dbf_tb.dut.u_window.first_beam_2[1][5],
      dbf_tb.dut.u_window.first_beam_2[1][6],
      dbf_tb.dut.u_window.first_beam_2[1][7],
      dbf_tb.dut.u_window.first_beam_2[1][8],
      dbf_tb.dut.u_window.first_beam_2[1][9]};
  logic [95:0] last_229;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_229 !== last_229) changes[229] <= changes[229] + 1;
    last_229 <= value_229;
  end

  // u_window.history_even[], 48 bits
  wire  [47:0] value_230 = {
      dbf_tb.dut.u_window.history_even[0],
      dbf_tb.dut.u_window.history_even[10],
      dbf_tb.dut.u_window.history_even[11],
      dbf_tb.dut.u_window.history_even[12],
      dbf_tb.dut.u_window.history_even[13],
      dbf_tb.dut.u_window.history_even[14],
      dbf_tb.dut.u_window.history_even[15],
      dbf_tb.dut.u_window.history_even[16],
      dbf_tb.dut.u_window.history_even[17],
      dbf_tb.dut.u_window.history_even[18],
      dbf_tb.dut.u_window.history_even[19],
      dbf_tb.dut.u_window.history_even[1],
      dbf_tb.dut.u_window.history_even[20],
      dbf_tb.dut.u_window.history_even[21],
      dbf_tb.dut.u_window.history_even[22],
      dbf_tb.dut.u_window.history_even[23],
      dbf_tb.dut.u_window.history_even[24],
      dbf_tb.dut.u_window.history_even[25],
      dbf_tb.dut.u_window.history_even[26],
      dbf_tb.dut.u_window.history_even[27],
      dbf_tb.dut.u_window.history_even[28],
      dbf_tb.dut.u_window.history_even[29],
      dbf_tb.dut.u_window.history_even[2],
      dbf_tb.dut.u_window.history_even[30],
      dbf_tb.dut.u_window.history_even[31],
      dbf_tb.dut.u_window.history_even[32],
      dbf_tb.dut.u_window.history_even[33],
      dbf_tb.dut.u_window.history_even[34],
      dbf_tb.dut.u_window.history_even[35],
      dbf_tb.dut.u_window.history_even[36],
      dbf_tb.dut.u_window.history_even[37],
      dbf_tb.dut.u_window.history_even[38],
      dbf_tb.dut.u_window.history_even[39],
      dbf_tb.dut.u_window.history_even[3],
      dbf_tb.dut.u_window.history_even[40],
      dbf_tb.dut.u_window.history_even[41],
      dbf_tb.dut.u_window.history_even[42],
      dbf_tb.dut.u_window.history_even[43],
      dbf_tb.dut.u_window.history_even[44],
      dbf_tb.dut.u_window.history_even[45],
      dbf_tb.dut.u_window.history_even[46],
      dbf_tb.dut.u_window.history_even[47],
      dbf_tb.dut.u_window.history_even[4],
      dbf_tb.dut.u_window.history_even[5],
      dbf_tb.dut.u_window.history_even[6],
      dbf_tb.dut.u_window.history_even[7],
      dbf_tb.dut.u_window.history_even[8],
      dbf_tb.dut.u_window.history_even[9]};
  logic [47:0] last_230;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_230 !== last_230) changes[230] <= changes[230] + 1;
    last_230 <= value_230;
  end

  // u_window.history_odd[], 48 bits
  wire  [47:0] value_231 = {
      dbf_tb.dut.u_window.history_odd[0],
      dbf_tb.dut.u_window.history_odd[10],
      dbf_tb.dut.u_window.history_odd[11],
      dbf_tb.dut.u_window.history_odd[12],
      dbf_tb.dut.u_window.history_odd[13],
      dbf_tb.dut.u_window.history_odd[14],
      dbf_tb.dut.u_window.history_odd[15],
      dbf_tb.dut.u_window.history_odd[16],
      dbf_tb.dut.u_window.history_odd[17],
      dbf_tb.dut.u_window.history_odd[18],
      dbf_tb.dut.u_window.history_odd[19],
      dbf_tb.dut.u_window.history_odd[1],
      dbf_tb.dut.u_window.history_odd[20],
      dbf_tb.dut.u_window.history_odd[21],
      dbf_tb.dut.u_window.history_odd[22],
      dbf_tb.dut.u_window.history_odd[23],
      dbf_tb.dut.u_window.history_odd[24],
      dbf_tb.dut.u_window.history_odd[25],
      dbf_tb.dut.u_window.history_odd[26],
      dbf_tb.dut.u_window.history_odd[27],
      dbf_tb.dut.u_window.history_odd[28],
      dbf_tb.dut.u_window.history_odd[29],
      dbf_tb.dut.u_window.history_odd[2],
      dbf_tb.dut.u_window.history_odd[30],
      dbf_tb.dut.u_window.history_odd[31],
      dbf_tb.dut.u_window.history_odd[32],
      dbf_tb.dut.u_window.history_odd[33],
      dbf_tb.dut.u_window.history_odd[34],
      dbf_tb.dut.u_window.history_odd[35],
      dbf_tb.dut.u_window.history_odd[36],
      dbf_tb.dut.u_window.history_odd[37],
      dbf_tb.dut.u_window.history_odd[38],
      dbf_tb.dut.u_window.history_odd[39],
      dbf_tb.dut.u_window.history_odd[3],
      dbf_tb.dut.u_window.history_odd[40],
      dbf_tb.dut.u_window.history_odd[41],
      dbf_tb.dut.u_window.history_odd[42],
      dbf_tb.dut.u_window.history_odd[43],
      dbf_tb.dut.u_window.history_odd[44],
      dbf_tb.dut.u_window.history_odd[45],
      dbf_tb.dut.u_window.history_odd[46],
      dbf_tb.dut.u_window.history_odd[47],
      dbf_tb.dut.u_window.history_odd[4],
      dbf_tb.dut.u_window.history_odd[5],
      dbf_tb.dut.u_window.history_odd[6],
      dbf_tb.dut.u_window.history_odd[7],
      dbf_tb.dut.u_window.history_odd[8],
      dbf_tb.dut.u_window.history_odd[9]};
  logic [47:0] last_231;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_231 !== last_231) changes[231] <= changes[231] + 1;
    last_231 <= value_231;
  end

  // u_window.history_odd_before[], 48 bits
  wire  [47:0] value_232 = {
      dbf_tb.dut.u_window.history_odd_before[0],
      dbf_tb.dut.u_window.history_odd_before[10],
      dbf_tb.dut.u_window.history_odd_before[11],
      dbf_tb.dut.u_window.history_odd_before[12],
      dbf_tb.dut.u_window.history_odd_before[13],
      dbf_tb.dut.u_window.history_odd_before[14],
      dbf_tb.dut.u_window.history_odd_before[15],
      dbf_tb.dut.u_window.history_odd_before[16],
      dbf_tb.dut.u_window.history_odd_before[17],
      dbf_tb.dut.u_window.history_odd_before[18],
      dbf_tb.dut.u_window.history_odd_before[19],
      dbf_tb.dut.u_window.history_odd_before[1],
      dbf_tb.dut.u_window.history_odd_before[20],
      dbf_tb.dut.u_window.history_odd_before[21],
      dbf_tb.dut.u_window.history_odd_before[22],
      dbf_tb.dut.u_window.history_odd_before[23],
      dbf_tb.dut.u_window.history_odd_before[24],
      dbf_tb.dut.u_window.history_odd_before[25],
      dbf_tb.dut.u_window.history_odd_before[26],
      dbf_tb.dut.u_window.history_odd_before[27],
      dbf_tb.dut.u_window.history_odd_before[28],
      dbf_tb.dut.u_window.history_odd_before[29],
      dbf_tb.dut.u_window.history_odd_before[2],
      dbf_tb.dut.u_window.history_odd_before[30],
      dbf_tb.dut.u_window.history_odd_before[31],
      dbf_tb.dut.u_window.history_odd_before[32],
      dbf_tb.dut.u_window.history_odd_before[33],
      dbf_tb.dut.u_window.history_odd_before[34],
      dbf_tb.dut.u_window.history_odd_before[35],
      dbf_tb.dut.u_window.history_odd_before[36],
      dbf_tb.dut.u_window.history_odd_before[37],
      dbf_tb.dut.u_window.history_odd_before[38],
      dbf_tb.dut.u_window.history_odd_before[39],
      dbf_tb.dut.u_window.history_odd_before[3],
      dbf_tb.dut.u_window.history_odd_before[40],
      dbf_tb.dut.u_window.history_odd_before[41],
      dbf_tb.dut.u_window.history_odd_before[42],
      dbf_tb.dut.u_window.history_odd_before[43],
      dbf_tb.dut.u_window.history_odd_before[44],
      dbf_tb.dut.u_window.history_odd_before[45],
      dbf_tb.dut.u_window.history_odd_before[46],
      dbf_tb.dut.u_window.history_odd_before[47],
      dbf_tb.dut.u_window.history_odd_before[4],
      dbf_tb.dut.u_window.history_odd_before[5],
      dbf_tb.dut.u_window.history_odd_before[6],
      dbf_tb.dut.u_window.history_odd_before[7],
      dbf_tb.dut.u_window.history_odd_before[8],
      dbf_tb.dut.u_window.history_odd_before[9]};
  logic [47:0] last_232;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_232 !== last_232) changes[232] <= changes[232] + 1;
    last_232 <= value_232;
  end

  // u_window.last_beam_63[], 48 bits
  wire  [47:0] value_233 = {
      dbf_tb.dut.u_window.last_beam_63[0],
      dbf_tb.dut.u_window.last_beam_63[10],
      dbf_tb.dut.u_window.last_beam_63[11],
      dbf_tb.dut.u_window.last_beam_63[12],
      dbf_tb.dut.u_window.last_beam_63[13],
      dbf_tb.dut.u_window.last_beam_63[14],
      dbf_tb.dut.u_window.last_beam_63[15],
      dbf_tb.dut.u_window.last_beam_63[16],
      dbf_tb.dut.u_window.last_beam_63[17],
      dbf_tb.dut.u_window.last_beam_63[18],
      dbf_tb.dut.u_window.last_beam_63[19],
      dbf_tb.dut.u_window.last_beam_63[1],
      dbf_tb.dut.u_window.last_beam_63[20],
      dbf_tb.dut.u_window.last_beam_63[21],
      dbf_tb.dut.u_window.last_beam_63[22],
      dbf_tb.dut.u_window.last_beam_63[23],
      dbf_tb.dut.u_window.last_beam_63[24],
      dbf_tb.dut.u_window.last_beam_63[25],
      dbf_tb.dut.u_window.last_beam_63[26],
      dbf_tb.dut.u_window.last_beam_63[27],
      dbf_tb.dut.u_window.last_beam_63[28],
      dbf_tb.dut.u_window.last_beam_63[29],
      dbf_tb.dut.u_window.last_beam_63[2],
      dbf_tb.dut.u_window.last_beam_63[30],
      dbf_tb.dut.u_window.last_beam_63[31],
      dbf_tb.dut.u_window.last_beam_63[32],
      dbf_tb.dut.u_window.last_beam_63[33],
      dbf_tb.dut.u_window.last_beam_63[34],
      dbf_tb.dut.u_window.last_beam_63[35],
      dbf_tb.dut.u_window.last_beam_63[36],
      dbf_tb.dut.u_window.last_beam_63[37],
      dbf_tb.dut.u_window.last_beam_63[38],
      dbf_tb.dut.u_window.last_beam_63[39],
      dbf_tb.dut.u_window.last_beam_63[3],
      dbf_tb.dut.u_window.last_beam_63[40],
      dbf_tb.dut.u_window.last_beam_63[41],
      dbf_tb.dut.u_window.last_beam_63[42],
      dbf_tb.dut.u_window.last_beam_63[43],
      dbf_tb.dut.u_window.last_beam_63[44],
      dbf_tb.dut.u_window.last_beam_63[45],
      dbf_tb.dut.u_window.last_beam_63[46],
      dbf_tb.dut.u_window.last_beam_63[47],
      dbf_tb.dut.u_window.last_beam_63[4],
      dbf_tb.dut.u_window.last_beam_63[5],
      dbf_tb.dut.u_window.last_beam_63[6],
      dbf_tb.dut.u_window.last_beam_63[7],
      dbf_tb.dut.u_window.last_beam_63[8],
      dbf_tb.dut.u_window.last_beam_63[9]};
  logic [47:0] last_233;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_233 !== last_233) changes[233] <= changes[233] + 1;
    last_233 <= value_233;
  end

  // u_window.trail[], 2 bits
  wire  [1:0] value_234 = {
      dbf_tb.dut.u_window.trail[0],
      dbf_tb.dut.u_window.trail[1]};
  logic [1:0] last_234;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_234 !== last_234) changes[234] <= changes[234] + 1;
    last_234 <= value_234;
  end

  // u_window.trail_gate[], 7 bits
  wire  [6:0] value_235 = {
      dbf_tb.dut.u_window.trail_gate[0],
      dbf_tb.dut.u_window.trail_gate[1],
      dbf_tb.dut.u_window.trail_gate[2],
      dbf_tb.dut.u_window.trail_gate[3],
      dbf_tb.dut.u_window.trail_gate[4],
      dbf_tb.dut.u_window.trail_gate[5],
      dbf_tb.dut.u_window.trail_gate[6]};
  logic [6:0] last_235;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_235 !== last_235) changes[235] <= changes[235] + 1;
    last_235 <= value_235;
  end

  // u_window.trail_set, 1 bits
  wire  [0:0] value_236 = {
      dbf_tb.dut.u_window.trail_set};
  logic [0:0] last_236;

  always @(negedge dbf_tb.core_clk) begin
    if (window && core_armed && value_236 !== last_236) changes[236] <= changes[236] + 1;
    last_236 <= value_236;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    $display("LOAD cycles core_clk %0d apb_clk %0d", core_cycles, apb_cycles);
    $display("LOAD group gen_bank[0].u_bank.read_data[] 55 core_clk %0d %0d", changes[0], core_cycles);
    $display("LOAD group gen_bank[1].u_bank.read_data[] 55 core_clk %0d %0d", changes[1], core_cycles);
    $display("LOAD group gen_bank[2].u_bank.read_data[] 55 core_clk %0d %0d", changes[2], core_cycles);
    $display("LOAD group gen_bank[3].u_bank.read_data[] 55 core_clk %0d %0d", changes[3], core_cycles);
    $display("LOAD group gen_bank[4].u_bank.read_data[] 55 core_clk %0d %0d", changes[4], core_cycles);
    $display("LOAD group gen_bank[5].u_bank.read_data[] 55 core_clk %0d %0d", changes[5], core_cycles);
    $display("LOAD group gen_bank[6].u_bank.read_data[] 55 core_clk %0d %0d", changes[6], core_cycles);
    $display("LOAD group gen_bank[7].u_bank.read_data[] 55 core_clk %0d %0d", changes[7], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.error_bank[] 3 core_clk %0d %0d", changes[8], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.error_double 1 core_clk %0d %0d", changes[9], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.error_single 1 core_clk %0d %0d", changes[10], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.error_word[] 10 core_clk %0d %0d", changes[11], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.fetch_address[] 10 core_clk %0d %0d", changes[12], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.fetch_correction_im[] 8 core_clk %0d %0d", changes[13], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.fetch_correction_re[] 8 core_clk %0d %0d", changes[14], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.fetch_first 1 core_clk %0d %0d", changes[15], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.fetch_slot[] 2 core_clk %0d %0d", changes[16], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.fetch_valid 1 core_clk %0d %0d", changes[17], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.flip_bit_a[] 6 core_clk %0d %0d", changes[18], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.flip_bit_b[] 6 core_clk %0d %0d", changes[19], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.flip_both 1 core_clk %0d %0d", changes[20], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.gate_diff_im[] 26 core_clk %0d %0d", changes[21], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.gate_diff_re[] 26 core_clk %0d %0d", changes[22], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.gate_leave_im[] 17 core_clk %0d %0d", changes[23], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.gate_leave_re[] 17 core_clk %0d %0d", changes[24], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.inject_now 1 core_clk %0d %0d", changes[25], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.input_address[] 10 core_clk %0d %0d", changes[26], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.input_diff_im[] 27 core_clk %0d %0d", changes[27], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.input_diff_re[] 27 core_clk %0d %0d", changes[28], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.input_slot[] 2 core_clk %0d %0d", changes[29], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.input_valid 1 core_clk %0d %0d", changes[30], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.input_word[] 55 core_clk %0d %0d", changes[31], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.issue_count[] 5 core_clk %0d %0d", changes[32], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.issue_gate[] 7 core_clk %0d %0d", changes[33], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.issue_valid 1 core_clk %0d %0d", changes[34], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.product_address[] 10 core_clk %0d %0d", changes[35], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.product_slot[] 2 core_clk %0d %0d", changes[36], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.product_valid 1 core_clk %0d %0d", changes[37], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.scale_address[] 10 core_clk %0d %0d", changes[38], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.scale_slot[] 2 core_clk %0d %0d", changes[39], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.scale_term_im[] 19 core_clk %0d %0d", changes[40], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.scale_term_re[] 19 core_clk %0d %0d", changes[41], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.scale_valid 1 core_clk %0d %0d", changes[42], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.sum_address[] 10 core_clk %0d %0d", changes[43], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.sum_im[] 33 core_clk %0d %0d", changes[44], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.sum_re[] 33 core_clk %0d %0d", changes[45], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.sum_slot[] 2 core_clk %0d %0d", changes[46], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.sum_twiddle_im[] 16 core_clk %0d %0d", changes[47], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.sum_twiddle_re[] 16 core_clk %0d %0d", changes[48], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.sum_valid 1 core_clk %0d %0d", changes[49], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.u_cmul.product_ii[] 49 core_clk %0d %0d", changes[50], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.u_cmul.product_ir[] 49 core_clk %0d %0d", changes[51], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.u_cmul.product_ri[] 49 core_clk %0d %0d", changes[52], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.u_cmul.product_rr[] 49 core_clk %0d %0d", changes[53], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.u_cmul.result_im[] 24 core_clk %0d %0d", changes[54], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.u_cmul.result_re[] 24 core_clk %0d %0d", changes[55], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.update_address[] 10 core_clk %0d %0d", changes[56], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.update_slot[] 2 core_clk %0d %0d", changes[57], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.update_valid 1 core_clk %0d %0d", changes[58], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.write_address[] 10 core_clk %0d %0d", changes[59], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.write_clear 1 core_clk %0d %0d", changes[60], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.write_slot[] 2 core_clk %0d %0d", changes[61], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.write_valid 1 core_clk %0d %0d", changes[62], core_cycles);
    $display("LOAD group gen_lane[0].u_lane.write_word[] 55 core_clk %0d %0d", changes[63], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.error_bank[] 3 core_clk %0d %0d", changes[64], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.error_double 1 core_clk %0d %0d", changes[65], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.error_single 1 core_clk %0d %0d", changes[66], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.error_word[] 10 core_clk %0d %0d", changes[67], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.fetch_address[] 10 core_clk %0d %0d", changes[68], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.fetch_correction_im[] 8 core_clk %0d %0d", changes[69], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.fetch_correction_re[] 8 core_clk %0d %0d", changes[70], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.fetch_first 1 core_clk %0d %0d", changes[71], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.fetch_slot[] 2 core_clk %0d %0d", changes[72], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.fetch_valid 1 core_clk %0d %0d", changes[73], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.flip_bit_a[] 6 core_clk %0d %0d", changes[74], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.flip_bit_b[] 6 core_clk %0d %0d", changes[75], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.flip_both 1 core_clk %0d %0d", changes[76], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.gate_diff_im[] 26 core_clk %0d %0d", changes[77], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.gate_diff_re[] 26 core_clk %0d %0d", changes[78], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.gate_leave_im[] 17 core_clk %0d %0d", changes[79], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.gate_leave_re[] 17 core_clk %0d %0d", changes[80], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.inject_now 1 core_clk %0d %0d", changes[81], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.input_address[] 10 core_clk %0d %0d", changes[82], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.input_diff_im[] 27 core_clk %0d %0d", changes[83], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.input_diff_re[] 27 core_clk %0d %0d", changes[84], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.input_slot[] 2 core_clk %0d %0d", changes[85], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.input_valid 1 core_clk %0d %0d", changes[86], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.input_word[] 55 core_clk %0d %0d", changes[87], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.issue_count[] 5 core_clk %0d %0d", changes[88], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.issue_gate[] 7 core_clk %0d %0d", changes[89], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.issue_valid 1 core_clk %0d %0d", changes[90], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.product_address[] 10 core_clk %0d %0d", changes[91], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.product_slot[] 2 core_clk %0d %0d", changes[92], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.product_valid 1 core_clk %0d %0d", changes[93], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.scale_address[] 10 core_clk %0d %0d", changes[94], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.scale_slot[] 2 core_clk %0d %0d", changes[95], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.scale_term_im[] 19 core_clk %0d %0d", changes[96], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.scale_term_re[] 19 core_clk %0d %0d", changes[97], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.scale_valid 1 core_clk %0d %0d", changes[98], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.sum_address[] 10 core_clk %0d %0d", changes[99], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.sum_im[] 33 core_clk %0d %0d", changes[100], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.sum_re[] 33 core_clk %0d %0d", changes[101], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.sum_slot[] 2 core_clk %0d %0d", changes[102], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.sum_twiddle_im[] 16 core_clk %0d %0d", changes[103], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.sum_twiddle_re[] 16 core_clk %0d %0d", changes[104], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.sum_valid 1 core_clk %0d %0d", changes[105], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.u_cmul.product_ii[] 49 core_clk %0d %0d", changes[106], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.u_cmul.product_ir[] 49 core_clk %0d %0d", changes[107], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.u_cmul.product_ri[] 49 core_clk %0d %0d", changes[108], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.u_cmul.product_rr[] 49 core_clk %0d %0d", changes[109], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.u_cmul.result_im[] 24 core_clk %0d %0d", changes[110], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.u_cmul.result_re[] 24 core_clk %0d %0d", changes[111], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.update_address[] 10 core_clk %0d %0d", changes[112], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.update_slot[] 2 core_clk %0d %0d", changes[113], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.update_valid 1 core_clk %0d %0d", changes[114], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.write_address[] 10 core_clk %0d %0d", changes[115], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.write_clear 1 core_clk %0d %0d", changes[116], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.write_slot[] 2 core_clk %0d %0d", changes[117], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.write_valid 1 core_clk %0d %0d", changes[118], core_cycles);
    if (LANES > 1) $display("LOAD group gen_lane[1].u_lane.write_word[] 55 core_clk %0d %0d", changes[119], core_cycles);
    $display("LOAD group u_apb_reset_sync.stage1 1 apb_clk %0d %0d", changes[120], apb_cycles);
    $display("LOAD group u_apb_reset_sync.stage2 1 apb_clk %0d %0d", changes[121], apb_cycles);
    $display("LOAD group u_beam_out.count[] 3 core_clk %0d %0d", changes[122], core_cycles);
    $display("LOAD group u_beam_out.entry[][] 304 core_clk %0d %0d", changes[123], core_cycles);
    $display("LOAD group u_beam_out.read_pointer[] 2 core_clk %0d %0d", changes[124], core_cycles);
    $display("LOAD group u_beam_out.stall 1 core_clk %0d %0d", changes[125], core_cycles);
    $display("LOAD group u_beam_out.take_expect 1 core_clk %0d %0d", changes[126], core_cycles);
    $display("LOAD group u_beam_out.write_pointer[] 2 core_clk %0d %0d", changes[127], core_cycles);
    $display("LOAD group u_core_reset_sync.stage1 1 core_clk %0d %0d", changes[128], core_cycles);
    $display("LOAD group u_core_reset_sync.stage2 1 core_clk %0d %0d", changes[129], core_cycles);
    $display("LOAD group u_regs.command[] 81 core_clk %0d %0d", changes[130], core_cycles);
    $display("LOAD group u_regs.command_valid 1 core_clk %0d %0d", changes[131], core_cycles);
    $display("LOAD group u_regs.config_hold[] 81 apb_clk %0d %0d", changes[132], apb_cycles);
    $display("LOAD group u_regs.config_launch 1 apb_clk %0d %0d", changes[133], apb_cycles);
    $display("LOAD group u_regs.config_load 1 apb_clk %0d %0d", changes[134], apb_cycles);
    $display("LOAD group u_regs.config_request 1 apb_clk %0d %0d", changes[135], apb_cycles);
    $display("LOAD group u_regs.config_seen 1 core_clk %0d %0d", changes[136], core_cycles);
    $display("LOAD group u_regs.configured 1 core_clk %0d %0d", changes[137], core_cycles);
    $display("LOAD group u_regs.ctrl_enable 1 apb_clk %0d %0d", changes[138], apb_cycles);
    $display("LOAD group u_regs.inject_beam[] 6 apb_clk %0d %0d", changes[139], apb_cycles);
    $display("LOAD group u_regs.inject_bit_a[] 6 apb_clk %0d %0d", changes[140], apb_cycles);
    $display("LOAD group u_regs.inject_bit_b[] 6 apb_clk %0d %0d", changes[141], apb_cycles);
    $display("LOAD group u_regs.inject_both 1 apb_clk %0d %0d", changes[142], apb_cycles);
    $display("LOAD group u_regs.inject_gate[] 7 apb_clk %0d %0d", changes[143], apb_cycles);
    $display("LOAD group u_regs.offset[] 24 apb_clk %0d %0d", changes[144], apb_cycles);
    $display("LOAD group u_regs.pending_clear_beam_stall 1 apb_clk %0d %0d", changes[145], apb_cycles);
    $display("LOAD group u_regs.pending_clear_counts 1 apb_clk %0d %0d", changes[146], apb_cycles);
    $display("LOAD group u_regs.pending_clear_ecc_fatal 1 apb_clk %0d %0d", changes[147], apb_cycles);
    $display("LOAD group u_regs.pending_clear_frame_error 1 apb_clk %0d %0d", changes[148], apb_cycles);
    $display("LOAD group u_regs.pending_command 1 apb_clk %0d %0d", changes[149], apb_cycles);
    $display("LOAD group u_regs.pending_inject_arm 1 apb_clk %0d %0d", changes[150], apb_cycles);
    $display("LOAD group u_regs.pending_restart 1 apb_clk %0d %0d", changes[151], apb_cycles);
    $display("LOAD group u_regs.read_data[] 32 apb_clk %0d %0d", changes[152], apb_cycles);
    $display("LOAD group u_regs.read_error 1 apb_clk %0d %0d", changes[153], apb_cycles);
    $display("LOAD group u_regs.reload_request 1 core_clk %0d %0d", changes[154], core_cycles);
    $display("LOAD group u_regs.slope[] 24 apb_clk %0d %0d", changes[155], apb_cycles);
    $display("LOAD group u_regs.status_copy[] 53 apb_clk %0d %0d", changes[156], apb_cycles);
    $display("LOAD group u_regs.status_hold[] 53 core_clk %0d %0d", changes[157], core_cycles);
    $display("LOAD group u_regs.status_launch 1 core_clk %0d %0d", changes[158], core_cycles);
    $display("LOAD group u_regs.status_load 1 core_clk %0d %0d", changes[159], core_cycles);
    $display("LOAD group u_regs.status_request 1 core_clk %0d %0d", changes[160], core_cycles);
    $display("LOAD group u_regs.status_seen 1 apb_clk %0d %0d", changes[161], apb_cycles);
    $display("LOAD group u_regs.u_config_ack_sync.stage1 1 apb_clk %0d %0d", changes[162], apb_cycles);
    $display("LOAD group u_regs.u_config_ack_sync.stage2 1 apb_clk %0d %0d", changes[163], apb_cycles);
    $display("LOAD group u_regs.u_config_request_sync.stage1 1 core_clk %0d %0d", changes[164], core_cycles);
    $display("LOAD group u_regs.u_config_request_sync.stage2 1 core_clk %0d %0d", changes[165], core_cycles);
    $display("LOAD group u_regs.u_reload_sync.stage1 1 apb_clk %0d %0d", changes[166], apb_cycles);
    $display("LOAD group u_regs.u_reload_sync.stage2 1 apb_clk %0d %0d", changes[167], apb_cycles);
    $display("LOAD group u_regs.u_status_ack_sync.stage1 1 core_clk %0d %0d", changes[168], core_cycles);
    $display("LOAD group u_regs.u_status_ack_sync.stage2 1 core_clk %0d %0d", changes[169], core_cycles);
    $display("LOAD group u_regs.u_status_request_sync.stage1 1 apb_clk %0d %0d", changes[170], apb_cycles);
    $display("LOAD group u_regs.u_status_request_sync.stage2 1 apb_clk %0d %0d", changes[171], apb_cycles);
    $display("LOAD group u_sample_in.sample_ready 1 core_clk %0d %0d", changes[172], core_cycles);
    $display("LOAD group u_seq.clear_count[] 10 core_clk %0d %0d", changes[173], core_cycles);
    $display("LOAD group u_seq.clear_tail 1 core_clk %0d %0d", changes[174], core_cycles);
    $display("LOAD group u_seq.config_enable 1 core_clk %0d %0d", changes[175], core_cycles);
    $display("LOAD group u_seq.config_loaded 1 core_clk %0d %0d", changes[176], core_cycles);
    $display("LOAD group u_seq.config_offset[] 24 core_clk %0d %0d", changes[177], core_cycles);
    $display("LOAD group u_seq.config_slope[] 24 core_clk %0d %0d", changes[178], core_cycles);
    $display("LOAD group u_seq.disable_pending 1 core_clk %0d %0d", changes[179], core_cycles);
    $display("LOAD group u_seq.ecc_double[] 16 core_clk %0d %0d", changes[180], core_cycles);
    $display("LOAD group u_seq.ecc_fatal 1 core_clk %0d %0d", changes[181], core_cycles);
    $display("LOAD group u_seq.ecc_last[] 14 core_clk %0d %0d", changes[182], core_cycles);
    $display("LOAD group u_seq.ecc_single[] 16 core_clk %0d %0d", changes[183], core_cycles);
    $display("LOAD group u_seq.fatal_pending 1 core_clk %0d %0d", changes[184], core_cycles);
    $display("LOAD group u_seq.frame_error 1 core_clk %0d %0d", changes[185], core_cycles);
    $display("LOAD group u_seq.framed 1 core_clk %0d %0d", changes[186], core_cycles);
    $display("LOAD group u_seq.freeze 1 core_clk %0d %0d", changes[187], core_cycles);
    $display("LOAD group u_seq.gate_count[] 7 core_clk %0d %0d", changes[188], core_cycles);
    $display("LOAD group u_seq.inject_armed 1 core_clk %0d %0d", changes[189], core_cycles);
    $display("LOAD group u_seq.inject_beam[] 6 core_clk %0d %0d", changes[190], core_cycles);
    $display("LOAD group u_seq.inject_bit_a[] 6 core_clk %0d %0d", changes[191], core_cycles);
    $display("LOAD group u_seq.inject_bit_b[] 6 core_clk %0d %0d", changes[192], core_cycles);
    $display("LOAD group u_seq.inject_both 1 core_clk %0d %0d", changes[193], core_cycles);
    $display("LOAD group u_seq.inject_gate[] 7 core_clk %0d %0d", changes[194], core_cycles);
    $display("LOAD group u_seq.issue_gate[] 7 core_clk %0d %0d", changes[195], core_cycles);
    $display("LOAD group u_seq.pulse_count[] 7 core_clk %0d %0d", changes[196], core_cycles);
    $display("LOAD group u_seq.restart_enable 1 core_clk %0d %0d", changes[197], core_cycles);
    $display("LOAD group u_seq.restart_offset[] 24 core_clk %0d %0d", changes[198], core_cycles);
    $display("LOAD group u_seq.restart_slope[] 24 core_clk %0d %0d", changes[199], core_cycles);
    $display("LOAD group u_seq.restart_staged 1 core_clk %0d %0d", changes[200], core_cycles);
    $display("LOAD group u_seq.rotation[] 2 core_clk %0d %0d", changes[201], core_cycles);
    $display("LOAD group u_seq.start_pipe[] 6 core_clk %0d %0d", changes[202], core_cycles);
    $display("LOAD group u_seq.state[] 2 core_clk %0d %0d", changes[203], core_cycles);
    $display("LOAD group u_seq.work_count[] 7 core_clk %0d %0d", changes[204], core_cycles);
    $display("LOAD group u_steer.capture_data[] 64 core_clk %0d %0d", changes[205], core_cycles);
    $display("LOAD group u_steer.capture_gate[] 7 core_clk %0d %0d", changes[206], core_cycles);
    $display("LOAD group u_steer.capture_leave_zero 1 core_clk %0d %0d", changes[207], core_cycles);
    $display("LOAD group u_steer.diff_im_high[] 18 core_clk %0d %0d", changes[208], core_cycles);
    $display("LOAD group u_steer.diff_re_high[] 18 core_clk %0d %0d", changes[209], core_cycles);
    $display("LOAD group u_steer.new_base[] 24 core_clk %0d %0d", changes[210], core_cycles);
    $display("LOAD group u_steer.new_step[] 24 core_clk %0d %0d", changes[211], core_cycles);
    $display("LOAD group u_steer.out_leave_im[] 17 core_clk %0d %0d", changes[212], core_cycles);
    $display("LOAD group u_steer.out_leave_re[] 17 core_clk %0d %0d", changes[213], core_cycles);
    $display("LOAD group u_steer.phase[] 10 core_clk %0d %0d", changes[214], core_cycles);
    $display("LOAD group u_steer.rotated[] 17 core_clk %0d %0d", changes[215], core_cycles);
    $display("LOAD group u_steer.sample_i[] 16 core_clk %0d %0d", changes[216], core_cycles);
    $display("LOAD group u_steer.sample_q[] 16 core_clk %0d %0d", changes[217], core_cycles);
    $display("LOAD group u_steer.stage[] 7 core_clk %0d %0d", changes[218], core_cycles);
    $display("LOAD group u_steer.turn_cosine[] 16 core_clk %0d %0d", changes[219], core_cycles);
    $display("LOAD group u_steer.turn_sine[] 16 core_clk %0d %0d", changes[220], core_cycles);
    $display("LOAD group u_window.arrive_even[] 48 core_clk %0d %0d", changes[221], core_cycles);
    $display("LOAD group u_window.arrive_gate[] 7 core_clk %0d %0d", changes[222], core_cycles);
    $display("LOAD group u_window.arrive_odd[] 48 core_clk %0d %0d", changes[223], core_cycles);
    $display("LOAD group u_window.arrive_pair[] 5 core_clk %0d %0d", changes[224], core_cycles);
    $display("LOAD group u_window.arrive_valid 1 core_clk %0d %0d", changes[225], core_cycles);
    $display("LOAD group u_window.edge_set 1 core_clk %0d %0d", changes[226], core_cycles);
    $display("LOAD group u_window.first_beam_0[][] 96 core_clk %0d %0d", changes[227], core_cycles);
    $display("LOAD group u_window.first_beam_1[][] 96 core_clk %0d %0d", changes[228], core_cycles);
    $display("LOAD group u_window.first_beam_2[][] 96 core_clk %0d %0d", changes[229], core_cycles);
    $display("LOAD group u_window.history_even[] 48 core_clk %0d %0d", changes[230], core_cycles);
    $display("LOAD group u_window.history_odd[] 48 core_clk %0d %0d", changes[231], core_cycles);
    $display("LOAD group u_window.history_odd_before[] 48 core_clk %0d %0d", changes[232], core_cycles);
    $display("LOAD group u_window.last_beam_63[] 48 core_clk %0d %0d", changes[233], core_cycles);
    $display("LOAD group u_window.trail[] 2 core_clk %0d %0d", changes[234], core_cycles);
    $display("LOAD group u_window.trail_gate[] 7 core_clk %0d %0d", changes[235], core_cycles);
    $display("LOAD group u_window.trail_set 1 core_clk %0d %0d", changes[236], core_cycles);
  end

endmodule

bind dbf_tb dbf_load_count u_load_count ();
