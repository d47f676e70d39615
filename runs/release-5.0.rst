================================================
Release 5.0: the compact one-lane level dbfc
================================================

1 Input
=======

Release 5.0 is commit 2bafe1b of main. It adds the level ``dbfc``, the
one-lane block of release 4.0 with the same RTL, function, ``ID``, ports and
timing limits, laid out from the RTL in an outline of 3,783,565 um2, 80.0%
of ``dbf``'s die (Caminha-DBF plan, section 11; Area runs 1 and 2). ``dbf``
and ``dbf2`` keep their release 4.0 layouts. The commit was cloned into an
empty folder, with ``build/`` linked to an empty cache folder, and judged
there::

   make signoff LEVEL=dbfc
   signoff run signoff/dbfc.toml --release --out build/dbfc/signoff/release

``make signoff LEVEL=dbfc`` ran the free-space check, the model, the unit
tests, the mutant proofs and the gating checks, synthesis with the
lane-count and revision checks and the comparison with ``dbf``'s release
4.0 synthesis, rebuilt ``dbf``'s release 4.0 layout for the frame, built the
layout from the RTL to GDS, and ran the floorplan check with the frozen
outline, the pin order against ``dbf``'s release layout, the GDS layer
check, the clock and spare reports, the own checks of the routed netlist
(revision, register copies and equivalence, scan shift and scan order,
X-propagation, latencies), a timing-only sign-off for the hand-off checks,
the hand-off views with their checks and the abstract against its own
layout, the whole sign-off with the faults of the own checks, and the
flow's timing against the sign-off's. Layout steps ran at 4 threads.

The following table gives the time of each step in seconds.

============================================  ========
Step                                          ``dbfc``
============================================  ========
model, unit, mutant proofs, gating checks     538
synth, lane-count, revision, equiv-compact    14
base@dbf (dbf's release 4.0 for the frame)    195
final (layout from the RTL to GDS)            504
floorplan, pin order, GDS, clock, spares      272
own checks of the routed netlist              432
timing-only sign-off, hand-off, its checks    426
whole sign-off with faults                    2,268
timing correlation                            36
============================================  ========

The run took 78 minutes. The routed DEF and GDS have the sums that ``make
base LEVEL=dbfc`` gives for the release commit from two rebuilds in empty
folders (``flow/base.sha256``), and the same DEF as the layout built at
d97db1a that the area records, datasheet and plan quote.

2 Verdicts
==========

The verdict lines of the runs follow::

   make signoff LEVEL=dbfc:       SIGNOFF PASS dbfc: 32 passed; not applicable: rebuilt, levels
                                  ci: 28 passed, 0 failed
   signoff run ... --release:     SIGNOFF PASS dbfc: 32 passed; not applicable: rebuilt, levels

The release run's ``report.json`` gives ``"release": true``; it ran DRC
without the kit's extra rules, which the sign-off leaves out of a release
run above 10,000 cells, while ``make signoff`` ran them. The lock check
passed in both runs. Every check of the sign-off passed, and so did every
own check, among them the floorplan check with the frozen outline::

   PASS frozen outline (die 0.00 0.00 3894.72 971.46, core 10.08 11.34 3884.64 960.12 um)

The sign-off's frame check found 0 changes of pin order against ``dbf``'s
release 4.0 layout, rebuilt by ``make base`` from 6c6f3f8. Its 15 faults of
the own checks each failed their check, among them the four of ``dbfc``'s
frame: a west pin moved to the north edge ("is on the north edge, west in the
reference"), two west pins swapped ("FAIL order along the west edge"), the
die a site wider ("FAIL frozen outline") and an abstract pin moved ("FAIL
port shapes"). The goals hold::

   goals die_area_um2 | 3.7836e+06 (at most 3.7838e+06)
   goals power_mw | 50.786 (at most 54.5)
   goals bench_pulse_cycles | 8209 (at most 8272)
   goals bench_gate_latency | 81 (at most 112)

DRC ran the kit's 862 rules with 0 markers, LVS compared 107,349 instances,
37,062 nets and 250 ports with 0 opens and 0 shorts, and no net breaks an
antenna rule. The hand-off views passed their checks (views, constraints 6
of 6, models 5 of 5, and the abstract against ``dbfc``'s own routed DEF).
The stand-alone SDC names the reference registers of this layout
(``u_seq.restart_offset[23]`` and ``u_regs.status_copy[11]``), and the
hand-off SPEF is the sign-off's own extraction, because the router's
extraction read the scan outputs 0.305 ns late, beyond the check's 0.3 ns
for the views.

3 Figures against dbf release 4.0
=================================

The following table sets the figures of ``dbfc``'s release run beside those
of ``dbf``'s release 4.0 run. Wire length and the placed cells by kind come
from ``scripts/layout_figures.py`` on the two routed DEFs, the tree and
utilization from the clock report, and the rest from the sign-off.

=======================================  ===============  ===============
Figure                                   ``dbf`` 4.0      ``dbfc`` 5.0
=======================================  ===============  ===============
Die (um)                                 4314.72 x        3894.72 x
                                         1096.20          971.46
Die area (um2), aspect                   4,729,796, 3.94  3,783,565, 4.01
Core (um)                                4294.56 x        3874.56 x
                                         1073.52          948.78
Channel, centre gap (um)                 320.60, 1116.64  195.86, 696.64
Utilization at the start, routed         54%, 56.4%       67.9%, 71.1%
Wire length (m)                          2.728            2.979
Metal2, Metal3, Metal4, Metal5 (m)       0.455, 0.830,    0.424, 0.990,
                                         0.529, 0.914     0.498, 1.066
Placed cells, no fill or taps            34,932           36,452
Logic and registers                      28,576           28,401
Repair buffers                           4,767            5,747
Hold buffers                             222              682
Clock tree (by name)                     650              792
Port buffers, antenna diodes             225, 30          226, 32
Spares                                   462 in 21        572 in 26
Tree buffers and inverters (report)      670              808
Setup, slow (ns)                         +0.261           +0.040
Hold, fast (ns)                          +0.088           +0.156
Read capture, worst of the banks (ns)    +0.261           +0.259
Capture offset, first capture (ns)       0.279 to 0.317   0.280 to 0.335
Register skew, slow (ns)                 0.150            0.283
Mean register latency, slow (ns)         1.772            1.706
Port registers' skew, slow (ns)          0.219            0.251
Sample inputs, setup slow (ns)           +1.293           +0.881
Static IR drop, worst rail               0.063%           0.076%
Grid via stacks in channel, track share  9,647, 1.29%     5,356, 1.30%
Power (mW), per cycle (pJ)               48.69, 405.6     50.79, 423.0
=======================================  ===============  ===============

The die loses 20% of its area in a core 420 um shorter and 125 um lower,
so the channel falls from 320.6 to 195.9 um and the centre gap from 1,117
to 697 um. The same cells then stand at 67.9% of the core, against 54%.
Most of the lane is placed in the channel east of the gap, and its
multiplier spans about 1.7 mm there (Area run 2), so the wires grow by
9%, most on the horizontal layers Metal3 and Metal5, and the repair of
its long nets adds 980 repair buffers. The repair on the routed layout,
aimed 0.5 ns above zero for the sign-off's later reading of those nets,
adds hold buffers with it (682 against 222), and leaves setup at
+0.040 ns, on the lane's multiplier paths. The clock tree reaches the
lane's registers at the channel's east end, so it has 138 more cells and
its register skew is 0.283 ns. The sample inputs lose 0.41 ns, since
their logic sits in the narrower gap further from the pins. The read
path is unchanged (each capture at its pin, the same offsets), and the
SRAMs and the workload are the same, so power rises only by the extra
clock and repair cells: clock network 5.42 against 5.12 mW, other logic
12.98 against 11.44 mW, flip-flops 10.32 against 10.07, SRAMs 22.06
against 22.06, leakage 0.013 mW.

4 Function held
===============

``dbfc``'s synthesis has the text of ``dbf``'s release 4.0 synthesis,
which ``make equiv-compact`` rebuilds from 6c6f3f8, and the comparison
proves them equal register by register with every one of 11,699 points
decided and none differing, as ``formal/compact_points.txt`` demands. The
sign-off's fault ``equiv_nand_to_nor`` fails it. The locked bench, the extra
bench and the gating checks pass at ``dbfc`` in every run (16 of 16 bench
items).

Coverage is 99.6% of lines and 96.8% of branches, and the sign-off's
mutant draw catches 93.3% of all mutants and 75.0% of the control group,
as at ``dbf``. Seeds 1 and 2 (``signoff run signoff/dbfc.toml --only
mutants --seed N``) give 90.0% and 90% and 86.7% and 95% (Caminha-DBF test
plan, section 10.3). The gate-level runs of the routed netlist pass (24 of
24), and the own checks of the routed netlist give the 7-cycle write-back of
every read, the gate latency of 81 cycles and the pulse of 8,209 cycles,
with full scan on 8 chains traced by the shift simulation.

5 Base of dbf and dbf2
======================

Built from this tree in ``main``'s build folder with ``make final`` and
``make final LEVEL=dbf2``, both levels give release 4.0's sums of
``flow/base.sha256``::

   base_checksum: PASS dbf final.def (build/flow/final.def): 8c8c015df51578175a7afff104e5aa715af9cdcb7833d5755b3d6e6539d790cb
   base_checksum: PASS dbf final.gds (build/flow/final.gds): e5f0bc84e0508184a756fcc8035f4368844ff48b3bc68858e85d1807f99e51c2
   base_checksum: PASS dbf2 final.def (build/dbf2/flow/final.def): 6f343e54ac8e6745ed8532988c2fb03955f64393c8d6325baf50fa49d9747155
   base_checksum: PASS dbf2 final.gds (build/dbf2/flow/final.gds): 1e38f2e606a07b7769cd8c6b23a8d6a0c937272bb1cf0749446a37335559e186

The scripts that the three levels share changed only where a level's own
setting asks (west pin pitch, APB region by area, TopMetal1 pitch, the
routed repair hook, the hand-off's parasitics, the floorplan check's
outline), so no check of ``dbf`` or ``dbf2`` moved. The fold of register
copies now accepts a copy sized apart from its original, which neither
level has.

6 Open
======

- The ``core_clk`` register skew is 0.283 ns at the slow corner (0.25 ns
  without the spare flip-flops), above the 0.20 ns that ``dbf`` holds
  (Area run 2, section 3).
- The last read capture of banks 2, 4 and 6 trails its SRAM by 0.354 to
  0.356 ns at the slow corner, 5 ps past the planned 0.35 ns; every first
  capture lies within 0.280 to 0.335 ns and the read paths keep +0.259 to
  +0.312 ns.
- Setup is +0.040 ns at the slow corner, on the lane's multiplier paths,
  and the flow's timing reads those paths about 0.3 ns better than the
  sign-off (tools notes, section 4).
- As at ``dbf``: no metal fill, one RC model, the sign-off's RTL comparison
  rests 348 of 11,647 compare points on random simulation, and no
  capture-mode timing or test patterns.
