// ============================================================================
// dbf_disable_tb.sv
// Disable swept across the first beat of a pulse
// ============================================================================

`timescale 1ns / 1ps

module dbf_disable_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int     LANES          = `DBF_LANES;
  localparam int     GATES          = 128;
  localparam int     PAIRS          = 32;
  localparam real    APB_PHASE      = 3.19;
  localparam int     CLEAR_CYCLES   = 1024;
  localparam int     STATUS_REFRESH = 20;
  localparam int     READY_LIMIT    = 1000;
  localparam longint QUIET_CYCLES   = 2000;
  localparam int     WAIT_LIMIT     = 40000;

  // Sweep of 8 core cycles each side in quarter steps, and the beats
  // discarded ahead of the framing beat
  localparam int     STEPS          = 32;
  localparam int     POINTS         = 2 * STEPS;
  localparam int     DISCARDS       = 28;

  localparam bit [11:0] REG_ID     = 12'h000;
  localparam bit [11:0] REG_CTRL   = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;

  localparam bit [31:0] ID_BASE = 32'hDBF0_0200;

  // STATUS bits
  localparam int RUNNING     = 0;
  localparam int CONFIG_BUSY = 8;

  // Outcomes of a sweep point
  localparam int REFUSED = 0;
  localparam int WHOLE   = 1;
  localparam int SHORT   = 2;

  localparam string OUTCOME_NAMES [3] = '{"refused", "whole", "short"};

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk     = 0;
  logic        apb_clk      = 0;
  logic        core_rst_n   = 1;
  logic        apb_rst_n    = 1;
  logic        sample_valid = 0;
  logic        sample_first = 0;
  logic [63:0] sample_data  = '0;
  logic        beam_ready   = 1;
  logic        apb_psel     = 0;
  logic        apb_penable  = 0;
  logic        apb_pwrite   = 0;
  logic [11:0] apb_paddr    = '0;
  logic [31:0] apb_pwdata   = '0;
  logic        scan_en      = 0;
  logic        scan_mode    = 0;
  logic [7:0]  scan_in      = '0;

  wire         sample_ready;
  wire         beam_valid;
  wire  [63:0] beam_data;
  wire  [6:0]  beam_gate;
  wire  [4:0]  beam_pair;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  dbf dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .beam_valid   (beam_valid),
    .beam_ready   (beam_ready),
    .beam_data    (beam_data),
    .beam_gate    (beam_gate),
    .beam_pair    (beam_pair),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string           test_name    = "";
  int              error_count  = 0;
  bit              run_over     = 0;
  real             core_period  = 8.33;
  real             apb_period   = 20.0;
  real             apb_stretch  = 0;

  // The calling process runs on after $finish in Verilator, so the sweep
  // loops also stop on run_over
  function automatic void end_run(string reason);
    if (run_over) return;
    run_over = 1;
    if (error_count == 0 && reason == "") $display("BENCH PASS");
    else $display("BENCH FAIL  test %s, %0d error(s)%s", test_name, error_count, reason);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (run_over) return;
    error_count++;
    $display("%12.2f ns  ERROR  %s", $realtime, message);
  endfunction

  function automatic string sweep_name(bit framing);
    if (framing) return "framed";
    return "framing";
  endfunction

  function automatic string signed_text(real value);
    return $sformatf("%s%.3f", value < 0 ? "-" : "+", value < 0 ? -value : value);
  endfunction

  function automatic real reset_hold();
    return (apb_period > core_period) ? 4.0 * apb_period : 4.0 * core_period;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  real complete_time = 0;

  // PREADY and PRDATA are sampled half a cycle before the edge at which the
  // access phase completes
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] rdata);
    bit ready;
    bit error;
    int waited;
    @(negedge apb_clk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'd0;
    @(negedge apb_clk);
    apb_penable = 1;
    waited      = 0;
    forever begin
      ready = apb_pready;
      error = apb_pslverr;
      rdata = apb_prdata;
      @(posedge apb_clk);
      complete_time = $realtime;
      waited++;
      if (ready === 1'b1 || waited >= READY_LIMIT) break;
      @(negedge apb_clk);
    end
    #0.1;
    apb_psel    = 0;
    apb_penable = 0;
    if (ready !== 1'b1) fail($sformatf("APB access to 0x%03h never completed", address));
    else if (error !== 1'b0) fail($sformatf("APB access to 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    apb_access(1, address, data, rdata);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    apb_access(0, address, 0, data);
  endtask

  task automatic wait_config();
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[CONFIG_BUSY] && polls < 200);
    if (status[CONFIG_BUSY]) fail("CONFIG_BUSY never cleared");
  endtask

  // Status refresh of 20 apb_clk cycles, plus the synchronizers
  task automatic settle();
    repeat (STATUS_REFRESH + 2) @(posedge apb_clk);
    repeat (4) @(posedge core_clk);
  endtask

  // Completes a write at done_time. The high phase of apb_clk ahead of the
  // setup phase is stretched by less than one period, which only slows the
  // clock, so the write lands at any chosen phase to core_clk.
  task automatic write_at(input bit [11:0] address, input bit [31:0] data, input real done_time);
    real stretch;
    @(negedge apb_clk);
    stretch = done_time - 2.5 * apb_period - $realtime;
    while (stretch >= apb_period) begin
      @(negedge apb_clk);
      stretch = done_time - 2.5 * apb_period - $realtime;
    end
    if (stretch < 0) fail($sformatf("write at %.3f ns placed too close to the present", done_time));
    else apb_stretch = stretch;
    apb_write(address, data);
    if (complete_time < done_time - 0.01 || complete_time > done_time + 0.01)
      fail($sformatf("write completed at %.3f ns, placed at %.3f ns", complete_time, done_time));
  endtask

  // ==========================================================================
  // Sample and beam links
  // ==========================================================================

  // A discard is queued as pulse -1
  typedef struct {
    int          pulse;
    int          gate;
    logic [63:0] data;
  } beat_t;

  beat_t  send_q [$];
  longint core_cycle     = 0;
  real    core_edge_time = 0;
  int     taken [4];
  longint take_edge [4][GATES];
  longint last_take      = 0;
  int     pairs_seen     = 0;

  always @(negedge core_clk) begin
    if (send_q.size() > 0) begin
      sample_valid = 1;
      sample_first = send_q[0].pulse >= 0 && send_q[0].gate == 0;
      sample_data  = send_q[0].data;
    end else begin
      sample_valid = 0;
      sample_first = 0;
      sample_data  = '0;
    end
  end

  // Pairs come out in the order of the gates taken, and each gate sends
  // pairs 1 to 31, then 0
  function automatic void check_pair();
    int gate;
    int pair;
    gate = (pairs_seen / PAIRS) % GATES;
    pair = (pairs_seen % PAIRS + 1) % PAIRS;
    if (beam_gate !== 7'(gate) || beam_pair !== 5'(pair))
      fail($sformatf("pair %0d: gate %0d pair %0d, expected gate %0d pair %0d", pairs_seen, beam_gate,
                     beam_pair, gate, pair));
    pairs_seen++;
  endfunction

  function automatic void take_beat();
    beat_t beat;
    beat = send_q.pop_front();
    taken[beat.pulse + 1]++;
    take_edge[beat.pulse + 1][beat.gate] = core_cycle;
    last_take = core_cycle;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (core_rst_n && !run_over) begin
      if (beam_valid === 1'b1 && beam_ready) check_pair();
      if (sample_valid && sample_ready === 1'b1) take_beat();
    end
  end

  function automatic real edge_time(longint edge_number);
    return core_edge_time + real'(edge_number - core_cycle) * core_period;
  endfunction

  task automatic queue_pulse(input int pulse, input int first_gate = 0);
    for (int gate = first_gate; gate < GATES; gate++)
      send_q.push_back('{pulse, gate, {32'(pulse), 32'(gate)}});
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  // Returns the edge at which the given beat was taken, or -1
  task automatic wait_taken(input int pulse, input int gate, output longint edge_number);
    int waited;
    waited = 0;
    while (take_edge[pulse + 1][gate] < 0 && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      #0.1;
      waited++;
    end
    edge_number = take_edge[pulse + 1][gate];
    if (edge_number < 0) fail($sformatf("pulse %0d gate %0d never taken", pulse, gate));
  endtask

  // Waits until no beat has been taken for QUIET_CYCLES, by which time the
  // last gate's pairs are out as well
  task automatic wait_quiet();
    while (core_cycle - last_take < QUIET_CYCLES) begin
      @(posedge core_clk);
      #0.1;
    end
  endtask

  // ==========================================================================
  // Start and restart
  // ==========================================================================

  task automatic power_up();
    bit [31:0] id;
    #1;
    core_rst_n = 0;
    apb_rst_n  = 0;
    #(reset_hold() + 23.1);
    core_rst_n = 1;
    apb_rst_n  = 1;
    apb_read(REG_ID, id);
    if (id != (ID_BASE | LANES)) fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_BASE | LANES));
    wait_cycles(CLEAR_CYCLES + 100);
  endtask

  // ENABLE written 1 on the disabled block restarts it, with the point's
  // beats offered through the drain and the clear
  task automatic start_point(input bit framing, input int pulses);
    send_q.delete();
    foreach (taken[slot]) begin
      taken[slot] = 0;
      foreach (take_edge[slot][gate]) take_edge[slot][gate] = -1;
    end
    pairs_seen = 0;
    if (!framing) queue_pulse(-1, GATES - DISCARDS);
    for (int pulse = 0; pulse < pulses; pulse++) queue_pulse(pulse);
    apb_write(REG_CTRL, 1);
    wait_config();
  endtask

  task automatic expect_stopped(input string what);
    bit [31:0] data;
    settle();
    apb_read(REG_STATUS, data);
    if (data[RUNNING]) fail($sformatf("%s: STATUS 0x%08h, RUNNING still set", what, data));
    apb_read(REG_CTRL, data);
    if (data != 0) fail($sformatf("%s: CTRL reads 0x%08h", what, data));
  endtask

  // ==========================================================================
  // Sweep point
  // ==========================================================================

  // On this bench a write that completes two apb_clk cycles plus 3 to 4 core
  // periods before an edge reaches the core in the cycle that ends at that
  // edge. The sweep is centred there, and every point lies an odd number of
  // eighth periods off the centre, so the request never changes at a core
  // edge.
  function automatic real command_lead();
    return 2.0 * apb_period + 3.5 * core_period;
  endfunction

  // Framed: pulse 0 runs, and the write is aimed at the edge that takes
  // pulse 1's gate-0 beat. Unframed: the write is aimed at the edge that
  // takes the framing beat, pulse 0's gate 0, behind the discards. The
  // target pulse must be refused whole or run to gate 127, and nothing
  // after it may be taken.
  task automatic run_point(input bit framing, input int step, output int outcome);
    real    offset;
    longint first_edge;
    longint second_edge;
    longint target_edge;
    longint cadence;
    int     target;
    int     gates;
    int     pairs;
    int     processed;
    string  what;
    bit [31:0] status;

    offset = (real'(step) + 0.5) / 4.0;
    what   = $sformatf("%s write at %s core cycles", sweep_name(framing), signed_text(offset));
    start_point(framing, 3);

    // Edge of the target beat from the cadence of the beats before it
    if (framing) begin
      wait_taken(0, 10, first_edge);
      settle();
      apb_read(REG_STATUS, status);
      if (!status[RUNNING]) fail($sformatf("%s: STATUS 0x%08h in pulse 0, RUNNING clear", what, status));
      wait_taken(0, GATES - 3, first_edge);
      wait_taken(0, GATES - 2, second_edge);
      cadence     = second_edge - first_edge;
      target_edge = second_edge + 2 * cadence;
      target      = 1;
    end else begin
      wait_taken(-1, GATES - DISCARDS, first_edge);
      wait_taken(-1, GATES - DISCARDS + 1, second_edge);
      cadence     = second_edge - first_edge;
      target_edge = first_edge + DISCARDS * cadence;
      target      = 0;
    end
    if (run_over) return;

    write_at(REG_CTRL, 0, edge_time(target_edge) - command_lead() + offset * core_period);
    wait_quiet();

    // Outcome
    gates     = taken[target + 1];
    processed = gates + (framing ? taken[1] : 0);
    pairs     = pairs_seen - (processed - gates) * PAIRS;
    if (framing && taken[1] != GATES) fail($sformatf("%s: pulse 0 ran %0d of 128 gates", what, taken[1]));
    if (gates == 0) outcome = REFUSED;
    else if (gates == GATES) outcome = WHOLE;
    else outcome = SHORT;
    if (outcome == SHORT)
      fail($sformatf("%s: pulse %0d ran %0d of 128 gates, %0d pairs", what, target, gates, pairs));
    if (taken[target + 2] != 0)
      fail($sformatf("%s: %0d beats of pulse %0d taken after pulse %0d", what, taken[target + 2], target + 1,
                     target));
    if (gates != 0 && take_edge[target + 1][0] != target_edge)
      fail($sformatf("%s: gate-0 beat taken at edge %0d, aimed at %0d", what, take_edge[target + 1][0],
                     target_edge));
    if (pairs_seen != processed * PAIRS)
      fail($sformatf("%s: %0d pairs for %0d gates", what, pairs_seen, processed));
    if (framing && take_edge[1][GATES - 1] != second_edge + cadence)
      fail($sformatf("%s: gate-127 beat taken at edge %0d, expected %0d", what, take_edge[1][GATES - 1],
                     second_edge + cadence));
    expect_stopped(what);
    $display("%12.2f ns  %s: pulse %0d %s, %0d of 128 gates, %0d pairs", $realtime, what, target,
             OUTCOME_NAMES[outcome], gates, pairs);
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // The outcome may change only once across the sweep, from refused to
  // whole, and at least 6 core cycles of points must lie on each side
  task automatic sweep(input bit framing);
    int        outcomes [POINTS];
    int        refused;
    int        whole;
    int        changes;
    string     name;
    bit [31:0] status;
    longint    last_edge;

    name = sweep_name(framing);
    for (int point = 0; point < POINTS && !run_over; point++)
      run_point(framing, point - STEPS, outcomes[point]);
    if (run_over) return;

    refused = 0;
    whole   = 0;
    changes = 0;
    foreach (outcomes[point]) begin
      if (outcomes[point] == REFUSED) refused++;
      if (outcomes[point] == WHOLE) whole++;
      if (point > 0 && outcomes[point] != outcomes[point - 1]) changes++;
    end
    if (refused < 24 || whole < 24)
      fail($sformatf("%s sweep: %0d points refused and %0d whole, 24 of each needed", name, refused, whole));
    if (changes != 1 || outcomes[0] != REFUSED)
      fail($sformatf("%s sweep: outcome changes %0d times", name, changes));

    // The block runs again after a last enable
    start_point(framing, 1);
    wait_taken(0, GATES - 1, last_edge);
    wait_quiet();
    if (taken[1] != GATES || pairs_seen != GATES * PAIRS)
      fail($sformatf("enable after the sweep: %0d gates and %0d pairs", taken[1], pairs_seen));
    settle();
    apb_read(REG_STATUS, status);
    if (!status[RUNNING]) fail($sformatf("enable after the sweep: STATUS 0x%08h, RUNNING clear", status));
    $display("%12.2f ns  %s sweep: %0d points from %s to %s core cycles, %0d refused, %0d whole, %0d short",
             $realtime, name, POINTS, signed_text((0.5 - STEPS) / 4.0), signed_text((STEPS - 0.5) / 4.0),
             refused, whole, POINTS - refused - whole);
    end_run("");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    $display("test %s, %0d lane(s), core_clk %.3f ns", test_name, LANES, core_period);

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(APB_PHASE);
        forever begin
          apb_clk = 1;
          #(apb_period / 2.0 + apb_stretch);
          apb_stretch = 0;
          apb_clk = 0;
          #(apb_period / 2.0);
        end
      end
    join_none

    // Three pulses and the clear per point, with room for the APB traffic
    watchdog_ns = real'(POINTS + 1) * (3.0 * GATES * 64 / LANES + 6000.0) * core_period;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running", test_name));
        end_run(", watchdog");
      end
    join_none

    power_up();
    case (test_name)
      "framed_sweep":   sweep(1);
      "framing_sweep":  sweep(0);
      default:          end_run({", unknown test ", test_name});
    endcase
  end

endmodule
