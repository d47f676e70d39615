===============================================
Release 4.0: the 120 MHz speed grade
===============================================

1 Input
=======

Release 4.0 is commit 6c6f3f8 of main. It runs ``core_clk`` at 8.33 ns at
the slow corner at both levels, with every maximum delay of both modes one
core period, and keeps the RTL, the function, ``ID``, the ports, the pins
and the outline of release 3.0 (Caminha-DBF plan, sections 8.1 and 8.8). It
is a new base, laid out again from the RTL. The commit was cloned twice into
empty folders, each with ``build/`` linked to an empty cache folder, and
each level was built and judged in its own clone::

   make signoff                                                     (first clone)
   signoff run signoff/dbf.toml --release --out build/signoff/release
   make signoff LEVEL=dbf2                                          (second clone)
   signoff run signoff/dbf2.toml --release --out build/dbf2/signoff/release

``make signoff`` ran the free-space check, the model, the unit tests, the
mutant proofs and the gating checks, synthesis with the lane-count and
revision checks and the comparison with release 3.0, rebuilt release 3.0's
layout for the frame, built the layout from the RTL to GDS, and ran the GDS
layer check, the clock and spare reports, the own checks of the routed
netlist (revision, register copies and equivalence, scan shift and scan
order, X-propagation, latencies), a timing-only sign-off for the hand-off
checks, the hand-off views with their checks and the abstract against the
base's, the whole sign-off with its frame check and the faults of the own
checks, and the flow's timing against the sign-off's. The two levels ran
side by side, at 4 threads for each layout step.

The following table gives the time of each step in seconds.

============================================  ========  ========
Step                                          ``dbf``   ``dbf2``
============================================  ========  ========
model, unit, mutant proofs, gating checks     458       472
synth, lane-count, revision, equiv-speed      91        127
base (release 3.0 rebuilt for the frame)      121       140
final (layout from the RTL to GDS)            113       135
GDS check, clock and spare reports            54        65
own checks of the routed netlist              174       208
timing-only sign-off, hand-off, its checks    298       486
whole sign-off with faults                    3,265     3,542
timing correlation                            11        16
============================================  ========  ========

The release runs took about 1,050 s (``dbf``) and 1,290 s (``dbf2``), side
by side with the end of the whole sign-off. The routed DEF and GDS of each
level have the sums that ``make base`` gives for the release commit, from
two rebuilds of each level in empty folders (``flow/base.sha256``).

2 Verdicts
==========

The verdict lines of the four runs follow::

   make signoff:                 SIGNOFF PASS dbf: 32 passed; not applicable: rebuilt, levels
                                 ci: 26 passed, 0 failed
   make signoff LEVEL=dbf2:      SIGNOFF OPEN dbf2 (not signed off): 28 passed; open: bench, coverage,
                                 mutants, gatesim; not applicable: rebuilt, levels
                                 ci: 26 passed, 0 failed
   signoff run ... --release:    SIGNOFF PASS dbf: 32 passed; not applicable: rebuilt, levels
   signoff run ... --release:    SIGNOFF FAIL dbf2 (not signed off): 28 passed; failed: bench, coverage,
                                 mutants, gatesim; not applicable: rebuilt, levels

The lock check passed in every run. At ``dbf`` every check of the sign-off
and every own check passed, and the release run's ``report.json`` gives
``"release": true``. At ``dbf2`` every own check passed and every check of
the sign-off passed but the four that the ``beam_stall`` run of the locked
bench holds open (section 5). The release bars fail an open item, so the
release run of ``dbf2`` fails on them, and release 3.0 stays the signed-off
release of ``dbf2``.

The power goals hold in the sign-off's ``goals`` check at both levels::

   goals power_mw | 48.687 (at most 54.5)
   goals power_mw | 45.820 (at most 56.7)

The frame check found 0 changes to the pins, the pin order and the outline
at each level, and the sign-off's 13 faults of the own checks each failed
their check, among them ``equiv_nand_to_nor`` on the comparison with
release 3.0 and ``lef_pin_dropped_against_base`` on the abstract's outline
and pins. All five timing models of each level pass the model check, the
shift-mode fast model of ``dbf2`` among them (its ``apb_clk`` minimum period
1.8966 ns against 1.8966 ns flat, 0.105 ns over in release 3.0), now that
each clock port drives one buffer alone (design review, finding 36).

3 Timing at 8.33 ns
===================

3.1 Read path
-------------

Each read capture sits at its own ``A_DOUT`` pin and is driven by it
alone, so every bank's worst read path sees 7.68 to 7.69 ns from the SRAM's
clock, a 0.036 to 0.038 ns ``A_CLK`` slew, about 0.009 pF of load, no
buffer and under 0.001 ns of wire. The following table gives the worst read
capture of each bank at the slow corner, from ``make speed-classes`` on the
release layouts' timing-only sign-off, against the budget of 0.33 ns for the
capture's setup, the wire and the clock difference (plan, section 8.1).

=====  ===================  ===================  ======================  ======================
Bank   ``dbf`` slack (ns)   ``dbf`` used (ns)    ``dbf2`` slack (ns)     ``dbf2`` used (ns)
=====  ===================  ===================  ======================  ======================
0      +0.282               +0.064               +0.278                  +0.066
1      +0.288               +0.056               +0.281                  +0.065
2      +0.266               +0.078               +0.276                  +0.071
3      +0.261               +0.084               +0.287                  +0.059
4      +0.290               +0.055               +0.278                  +0.068
5      +0.285               +0.060               +0.293                  +0.054
6      +0.264               +0.080               +0.289                  +0.056
7      +0.289               +0.057               +0.284                  +0.059
=====  ===================  ===================  ======================  ======================

The last column of each level is the part of the 0.33 ns budget that the
capture's setup (0.320 to 0.325 ns), the wire and the clock difference use
together, with the clock difference counted after the pessimism removal
(0.140 to 0.148 ns returned on the shared tree).

The captures are clocked 0.278 to 0.310 ns after their SRAM at the slow
corner in that timing, and the clock report of the routed layouts gives
0.279 to 0.317 ns (``dbf``) and 0.296 to 0.312 ns (``dbf2``) for the first
capture of each bank, with every capture after its SRAM at the typical and
fast corners. The stage after the captures keeps at least +2.76 ns
(``dbf``) and +2.16 ns (``dbf2``), and their hold from ``A_DOUT`` at least
+2.39 ns.

3.2 Figures against release 3.0
-------------------------------

The following table gives the sign-off's figures of both releases. Release
3.0's are those of its release runs at 9.43 ns.

=======================================  ============  ============  ============  ============
Figure                                   ``dbf`` 3.0   ``dbf`` 4.0   ``dbf2`` 3.0  ``dbf2`` 4.0
=======================================  ============  ============  ============  ============
Period (ns)                              9.43          8.33          9.43          8.33
Setup, slow (ns)                         +0.815        +0.261        +0.811        +0.208
Hold, fast (ns)                          +0.077        +0.088        +0.072        +0.060
Sample inputs, setup slow (ns)           +1.703        +1.293        +2.116        +1.332
Beam outputs, setup slow (ns)            +2.189        +1.529        +1.901        +1.432
APB inputs, setup slow (ns)              +6.960        +5.485        +6.703        +6.044
Port registers' skew, slow (ns)          0.125         0.219         0.103         0.250
Port registers' mean latency, slow (ns)  2.070         1.836         2.325         1.802
Static IR drop, worst rail               0.076%        0.063%        0.053%        0.047%
Placed cells                             34,991        34,932        49,179        49,357
Synthesized cells                        28,197        28,293        41,657        41,916
Power (mW)                               42.68         48.69         47.24         45.82
=======================================  ============  ============  ============  ============

Setup at the slow corner falls by the 1.10 ns of the shorter period less
what the read path gained. The port budgets are set in ns, so the ports
lose what their registers' paths lose to the repair at the new target and
to the later clock of the read captures, which the sign-off counts among
the port registers. The register latency falls with the tree of inverters
and buffers, and the capture offset is planned, so the port registers'
skew rises to 0.219 and 0.250 ns, 0.281 and 0.250 ns inside the
sign-off's window. The mean latency of the port registers falls although
the captures among them are later, because the tree's registers come
0.2 to 0.6 ns earlier.

4 Power
=======

The sign-off's power check measures the workload run of the design
description at the typical corner, with the same window and settings as in
release 3.0, now at 8.33 ns. The following table gives its figures by class
in mW and in pJ a cycle (mW times the period in ns).

=============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Class          ``dbf``     ``dbf``     ``dbf``     ``dbf``     ``dbf2``    ``dbf2``    ``dbf2``    ``dbf2``
               3.0 mW      3.0 pJ      4.0 mW      4.0 pJ      3.0 mW      3.0 pJ      4.0 mW      4.0 pJ
=============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Clock network  4.02        37.9        5.12        42.6        4.72        44.5        5.01        41.7
Flip-flops     8.95        84.4        10.07       83.8        11.87       111.9       12.27       102.2
Other logic    10.23       96.5        11.44       95.3        11.74       110.7       11.48       95.6
SRAMs          19.49       183.8       22.06       183.8       18.90       178.2       17.06       142.1
Leakage        0.013       0.1         0.013       0.1         0.015       0.1         0.015       0.1
Total          42.68       402.5       48.69       405.6       47.24       445.5       45.82       381.7
=============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Both goals hold: 48.7 mW against at most 54.5 mW at ``dbf`` and 45.8 mW
against at most 56.7 mW at ``dbf2``. At ``dbf`` the pulses run back to back
in cycles, so each class takes about the energy a cycle of release 3.0.
The clock network takes 4.7 pJ a cycle more, for the capture branches,
the SRAM drivers and delay cells, and the tree's 670 cells against 614. At
``dbf2`` the locked bench keeps the pulse interval at 55.56 us (18 kHz) in
time, so its SRAMs make the same accesses a second as in release 3.0
(18.37 million reads and 18.92 million writes a bank, against 18.35 and
18.91) and spend more cycles idle. The sign-off's analysis weighs each
SRAM's clock energy by the share of cycles in which it is enabled, which
fell from 0.351 to 0.311, so its SRAM figure fell by 1.84 mW, as in the
breakdown of release 3.0 (Release 3.0 against 2.2, power by class, section
3), without a change in the accesses. No cell was sized down for power,
since both goals hold without it.

5 Function held
===============

At ``dbf`` the locked bench passed unchanged in every run of the design
description and its extra bench at 8.33 ns (16 of 16 bench items), and
the gating checks passed in every run. At ``dbf2`` 15 of 16 bench items
pass. The ``beam_stall`` run fails at the default seed, because it expects
``STATUS.BEAM_STALL`` to read 0 at least once right after an APB reset and
the status refresh now reaches the copy before the first read (Caminha-DBF
test plan, section 10.1)::

   test beam_stall, seed 1, core_clk 8.330 ns
       83493.37 ns  after the APB reset BEAM_STALL read 0 0 times, then 1 12 times
       83493.37 ns  ERROR  BEAM_STALL read 1 at once after the APB reset
   BENCH FAIL  test beam_stall, 1 error(s)

It is listed in ``tb/pending`` with the sign-off's coverage and mutant
draw, which need every run to pass, and its gate-level runs. The gating
checks of that run pass, and ``make gating-bench`` counts it as open.

``make equiv-speed`` synthesized release 3.0 from db27c76 with its own
script and constraints and again with this tree's at 8.33 ns. The second
equals the new synthesis register by register with each clock gate read as
an enable, every one of 11,699 (``dbf``) and 14,012 (``dbf2``) compare
points decided and none differing, as ``formal/speed_points.txt`` demands,
and both syntheses equal release 3.0's RTL at every output in every cycle
(``runs/equiv-speed.rst``). The sign-off's fault ``equiv_nand_to_nor``
fails it. No register moved across a stage, and no cycle was added.

Coverage at ``dbf`` is 99.6% of lines and 96.8% of branches, and the
sign-off's mutant draw catches 93.3% of all mutants and 75.0% of the
control group with both benches, as in release 3.0, since the RTL and the
draw are the same. Seeds 1 and 2 give 90.0%, 90.0% and 86.7%, 95.0%
(Caminha-DBF test plan, section 10.3). At ``dbf2`` the sign-off takes no
coverage and draws no mutant, because both need every bench run to pass
on the unmutated RTL.

Full scan holds. Every flip-flop is on a chain, ``scan_en`` opens every
clock gate, and the scan shift simulation of the routed netlists shifts
836 bits through each chain at ``dbf`` and 1,056 at ``dbf2`` without a
mismatch. Each bank's 55 captures lie in one run of one chain, so the
chains enter the capture groups 8 times at each level (``make
scan-order-check-routed``). The chains hold 261, 402, 401, 402, 402, 402,
401 and 402 flip-flops at ``dbf`` and 261 and seven of 512 at ``dbf2``,
and shift timing holds at 25 MHz with +6.990 ns of setup and +0.119 ns of
hold at ``dbf`` and +6.846 and +0.109 ns at ``dbf2``. On the routed
netlists every one of the 25,280 reads is written back 7 cycles later at
both levels, the gate latency is 81 and 49 cycles and the pulse 8,209 and
4,113 cycles, as in release 3.0.

6 Layout
========

The frame check of the sign-off, against release 3.0's layout rebuilt by
``make base``, found the pins, the pin order and the outline unchanged at
both levels, and the abstract of each level has the outline and pins of
the base's (``make handoff-lef-check``). The layers, the grid and the die
area are those of release 3.0. The spare clusters are all free: 462 cells
in 21 clusters at ``dbf``, as in release 3.0, and 638 in 29 at ``dbf2``,
against 528 in 24. The revision ties read 0x02 on the synthesized and
routed netlists.

The clock network against release 3.0 is given in the following table,
from the clock reports of the routed layouts at the slow corner. Latency
and skew are those of the ``core_clk`` registers without the read
captures, whose planned offset is given apart.

==========================  =============  =============  =============  =============
Figure                      ``dbf`` 3.0    ``dbf`` 4.0    ``dbf2`` 3.0   ``dbf2`` 4.0
==========================  =============  =============  =============  =============
Buffers and inverters       614            670            752            826
Register latency, mean      1.984 ns       1.772 ns       --             1.719 ns
Register skew               0.172 ns       0.150 ns       --             0.136 ns
Skew with the captures      0.293 ns       0.326 ns       0.309 ns       0.354 ns
Capture offsets, first      0.091-0.194    0.279-0.317    0.078-0.205    0.296-0.312
Clock-pin slew, worst       0.098 ns       0.079 ns       --             0.092 ns
==========================  =============  =============  =============  =============

Release 3.0's figures without the captures come from the clock report of
release 4.0 run on the release 3.0 layout of ``dbf``; that of ``dbf2`` was
not run. The skew with the captures now holds the planned offset.

The sign-off found 0 DRC markers with the kit's extra rules, LVS passed
with 0 opens and 0 shorts, and no net breaks an antenna rule, at both
levels. The static IR drop is 0.063% (``dbf``) and 0.047% (``dbf2``) on the
worst rail. The layout pictures were drawn again from the release layouts,
with the read captures and their banks marked (``runs/captures.png``,
``runs/dbf2-captures.png``).

7 Not checked
=============

The locked bench's ``beam_stall`` run at ``dbf2`` fails at 8.33 ns and holds
the sign-off's bench, coverage, mutant draw and gate-level runs of
``dbf2`` open, so ``dbf2`` has no coverage figure and no mutant draw in this
release. The workload of the power check keeps the 18 kHz pulse interval in
time, so ``dbf2``'s power was not measured at 20.4 kHz. ``make equiv-power``
against release 2.2 was not run, since it leaves points undecided with the
new synthesis. The clock report of release 4.0 was not run on the release
3.0 layout of ``dbf2``. No metal fill was drawn and the density rules were
not run, and the platform's one RC model stands for all three corners.
