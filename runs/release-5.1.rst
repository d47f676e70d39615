====================================================
Release 5.1: dbfc closed at its causes
====================================================

1 Input
=======

Release 5.1 is commit 95f138f of main. It lays ``dbfc`` out again in its
frozen outline from the RTL of release 4.0, with the same function, ``ID``,
ports, pins, pin order, locked limits and spares rule, and closes it at the
causes that release 5.0 left in place (Caminha-DBF plan, section 16; plan,
section 11.4; closure run 5.1; correlation record 5.1). ``dbf`` and ``dbf2``
keep their release 4.0 layouts. The commit was cloned into an empty folder,
with ``build/`` linked to an empty cache folder, and judged there::

   make signoff LEVEL=dbfc
   signoff run signoff/dbfc.toml --release --out build/dbfc/signoff/release

``make signoff LEVEL=dbfc`` ran the same steps as for release 5.0: the
free-space check, the model, the unit tests, the mutant proofs and the
gating checks, synthesis with the lane-count and revision checks and the
comparison with ``dbf``'s release 4.0 synthesis, ``dbf``'s release 4.0
layout for the frame, the layout from the RTL to GDS with the repair rounds
on the sign-off's parasitics, the floorplan, pin-order, GDS, clock and spare
checks, the own checks of the routed netlist, a timing-only sign-off for the
hand-off checks, the hand-off views with their checks, the whole sign-off
with the faults of the own checks, and the flow's timing against the
sign-off's. Layout steps ran at 4 threads.

The following table gives the time of each step in seconds.

============================================  ========
Step                                          ``dbfc``
============================================  ========
model, unit, mutant proofs, gating checks     478
synth, lane-count, revision, equiv-compact    15
base@dbf (dbf's release 4.0 for the frame)    148
final (layout, repair rounds, GDS)            607
floorplan, pin order, GDS, clock, spares      334
own checks of the routed netlist              488
timing-only sign-off, hand-off, its checks    415
whole sign-off with faults                    2,464
timing correlation                            39
============================================  ========

The run took 83 minutes, and the release run 19 minutes. The repair rounds
made one capture session and no setup or hold session, and their final
read met every aim::

   Session  Kind        Gain      Setup slow  Hold fast  Hold fast  Capture
   0        start                   +0.246     +0.091     +0.091     -0.018   kept
   1        capture     +0.046      +0.246     +0.091     +0.091     +0.028   kept
   Every aim is met, so no further session changes the layout.

The routed DEF and GDS have the sums 52c5fab0... and 919def18... of
``scripts/base_checksum.py``, which two rebuilds of the release commit by
``make base LEVEL=dbfc`` in empty folders also gave (``flow/base.sha256``).

2 Verdicts
==========

The verdict lines of the runs follow::

   make signoff LEVEL=dbfc:       SIGNOFF PASS dbfc: 32 passed; not applicable: rebuilt, levels
                                  ci: 28 passed, 0 failed
   signoff run ... --release:     SIGNOFF PASS dbfc: 32 passed; not applicable: rebuilt, levels

The release run's ``report.json`` gives ``"release": true``; it ran DRC
with the kit's 590 rules, without the extra rules that the sign-off leaves
out of a release run above 10,000 cells, while ``make signoff`` ran all 862
with 0 markers. The lock check passed in both runs, and every own check
passed, among them the floorplan check with the frozen outline::

   PASS frozen outline (die 0.00 0.00 3894.72 971.46, core 10.08 11.34 3884.64 960.12 um)

The sign-off's frame check found 0 changes of pin order against ``dbf``'s
release 4.0 layout, and each of its 15 faults of the own checks failed its
check. The goals hold::

   goals die_area_um2 | 3.7836e+06 (at most 3.7838e+06)
   goals power_mw | 50.623 (at most 54.5)
   goals bench_pulse_cycles | 8209 (at most 8272)
   goals bench_gate_latency | 81 (at most 112)

LVS compared 105,983 instances, 36,643 nets and 250 ports with 0 opens and
0 shorts, no net breaks an antenna rule, and the static drop is 0.115% on
VDD and 0.104% on VSS. The hand-off views passed their checks (constraints
6 of 6, models 5 of 5, and the abstract against ``dbfc``'s own routed DEF).
The stand-alone constraints name the reference registers of this layout
(``u_window.gen_edge_set[0].beam_1[25]`` and ``u_regs.config_hold[20]``).
A first clean run at commit 7a85ae4, which still named those of release
5.0, failed its hand-off constraint check at every corner and mode and,
through it, the fault ``clock_uncertainty_dropped``, whose check then
failed without the fault; commit 95f138f names the registers that ``make
handoff-reference`` found on the 5.1 layout. Every other check of that run
passed on the same layout.

The flow's reading on the sign-off's parasitics agrees with the sign-off
within 0.003 ns over the 100 worst ``core_clk`` setup and hold endpoints
and exactly at the worst of each (correlation record 5.1, section 10).
Each bank's worst read capture keeps +0.246 to +0.274 ns at the slow corner,
every capture lies 0.278 to 0.321 ns after its SRAM there and after it at
every corner, and the port registers lie within 0.126 ns of their mean
(0.5 ns allowed).

3 Candidates
============

A layout of 5.1 is released only with SIGNOFF PASS, no check lost that 5.0
passed, and better setup at the sign-off than 5.0's +0.040 ns. The routed
candidates of closure run 5.1 are ranked in the following table by setup at
the sign-off, then register skew, the capture window, hold buffers and
power. Skew and captures are read on the sign-off's parasitics.

=========  ========  ========  ============  =====  ========  ===============================
Candidate  Setup     Skew      Captures      Hold   Power     Result
                     (ns)      (ns)          bufs.  (mW)
=========  ========  ========  ============  =====  ========  ===============================
U3         +0.281    0.204     0.311-0.363   187    --        skew and last captures missed
U15        +0.246    0.149     0.278-0.321   138    50.62     every target met, released
U12        +0.246    0.149     0.278-0.368   138    --        bank 3's last capture missed
U7         +0.242    0.248     0.272-0.350   140    --        skew missed
U5         +0.237    0.261     0.260-0.322   147    --        skew missed
U13        +0.232    0.223     0.261-0.341   181    --        skew missed
=========  ========  ========  ============  =====  ========  ===============================

U3 has the best setup but misses the skew and the capture window, so U15,
the next by setup and the only one that meets every target of the plan, is
released. U15 is U12 with the capture session in the repair rounds, and its
settings are those of the release commit.

4 Figures against release 5.0 and dbf release 4.0
=================================================

The following table sets the figures of the release run beside those of
release 5.0 of ``dbfc`` and of ``dbf``'s release 4.0. Wire length and the
placed cells by kind come from ``scripts/layout_figures.py`` on the routed
DEFs, the tree, skew, latency and captures from the clock report on the
sign-off's parasitics (release 5.0 and ``dbf`` read again there for this
table, with the flow's own extraction in brackets as their records gave
it), and the rest from the sign-off.

=======================================  ===============  ===============  ===============
Figure                                   ``dbf`` 4.0      ``dbfc`` 5.0     ``dbfc`` 5.1
=======================================  ===============  ===============  ===============
Die area (um2), aspect                   4,729,796, 3.94  3,783,565, 4.01  3,783,565, 4.01
Utilization at the start, routed         54%, 56.4%       67.9%, 71.1%     67.9%, 71.2%
Wire length (m)                          2.728            2.979            3.135
Metal2, Metal3, Metal4, Metal5 (m)       0.455, 0.830,    0.424, 0.990,    0.416, 1.005,
                                         0.529, 0.914     0.498, 1.066     0.619, 1.095
Placed cells, no fill or taps            34,932           36,452           36,040
Logic and registers                      28,576           28,401           28,847
Repair buffers                           4,767            5,747            5,509
Hold buffers                             222              682              138
Clock tree (by name)                     650              792              754
Port buffers, antenna diodes             225, 30          226, 32          225, 39
Spares                                   462 in 21        572 in 26        528 in 24
Tree buffers and inverters (report)      670              808              770
Setup, slow (ns)                         +0.261           +0.040           +0.246
Hold, fast (ns)                          +0.088           +0.156           +0.091
Read capture, worst of the banks (ns)    +0.261           +0.259           +0.246
Captures after their SRAM (ns)           0.292-0.352      0.290-0.371      0.278-0.321
                                         (first only,     (0.280-0.356)    (0.264-0.307)
                                         0.279-0.317)
Register skew, slow (ns)                 0.173 (0.150)    0.327 (0.283)    0.149 (0.160)
Mean register latency, slow (ns)         1.895 (1.772)    1.850 (1.706)    1.877 (1.713)
Port registers' skew, slow (ns)          0.219            0.251            0.126
Sample inputs, setup slow (ns)           +1.293           +0.881           +1.403
Static IR drop, worst rail               0.063%           0.076%           0.115%
Power (mW), per cycle (pJ)               48.69, 405.6     50.79, 423.0     50.62, 421.7
=======================================  ===============  ===============  ===============

The lane's update loop now stands in one box in the centre gap, so its
product registers span 571 um instead of 1.77 mm, and its paths keep over
0.8 ns at the sign-off. The worst setup path is again a read capture, as at
``dbf``, and no routed setup repair was needed. Hold buffers fall from 682
to 138, because the flow's hold repair now sees the fast corner's
capacitance as the sign-off does and the routed repair no longer pads
against an aim of 0.5 ns. The clock tree has 38 fewer cells, and without
its x2 cells its register skew falls to 0.149 ns. The ports' registers lie
within 0.126 ns of their mean, and the sample inputs gain 0.52 ns. The
steering unit and window, placed around the multiplier's box, push part of
the steering output stage and the lane's edge 1 into the channel east of
the gap, so the wires grow by 5% over release 5.0, most on Metal4, and
the static drop rises to 0.115% at a clock buffer in the gap.
Power falls by 0.16 mW with the smaller tree and fewer buffers (clock
network 5.31 against 5.42 mW, flip-flops 10.12 against 10.32, other logic
12.90 against 12.98, spares 0.24, SRAMs 22.06, leakage 0.013 mW). The dbf
and release 5.0 figures of captures, skew and latency were read again on
the sign-off's parasitics of their release layouts for this table, since
their records give the flow's own extraction (in brackets).

5 Function held
===============

``dbfc``'s synthesis has the text of ``dbf``'s release 4.0 synthesis,
which ``make equiv-compact`` rebuilds from 6c6f3f8, and the comparison
proves them equal register by register with every one of 11,699 points
decided and none differing. The locked bench, the extra bench and the
gating checks pass at ``dbfc`` in every run. Coverage is 99.6% of lines and 96.8% of branches, and the sign-off's
mutant draw catches 93.3% of all mutants and 75.0% of the control group.
Seeds 1 and 2
(``signoff run signoff/dbfc.toml --only mutants --seed N`` on this tree)
give 90.0% and 90% and 86.7% and 95%, as for release 5.0. The own checks
of the routed netlist give the 7-cycle write-back of every read, the gate
latency of 81 cycles and the pulse of 8,209 cycles, with full scan on 8
chains, each bank's captures in one run, traced by the shift simulation.

6 Builds of the released layouts
================================

Two rebuilds of the release commit by ``make base LEVEL=dbfc`` in empty
folders gave the same sums, equal to those of the release run's layout, and
``flow/base.sha256`` now holds them for ``dbfc``. Built from this tree, the
other levels and release 5.0 give their released sums::

   base_checksum: PASS dbf final.def (build/flow/final.def): 8c8c015df51578175a7afff104e5aa715af9cdcb7833d5755b3d6e6539d790cb
   base_checksum: PASS dbf final.gds (build/flow/final.gds): e5f0bc84e0508184a756fcc8035f4368844ff48b3bc68858e85d1807f99e51c2
   base_checksum: PASS dbf2 final.def (build/dbf2/flow/final.def): 6f343e54ac8e6745ed8532988c2fb03955f64393c8d6325baf50fa49d9747155
   base_checksum: PASS dbf2 final.gds (build/dbf2/flow/final.gds): 1e38f2e606a07b7769cd8c6b23a8d6a0c937272bb1cf0749446a37335559e186
   base_checksum: PASS dbfc final.def (build/dbfc/base/final.def): e9e102e5a31f908fcb2520bd8e580268fc3c021880cf4b15b9648f5a94dca039
   base_checksum: PASS dbfc final.gds (build/dbfc/base/final.gds): 7f1e35fb6cb81907249fbc91b51a6f9f9276f5cecfdef7242ebfc01ad3ed4f0a

The last two lines are ``make base LEVEL=dbfc`` with release 5.0's commit
2bafe1b and its sums. The shared scripts changed only where a level's own
setting asks (unit boxes, corner capacitance scale, repair rounds), and the
clock report reads the rounds' parasitics only where a level has them, so
no layout of ``dbf`` or ``dbf2`` moved.

7 Open
======

- Only the multiplier cluster has a box. The steering unit's output stage
  and the lane's edge 1 registers (gate, scale and fetch correction) are
  placed in the channel east of the gap, up to x = 3,811 um, where their
  paths keep over 0.8 ns of setup and their clocks lie within the skew
  above. Boxes for the lane's read and write sides, or for the steering
  unit and window, cost the capture window or the control paths in the
  trials (closure run 5.1).
- The clock report's latency and skew depend on the parasitics it reads:
  on the sign-off's, whose clock nets carry about twice the resistance of
  the flow's extraction, the mean latency is 1.877 ns, and ``dbf``'s bound
  of 1.772 ns was a reading of the flow's extraction, where release 5.1
  reads 1.713 ns.
- As at ``dbf``: no metal fill, one RC model, the sign-off's RTL comparison
  rests 340 of 11,611 compare points on random simulation, and no
  capture-mode timing or test patterns.
