===================================================
Release 5.2: the disable at a pulse's first beat
===================================================

1 Input
=======

Release 5.2 is commit e680d96 of main. It mends the sequencer's deferral of
a disable whose command reaches the core in the cycle in which a pulse's
first beat is taken (Caminha-DBF design review, finding 53) and lays
``dbf``, ``dbf2`` and ``dbfc`` out again from that RTL in the outlines,
pins and pin order of releases 4.0 and 5.1, with the settings of plan,
section 11.5. Each level was cloned from the release commit into an empty
folder, with ``build/`` linked to an empty cache folder, and judged there,
the three side by side::

   make signoff
   make signoff LEVEL=dbf2
   make signoff LEVEL=dbfc
   signoff run signoff/LEVEL.toml --release --out build/.../signoff/release

``make signoff`` ran the steps of release 4.0 at ``dbf`` and ``dbf2`` and
of release 5.1 at ``dbfc``, with ``make equiv-disable`` in place of the
comparisons with releases 3.0 and 4.0 (section 2). Layout steps ran at 4
threads.

The following table gives the time of each step in seconds.

============================================  ========  ========  ========
Step                                          ``dbf``   ``dbf2``  ``dbfc``
============================================  ========  ========  ========
model, unit, mutant proofs, gating checks     309       312       316
synth, lane-count, revision, equiv-disable    42        58        42
base for the frame (release 4.0)              116       132       117
final (layout, repair rounds, GDS)            226       377       431
GDS, clock, spare and frame checks            45        57        213
own checks of the routed netlist              163       182       356
timing-only sign-off, hand-off, its checks    250       339       290
whole sign-off with faults                    2,346     3,745     1,911
timing correlation                            18        12        27
============================================  ========  ========  ========

The runs took 59, 87 and 62 minutes side by side, and the release runs
17, 29 and 17 minutes. At ``dbfc`` the base for the frame is ``dbf``'s release
4.0 layout and the frame checks include the floorplan and pin-order
checks.

2 The mend and its test
=======================

In release 4.0's sequencer the immediate disable and the pending disable
both read ``framed`` and ``gate_count`` as they stand before the beat of the
current cycle is counted. A disable whose command reaches the core in the
cycle in which a gate-0 beat is taken, or the framing beat of an unframed
block, therefore cleared ``ENABLE`` at the same edge at which that beat
started a pulse. The beat's gate was processed and its 32 pairs sent, and
gates 1 to 127 were never taken. In release 5.2 the sequencer counts the
beat taken in the same cycle in every decision on the pulse
(``pulse_open``), so such a disable waits for the pulse's boundary. The
immediate restart of a pending double error, which read the framing state
the same way, waits for a pulse begun by the framing beat too, in a case
that the ports cannot reach, because no bank is read while the block is
unframed.

The disable bench (``tb/disable/dbf_disable_tb.sv``, runs
``framed_sweep`` and ``framing_sweep``) places the ``CTRL`` write that
clears ``ENABLE`` in quarter core periods from 7.875 periods before to
7.875 after the edge that takes the target beat, 64 points, with a restart
before each. Every point must refuse the target pulse whole or run it to
gate 127 with its 4,096 pairs and take nothing after it. On the sequencer
of release 4.0 (commit a12400e) both runs failed at both lane counts at the
same four points::

   framed write at -0.375 core cycles: pulse 1 ran 1 of 128 gates, 32 pairs
   framed write at -0.125 core cycles: pulse 1 ran 1 of 128 gates, 32 pairs
   framed write at +0.125 core cycles: pulse 1 ran 1 of 128 gates, 32 pairs
   framed write at +0.375 core cycles: pulse 1 ran 1 of 128 gates, 32 pairs
   framed sweep: 64 points from -7.875 to +7.875 core cycles, 30 refused, 30 whole, 4 short
   BENCH FAIL  test framed_sweep, 5 error(s)

``framing_sweep`` failed at the same four points, with pulse 0 running one
gate. On release 5.2 both runs pass at both lane counts with 30 points
refused, 34 whole and none short, the outcome changing once between -0.625
and -0.375 core periods.

``make equiv-disable`` compares each level's synthesis with release 4.0's
RTL synthesized by this tree's script, register by register with the clock
gates read as enables. 64 register bits differ, all in the sequencer and
all listed with their reasons in ``formal/disable_points.txt``: ENABLE, the
pending disable and ``sample_ready`` behind them, and the state, framing,
counts and staged configuration behind the double error's restart. The
synthesis is then proved equal to this tree's RTL at every output. A NAND
made NOR in the synthesized netlist fails the comparison with 140 points
differing that the list does not name.

3 Verdicts
==========

The verdict lines of the runs follow::

   make signoff:                  SIGNOFF PASS dbf: 32 passed; not applicable: rebuilt, levels
                                  ci: 26 passed, 0 failed
   make signoff LEVEL=dbf2:       SIGNOFF OPEN dbf2 (not signed off): 28 passed; open: bench,
                                  coverage, mutants, gatesim; not applicable: rebuilt, levels
                                  ci: 26 passed, 0 failed
   make signoff LEVEL=dbfc:       SIGNOFF PASS dbfc: 32 passed; not applicable: rebuilt, levels
                                  ci: 28 passed, 0 failed
   signoff run ... --release:     SIGNOFF PASS dbf and dbfc: 32 passed; not applicable: rebuilt, levels
                                  SIGNOFF FAIL dbf2 (not signed off): 28 passed; failed: bench,
                                  coverage, mutants, gatesim; not applicable: rebuilt, levels

The release runs of ``dbf`` and ``dbfc`` give ``"release": true``. They ran
DRC with the kit's 590 rules, without the extra rules that the sign-off
leaves out of a release run above 10,000 cells, while ``make signoff`` ran
all 862 with 0 markers at every level. ``dbf2`` is open on the locked
bench's ``beam_stall`` run alone, with the coverage, mutant and gate-level
rows that it stops, all listed in ``tb/pending``, as in release 4.0, and
its release run fails on the same four, since nothing may be open at a
release. The
lock check passed in every run, every own check passed at every level, and
each fault of the own checks failed its check (13 at ``dbf`` and ``dbf2``,
15 at ``dbfc``). LVS compared 171,157 instances at ``dbf``, 200,757 at
``dbf2`` and 106,911 at ``dbfc``, with 0 opens and 0 shorts, and no net
breaks an antenna rule. The hand-off views passed their checks at every
level (constraints 6 of 6, models 5 of 5), with the stand-alone constraints
naming the reference points that ``make handoff-reference`` found on these
layouts.

4 Layouts and their trials
==========================

Each level was laid out again with the flow of its last release first. The
following table gives each trial, at the slow corner for setup and skew and
the fast corner for hold on the sign-off's parasitics, with the capture
margin to the 0.25 to 0.35 ns window, and what decided it. The released
layout of each level is the last of its rows.

=====  ==========================================  ======  ======  ======  =======  ==========================================
Trial  Settings                                    Setup   Hold    Skew    Capture  Result
=====  ==========================================  ======  ======  ======  =======  ==========================================
D1     ``dbf``, release 4.0's flow                 +0.283  +0.042  --      -0.014   hold below 0.05 ns at an SRAM data input
D2     D1 with the routed rounds                   +0.243  +0.127  0.126   +0.003   released
E1     ``dbf2``, release 4.0's flow                +0.120  +0.089  --      -0.013   captures outside the window
E2     E1 with the routed rounds                   +0.231  +0.066  --      +0.002   every aim met; left when the fix-up after
                                                                                    the tree changed for every level (C4)
E3     E2 with narrowing and centring after the    +0.203  +0.073  --      -0.014   capture session dropped for its hold loss
       tree                                                                         (+0.073 to +0.058 ns)
E4     E3 with a session and the one that mends    +0.203  +0.117  0.184   +0.001   released
       its loss kept together
C1     ``dbfc``, release 5.1's flow                --      --      --      --       stopped after the tree: bank 0 first
                                                                                    capture 0.249 ns
C2     C1 with the capture aim 0.285 to 0.315 ns   +0.239  +0.120  0.193   +0.008   timing model's hold at ``apb_paddr[5]``
                                                                                    0.0106 ns optimistic
C3     C2 with the APB input buffers at the pins   --      --      --      --       stopped after the tree: bank 7 first
                                                                                    capture 0.244 ns, spread 0.068 ns
C4     C3 with narrowing and centring after the    +0.266  +0.105  0.258   +0.001   register skew over 0.20 ns
       tree
C5     C4 with the tree's skew limit 0.10 ns       --      --      --      --       the tree builder refused the limit
                                                                                    (CTS-0911)
C6     C4 with the tree's skew limit 0.16 ns       +0.250  +0.100  0.325   +0.010   register skew over 0.20 ns
C7     C4 with the clock trunk on Metal4, Metal5   +0.262  +0.107  0.221   +0.002   register skew over 0.20 ns
C8     C7 with the router's tree evening           +0.216  +0.108  0.259   +0.002   register skew over 0.20 ns
C9     C7 with the skew session                    +0.262  +0.107  0.175   +0.002   released
=====  ==========================================  ======  ======  ======  =======  ==========================================

At ``dbf`` the repair at global route left the fast hold at an SRAM data
input at +0.042 ns on the sign-off's parasitics, so the rounds of release
5.1 now run at every level (plan, section 8.2). At ``dbf2`` the capture
session of the rounds took 0.015 ns of fast hold with it, and the rounds
dropped it, which left a bank's last capture 0.014 ns past the window. The
rounds now keep such a session with one session of the lost figure's kind
behind it, and here a hold session restored +0.117 ns (E4). E2 had met
every aim, but it was laid out with the capture fix-up after the tree that
C4 replaced for every level, through which ``dbf2``'s bank 3 passes.

At ``dbfc`` the capture aim of release 5.1 left bank 0, with 0.046 ns of
spread, at 0.249 ns after repair, and the timing models then read the long
APB pin wires up to 0.011 ns optimistically, so the APB input buffers stand
at their pins. That moved a bank's tree to 0.068 ns of spread, which one
delay cell could not set into the window, so every bank near the floor
after repair is now narrowed and centred as the routed capture session does
(``flow/capture_centre.tcl``). The routed register skew then read 0.258 ns
on the sign-off's parasitics against 0.168 ns on the tree's estimate. The
tree builder's own skew limits and the router's evening of the tree (C5,
C6, C8) lowered the tree's estimate but not the routed skew. The clock
trunk on Metal4 and Metal5 took it to 0.221 ns, and a skew session in the
rounds, which resized ``clkbuf_leaf_1_core_clk`` from buf_8 to buf_16 on
the sign-off's parasitics, took it to 0.175 ns with no other figure lost::

   Session  Kind        Gain      Setup slow  Hold fast  Hold fast  Capture     Skew       Result
   0        start                   +0.262     +0.107     +0.113     +0.002     -0.021   kept
   1        skew        +0.045      +0.262     +0.107     +0.112     +0.002     +0.025   kept
   Every aim is met, so no further session changes the layout.

5 Figures against releases 4.0 and 5.1
======================================

The following table sets the figures of the release runs beside those of
the last release of each level. Wire length and the placed cells by kind
come from ``scripts/layout_figures.py`` on the routed DEFs, the tree, skew,
latency and captures from the clock report on the sign-off's parasitics
(release 4.0 of ``dbf2`` only on the flow's own extraction, in brackets),
and the rest from the sign-off.

===============================  =============  =============  =============  =============  =============  =============
Figure                           ``dbf`` 4.0    ``dbf`` 5.2    ``dbf2`` 4.0   ``dbf2`` 5.2   ``dbfc`` 5.1   ``dbfc`` 5.2
===============================  =============  =============  =============  =============  =============  =============
Setup, slow (ns)                 +0.261         +0.243         +0.208         +0.203         +0.246         +0.262
Hold, fast (ns)                  +0.088         +0.127         +0.060         +0.117         +0.091         +0.107
Register skew, slow (ns)         0.173          0.126          (0.136)        0.184          0.149          0.175
Mean register latency (ns)       1.895          1.699          (1.719)        1.815          1.877          1.881
Captures after their SRAM (ns)   0.292-0.352    0.279-0.347    (0.296-0.312,  0.286-0.350    0.278-0.321    0.294-0.348
                                                               first only)
Tree buffers and inverters       670            724            826            859            770            765
Hold buffers                     222            114            216            256            138            170
Port registers' skew (ns)        0.219          0.243          0.250          0.218          0.126          0.181
Wire length (m)                  2.728          2.683          2.963          3.035          3.135          3.069
Placed cells, no fill or taps    34,932         34,896         49,357         49,385         36,040         36,336
Synthesized cells                28,293         28,256         41,916         41,675         28,293         28,256
Static IR drop, worst rail       0.063%         0.086%         0.047%         0.052%         0.115%         0.090%
Power (mW)                       48.69          48.33          45.82          46.74          50.62          50.41
Energy per cycle (pJ)            405.6          402.6          381.7          389.4          421.7          419.9
===============================  =============  =============  =============  =============  =============  =============

Synthesis gives 37 cells fewer at one lane and 241 at two from the new
sequencer term, and every figure of the layouts moves with the new
placement. Setup stays near +0.2 ns at every level, set at ``dbf`` and
``dbfc`` by a read capture and at ``dbf2`` by the update loop, and hold
rises at every level, because the rounds now take it to 0.06 ns on the
sign-off's own parasitics. The register skew stays within the plan's 0.20
ns at every level, at ``dbfc`` through the skew session, and every capture
lies inside its window. ``dbf2``'s power rises by 0.9 mW, most of it in
the clock network (5.67 against 5.01 mW), and ``dbf``'s static drop rises
to 0.086%, far inside 2%.

6 Function held
===============

The locked bench, the extra benches, the disable bench and the gating checks
pass at ``dbf`` and ``dbfc`` in every run. At ``dbf2`` every run but the
locked bench's ``beam_stall`` passes, the disable bench's sweeps among them;
``beam_stall`` fails as in release 4.0 and is listed in ``tb/pending`` with
the coverage, mutant and gate-level rows that it stops. Coverage at ``dbf``
and ``dbfc`` is 99.6% of lines and 96.8% of branches, and the sign-off's
mutant draw catches 93.3% of all mutants and 75.0% of the control group at
both. The own checks of the routed netlists give the 7-cycle write-back of
every read, the gate latency of 81 and 49 cycles and the pulse of 8,209 and
4,113 cycles, as in releases 4.0 and 5.1, with full scan on 8 chains and
each bank's captures in one run, traced by the shift simulation. Each routed
netlist is proved equal to the RTL with its register copies folded (``make
equiv-routed``).

7 Builds of the released layouts
================================

A rebuild of the release commit by ``make base`` in an empty folder gave,
at each level, the sums of the release run's own routed DEF and GDS, which
``flow/base.sha256`` now holds, and ``make base`` names release 5.2 as the
base of every level::

   dbf    final.def  10ee0393bb99a9648d5b102090c5532b75ee02199f6530199e4dfe8ac6e1a39a
   dbf    final.gds  1e8a0b2aa5e4392cdc6f256fc6aed884157ea1c42082119e4178d4078c3bfef7
   dbf2   final.def  a5e5c1a41f1e5d1ceca969096c2985457f6878fbfe187ba26112538559371bac
   dbf2   final.gds  01dc9b39abfced55a295f6df3e33f12987282ad48eb6fde7ab9d2eb5c33ba9c0
   dbfc   final.def  c3cc389a21e3482a710f652a2c44bf508eb7da34308d8987eac1244c7241fd11
   dbfc   final.gds  b11fcce4cbe620108ec9a8d585003d13c35d7437b83e9eee2385525b01e43f53

The layouts of ``dbf`` and ``dbf2`` were also built at commit b19ac64, before
the skew session and the trunk's layers were added for ``dbfc``, and their
DEFs equal the release runs' (md5 bffec252... and 3360ca3f...). Only one
rebuild of each level was made, not two.

8 Open
======

- ``dbf2`` ends SIGNOFF OPEN on the locked bench's ``beam_stall`` run, and
  its release run fails, as in release 4.0. Release 3.0 stays its
  signed-off release and carries the fault of finding 53.
- ``dbf2``'s register skew (0.184 ns) and its last capture (0.350 ns) lie
  close to their limits, and it has no skew session.
- The stand-alone constraints of ``dbf`` name the register
  ``u_window.gen_edge_set[0].beam_1[9]``, 4.6 ps from the budgets'
  reference at the fast corner. Their comment says that a tree buffer is
  named where no register lies within 4 ps, but the script names one only
  where a buffer lies nearer, and none does here. The constraint check
  passes with 0.0046 ns against its 0.005 ns.
- Mutant draws with seeds 1 and 2 were not run on this tree.
- As before: only ``dbfc``'s multiplier cluster has a box, no metal fill,
  one RC extraction model, and the RTL comparison rests some registers on
  random simulation (339 of 11,614 points at ``dbf``, 618 of 13,936 at
  ``dbf2``).
