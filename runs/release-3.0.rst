============================================
Release 3.0: power recovery on a new layout
============================================

1 Input
=======

Release 3.0 is commit db27c76 of main. It lowers the power of both levels on
the workload and keeps the function, the ports, the pins, the outline and
``ID`` of release 2.2 (Caminha-DBF plan, section 8.7). It is a new base, laid
out again from the RTL. The commit was cloned twice into empty folders, each
with ``build/`` linked to an empty cache folder, and each level was built
and judged in its own clone::

   make signoff                                                     (first clone)
   signoff run signoff/dbf.toml --release --out build/signoff/release
   make signoff LEVEL=dbf2                                          (second clone)
   signoff run signoff/dbf2.toml --release --out build/dbf2/signoff/release

``make signoff`` ran the free-space check, the model, the unit tests, the
mutant proofs and the gating checks, synthesis with the lane-count and
revision checks and the comparison with release 2.2's synthesis, rebuilt
release 2.1's layout for the frame, built the layout from the RTL to GDS,
and ran the GDS layer check, the clock and spare reports, the own checks of
the routed netlist, a timing-only sign-off for the hand-off checks, the
hand-off views with their checks and the abstract against the base's, the
whole sign-off with its frame check and the faults of the own checks, and
the flow's timing against the sign-off's. The two levels ran side by side on
the 15-core machine, at 4 threads for each layout step.

The following table gives the time of each step in seconds.

============================================  ========  ========
Step                                          ``dbf``   ``dbf2``
============================================  ========  ========
model, unit, mutant proofs, gating checks     417       434
synth, lane-count, revision, equiv-power      23        33
base (release 2.1 rebuilt for the frame)      110       131
final (layout from the RTL to GDS)            91        113
GDS check, clock and spare reports            56        70
own checks after routing                      157       182
signoff-timing                                86        108
handoff and its checks                        223       339
signoff-full                                  3,058     3,372
timing-correlation                            12        16
============================================  ========  ========

The DRC deck with the kit's extra rules took 2,868 s for ``dbf`` and
3,143 s for ``dbf2``. The routed DEF and GDS of each level have the same
sums as the layouts of the working tree at the same commit, on which the
record runs of ``runs/signoff.csv`` were made, and as two rebuilds by
``make base`` (section 9).

2 Verdicts
==========

The verdict lines of the four runs follow::

   make signoff:                 SIGNOFF PASS dbf: 32 passed; not applicable: rebuilt, levels
                                 ci: 25 passed, 0 failed
   make signoff LEVEL=dbf2:      SIGNOFF PASS dbf2: 32 passed; not applicable: rebuilt, levels
                                 failed steps: handoff-checks
                                 ci: 24 passed, 1 failed
   signoff run ... --release:    SIGNOFF PASS dbf: 32 passed; not applicable: rebuilt, levels
   signoff run ... --release:    SIGNOFF PASS dbf2: 32 passed; not applicable: rebuilt, levels

The lock check passed in every run, and each release run's ``report.json``
gives ``"release": true``. The release runs took about 1,000 s (``dbf``) and
1,500 s (``dbf2``), side by side. Every own check of ``dbf`` passed. At
``dbf2`` every own check passed but one figure of the timing-model check,
whose shift-mode model at the fast corner gives ``apb_clk`` a minimum period
0.105 ns above flat timing, against a tolerance of 0.100 ns (section 8)::

   FAIL shift fast: 1 found
     apb_clk minimum period: model 1.5669 ns, flat 1.4622 ns
   models: 4 passed, 1 failed

The power goals hold in the sign-off's ``goals`` check at both levels::

   goals power_mw | 42.679 (at most 48.2)
   goals power_mw | 47.236 (at most 50.1)

The frame check found 0 changes to the pins, the pin order and the outline
at each level, and the sign-off's 13 faults of the own checks each failed
their check, among them ``equiv_nand_to_nor`` on the comparison with
release 2.2 and ``lef_pin_dropped_against_base`` on the abstract's
outline and pins.

3 Power
=======

3.1 Against release 2.2
-----------------------

The sign-off's power check measures the workload run of the design
description at the typical corner, with the same window and settings as in
release 2.2. The following table gives its figures by class in mW.

=============  ===========  ===========  ============  ============
Class          ``dbf`` 2.2  ``dbf`` 3.0  ``dbf2`` 2.2  ``dbf2`` 3.0
=============  ===========  ===========  ============  ============
Clock network  6.291        4.020        7.416         4.722
Sequential     14.326       8.947        16.421        11.874
Combinational  10.824       10.225       11.659        11.740
SRAMs          22.181       19.487       20.186        18.899
Leakage        0.013        0.013        0.015         0.015
Total          53.622       42.679       55.682        47.236
Goal                        48.2                       50.1
Saving                      20.4%                      15.2%
=============  ===========  ===========  ============  ============

The breakdown by unit, register group and SRAM of both releases, side by
side, is in ``runs/power-3.0-dbf.rst`` and ``runs/power-3.0-dbf2.rst``,
written by ``scripts/power_breakdown.py`` from the release runs.

The SRAM term of the analysis weighs each bank's clock energy by the pin
duties taken as independent of the clock (Release 2.2: power by class, unit
and SRAM, section 5.3). Release 3.0 changes neither the accesses nor the
encoding of ``A_WEN`` and ``A_REN``: every bank makes 13.17 million reads and
13.57 million writes a second at ``dbf`` and 18.35 and 18.91 million at
``dbf2``, as in release 2.2, and the analysis' clock term of each bank is
unchanged (2.309 mW at ``dbf``, 2.186 mW at ``dbf2``). The SRAM saving is the
input term alone, 0.459 to 0.123 mW a bank at ``dbf`` and 0.332 to 0.171 mW
at ``dbf2``, which the Liberty charges whether or not a bank is enabled.
With each bank's clock term counted instead as accesses times the Liberty's
energy per access, both releases gain the same amount, and the totals are
57.15 and 46.21 mW at ``dbf`` (19.1% less) and 68.58 and 60.13 mW at
``dbf2`` (12.3% less). The goals are therefore met by physical savings and
not by the analysis' weighting.

3.2 Each measure
----------------

Each measure was built alone on top of the previous ones, laid out from the
RTL with the same flow, and measured with the sign-off's power check (runs
V0 to V3 on the RTL of commit 85b8fd6, before the capture buffers of the
release). V0 is release 2.2's RTL through the same flow, which lies 0.705 mW
above release 2.2's metal-only layout at ``dbf`` and 0.941 mW below it at
``dbf2``, mostly in the clock network. The following table sets the
estimate of the breakdown (Release 2.2: power by class, unit and SRAM,
section 6) beside the measured saving, both in mW.

======================================  ================  ================  =================  =================
Measure                                 ``dbf`` estimate  ``dbf`` measured  ``dbf2`` estimate  ``dbf2`` measured
======================================  ================  ================  =================  =================
V1, SRAM data inputs held (a2)          2.46              3.81              0.96               -0.07
V2, read capture after a read (b2)      1.86              2.33              1.28               2.35
V3, clock gates on register groups (b)  5.63              5.44              5.16               5.23
Release, with the capture buffers                         0.07                                 -0.00
======================================  ================  ================  =================  =================

At ``dbf`` the data-input hold also took 0.94 mW off the combinational
power, the shared write-data buffers toggling less. At ``dbf2`` the SRAMs
lost 1.29 mW with it, but the clock network of that layout gained 1.12 mW
without a new sink, because the tree builder sized its buffers differently
(109 against 338 ``sg13g2_buf_8``), so the measure's own saving there is
about 1.2 mW. The read captures beat their estimate at both levels, since
their leaf clock buffers stopped as well. The register-group gates saved
4.1 and 3.8 mW of flip-flop power and 1.5 and 1.3 mW of clock network.

3.3 What the measures cost
--------------------------

The following table gives the flow's worst slacks and the cell counts of
each run. Setup is at the slow corner and hold at the fast corner.

===  =============  ==============  ============  =============  ====================  =====================
Run  Setup ``dbf``  Setup ``dbf2``  Hold ``dbf``  Hold ``dbf2``  Hold buffers ``dbf``  Hold buffers ``dbf2``
===  =============  ==============  ============  =============  ====================  =====================
V0   0.894          0.783           0.116         0.069          125                   182
V1   0.872          0.877           0.110         0.096          106                   183
V2   0.820          0.749           0.074         0.083          141                   219
V3   0.820          0.839           0.079         0.053          174                   260
===  =============  ==============  ============  =============  ====================  =====================

The worst setup path is the SRAM read into the read capture at almost every
run, and the held data inputs moved the worst hold path to the lane's
``write_word`` into ``A_DIN`` through the new gate. The clock gates add a
cell to each gated branch, so the core clock's latency at the registers grew
from 1.79 to 1.97 ns (V0) to 2.32 to 2.41 ns (V3) at ``dbf``, and the hold
repair added about 50 buffers at ``dbf`` and 80 at ``dbf2``. The release
layouts of db27c76 end at the sign-off's +0.815 and +0.811 ns of setup and
+0.077 and +0.072 ns of hold, against +1.030 and +0.773 ns and +0.109 and
+0.090 ns in release 2.2.

4 Function held
===============

The locked bench of release 2.2 passed unchanged at both levels in every
run of the design description and of its extra benches, which the
sign-off's bench check runs: the 12 runs of the top bench, the two runs of
the top bench that do not fit in the design description, the nine runs of
the extra bench, and six runs of the top bench with the gating checks bound
in (Caminha-DBF test plan, section 9).

``make equiv-power`` synthesized release 2.2 from commit 1462faf and
compared it with the new synthesis register by register, each clock gate
read as the enable of the registers behind it. At each level exactly 880
points differ, 440 bits of the read captures and 440 SRAM data input bits,
and every one is named in ``formal/power_points.txt`` with its reason. All
11,615 compare points at ``dbf`` and 13,934 at ``dbf2`` were compared and
none was left undecided. The captures differ only in cycles after a cycle
without a read of their bank, in which the SRAM's output holds the last
read's word, so they hold the same value as in release 2.2 once the bank has
been read. The data inputs differ only while ``A_WEN`` is low, when the SRAM
does not read them. The gating checks compare each capture with a
free-running copy wherever the lane takes it. The comparison fails on an
unlisted or a missing point, as the sign-off's fault ``equiv_nand_to_nor``
shows, and on a listed pattern that matches nothing::

   change points: 880 differ, 28 new, 11615 of 11615 points compared
     FAIL differs but not listed: gen_bank[0].u_bank.read_data[0]

The new RTL is tied to release 2.2's RTL through these proofs: the
sign-off's ``rtl`` check proves the new synthesis equal to the new RTL, and
release 2.2's sign-off proved its synthesis equal to its RTL. A direct
comparison of the new synthesis against a reference netlist of release
2.2's RTL (``dbf``, mode replace) found the same 880 differing points but
left 610 points undecided within its budget, so it is not counted as a
proof.

Coverage is 99.6% of lines and 96.8% of branches at ``dbf`` and 99.6% and
97.1% at ``dbf2``. The following table gives the mutant draws with both
benches, all mutants and the control group against the bars of 85% and 70%.

=============  ===============  ===============
Draw           ``dbf``          ``dbf2``
=============  ===============  ===============
Sign-off's     93.3%, 75.0%        93.3%, 85.0%
Seed 1         90.0%, 90.0%     90.0%, 95.0%
Seed 2         86.7%, 95.0%     86.7%, 95.0%
=============  ===============  ===============

The new gating logic is in the draws: mutants of the gate enables, of the
capture enable and of the data-input hold were drawn and caught. Each
survivor is caught by a later test, proved equivalent or listed with its
reason in the test plan (section 6.6).

Full scan holds. Every flip-flop is on a chain, and ``scan_en`` opens every
clock gate (the scan bench of the gating checks, and the scan shift
simulation of the routed netlists, which shifts 836 bits through each
chain). The chains hold 261, 401, 402, 401, 401, 401, 402 and 401
flip-flops at ``dbf``, chain 0 on ``apb_clk``, and shift timing holds at
25 MHz with +7.948 ns of setup and +0.117 ns of hold at ``dbf`` and +7.875
and +0.119 ns at ``dbf2``. On the routed netlists every one of the 25,280
reads is written back 7 cycles later at both levels, the gate latency is 81
and 49 cycles and the pulse 8,209 and 4,113 cycles, as in release 2.2.

5 Layout
========

The frame check of the sign-off, against the rebuilt release 2.1 layout
whose frame release 2.2 kept, found the pins, the pin order and the outline
unchanged at both levels, and the abstract of each level has the outline
and pins of the base's (``make handoff-lef-check``). The layers, the grid
and the die area are those of release 2.2. The spare clusters are all free
again: 462 cells in 21 clusters at ``dbf`` and 528 in 24 at ``dbf2``,
against 506 in 23 and 572 in 26 in release 2.2. The rule of the plan
(section 8.3) places the control-logic clusters over the control units'
registers and drops a site that lies near a grid cluster, and the new
placement left 5 such sites at ``dbf`` instead of 7. The revision ties read
0x02.

Setup and hold are met at every corner and mode, and every port budget
holds (section 7). Hold at the fast corner is +0.077 ns at ``dbf`` and
+0.072 ns at ``dbf2``, above the 0.05 ns of the plan.

No read capture is clocked ahead of its SRAM. The flow now puts a buffer
ahead of a bank's capture gate when its earliest capture flip-flop would
be clocked less than 0.05 ns after the SRAM (7 banks at each level), and the
clock report fails on a capture clocked first. At the slow corner the
captures follow their SRAM by 0.091 to 0.194 ns at ``dbf`` and 0.078 to
0.205 ns at ``dbf2``. The report was seen to fail on the layout of commit
85b8fd6, built before the buffers::

   gen_bank[3].u_bank slow        2.363          2.328     -0.035
   Read captures clocked ahead of their SRAM: 2
   clock report: FAIL, 2 read captures clocked ahead of their SRAM

The port registers' skew did not return to release 2.0's 0.054 ns. The
sign-off counts the read captures among the port registers, since they
take the SRAM's outputs, and the buffers that keep them after their SRAM
put them 0.125 ns (``dbf``) and 0.103 ns (``dbf2``) after the mean of the
port registers at the slow corner, within the sign-off's 0.5 ns.

The following table gives the clock network against release 2.2, from the
flow's clock report on the final layouts at the slow corner.

==================================  ===========  ===========  ============  ============
Figure                              ``dbf`` 2.2  ``dbf`` 3.0  ``dbf2`` 2.2  ``dbf2`` 3.0
==================================  ===========  ===========  ============  ============
Buffers and inverters in the trees  519          614          649           752
Clock gates                         1            29           2             28
Flip-flops behind the new gates                  1,794                      1,698
Share of flip-flops gated           40%          84%          52%           85%
core_clk registers, mean arrival    2.063        2.009        1.942         2.284
core_clk registers, skew            0.182        0.293        0.158         0.309
core_clk SRAMs, mean arrival        1.842        1.971        1.837         2.232
apb_clk registers, mean arrival     0.492        0.674        0.503         0.701
apb_clk registers, skew             0.019        0.093        0.018         0.083
==================================  ===========  ===========  ============  ============

The skew rises because each gated branch has one cell more than the free
branches and the tree builder balances the two only coarsely, and because
of the capture buffers. The sign-off's clock skew is 0.241 ns at ``dbf``
and 0.285 ns at ``dbf2``.

IR drop is 0.076% (``dbf``) and 0.053% (``dbf2``) of the supply on the worst
rail. DRC with the kit's extra rules found no marker, LVS passed with no open or short, and no net breaks an antenna rule, at both levels. The layout pictures with the clock gates marked are
``runs/gates.png`` and ``runs/dbf2-gates.png``.

6 Findings of the release 2.2 review
====================================

1. The release 2.2 record's first section now names commit 1462faf.
2. The three cells that the frozen check of release 2.2 counted as added are
   spare tie-highs of the base (``spare_17_tiehi_0``, ``spare_19_tiehi_0``
   and ``spare_01_tiehi_0`` at ``dbf``, ``spare_20``, ``spare_22`` and
   ``spare_21_tiehi_0`` at ``dbf2``). Each has the same name, cell and
   place in the base and changed DEFs and is referenced at the same place in
   both GDS files. The check counts a cell once a pin of it is connected,
   which a spare tie-high of the base lacks, so no cell was added and release
   2.2 was made in metal only (Release 2.2: a functional change in metal
   only, section 6). The change reports now give each used tie-high's place.
3. Seeds 1 and 2 were run at both levels on release 3.0 (section 4), with
   the gating logic in the draws. Every survivor is accounted for in the
   test plan, section 6.6.
4. ``make base`` now keeps only its outputs once the sums pass, so a fault
   copy no longer holds the release's inner build. ``make signoff`` stops
   at its first step when the build's file system has less than 35 GB free,
   the figure derived in the README.

7 Figures against release 2.2
=============================

The following table gives the main figures of the release 2.2 tables
measured again on release 3.0, at the slow corner for setup and the fast
corner for hold unless noted, in ns where no unit is given.

====================================  =================  =================
Figure                                ``dbf`` 2.2, 3.0   ``dbf2`` 2.2, 3.0
====================================  =================  =================
Setup, slow corner                    +1.030, +0.815     +0.773, +0.811
Setup, typical and fast corners       +3.300, +3.214     +3.349, +3.255
                                      +4.042, +4.044     +4.083, +4.024
Hold, fast, typical and slow          +0.109, +0.077     +0.090, +0.072
                                      +0.193, +0.165     +0.165, +0.160
                                      +0.323, +0.301     +0.290, +0.335
APB clock setup, hold                 +7.802, +8.089     +7.552, +7.875
                                      +0.171, +0.161     +0.167, +0.150
Scan shift setup, hold                +7.802, +7.948     +7.552, +7.875
                                      +0.111, +0.117     +0.108, +0.119
Sample inputs, setup and hold         +1.854, +1.703     +2.142, +2.116
                                      +0.183, +0.198     +0.160, +0.139
Beam outputs, setup and hold          +2.048, +2.189     +2.084, +1.901
                                      +0.226, +0.190     +0.232, +0.229
APB inputs, setup                     +5.741, +6.960     +4.969, +6.703
Port registers' clock skew            0.095, 0.125       0.063, 0.103
Power on the workload, mW             53.6, 42.7         55.7, 47.2
Placed cells                          34,413, 34,991     48,623, 49,179
Synthesized cells                     27,655, 28,197     41,156, 41,657
Spare cells, clusters                 506 in 23, 462     572 in 26, 528
                                      in 21              in 24
Static IR drop, worst rail            0.073%, 0.076%     0.069%, 0.053%
Line, branch coverage                 99.6%, 99.0%;      99.6%, 99.0%;
                                      99.6%, 96.8%       99.6%, 97.1%
====================================  =================  =================

The slow-corner setup of ``dbf`` fell by 0.215 ns because the read capture
now hangs behind its gate and the delay buffer, and the read path from the
SRAM into it binds. At ``dbf2`` the same buffers gave that path time, and
setup rose by 0.038 ns. Hold at the fast corner fell by 0.032 and 0.018 ns
on the lane's write data into ``A_DIN``, which now passes the hold gate. The
APB inputs gained 1.2 and 1.7 ns of setup and the beam outputs of ``dbf2``
lost 0.18 ns. Their worst paths were not traced in this release; both stay
well inside their budgets. Branch coverage fell from 99.0% to 96.8% and
97.1% because the hold branch of each gated register's enable (13 branches,
``if (load)`` and the like) is reached only while ``scan_en`` forces the
gate open with the enable low, and the benches do not shift; the gating
checks compare those registers with ungated copies instead.
The spare cells are fewer for the reason of section 5.

8 Not met, not run and open
===========================

- The shift-mode timing model of ``dbf2`` at the fast corner gives
  ``apb_clk`` a minimum period of 1.567 ns against 1.462 ns of flat timing,
  0.105 ns pessimistic against the check's 0.100 ns, so ``make
  handoff-checks`` fails at ``dbf2`` on that one figure and ``make signoff
  LEVEL=dbf2`` ends with that step failed. The model is pessimistic, so a
  chip timed with it stays safe. The flat timing of shift mode holds the
  resets and ``scan_en``, which removes reset-release and clock-gating
  checks; which of them the view keeps was not confirmed.
- The port registers' clock skew did not return to release 2.0's 0.054 ns
  (section 5).
- Measure (d), cells on paths with slack sized down, was not made. The
  flow's own power recovery stops on the session's two corners (STA-0103
  at its power report), and no own script for it was written. Its saving
  was not estimated.
- The spare clusters are fewer than in release 2.2 (section 5).
- The direct comparison of the new synthesis with a reference netlist of
  release 2.2's RTL left 610 points undecided (section 4); the function
  rests on the netlist comparison and the sign-off's RTL proofs.
- The sign-off builds its mutants flattened, so the gating checks bound into
  submodules do not run in its draws. Mutants that change only power (a
  gate held open, an extra SRAM read) are listed, not caught, in its draws.
- ``make base`` still names release 2.1 at this commit. The commit after
  the release names release 3.0 with its sums (section 9).
- As in release 2.2: no metal fill or density rules, one RC model, the
  sign-off's RTL comparison rests 331 of 3,071 (``dbf``) and 618 of 3,852
  (``dbf2``) registers on random simulation, and the models leave out
  exceptions given with ``-through`` or ``-to``.

9 Base of later metal-only changes
==================================

After the release, ``make base`` names release 3.0 (db27c76) as the base
of later metal-only changes. It was run twice at each level, in two clones
with empty build folders, with the release commit given on the command
line. Both rebuilds of a level gave the same sums, and they equal those of
the release runs' own layouts, so they went into ``flow/base.sha256``::

   dbf    final.def  f32a22f9a92b5ade4c5428b2e57fe40f563a77ee61ee8de073f318c760cc8315
   dbf    final.gds  de2fcbc4545109f6e77db157a764ebec637a747f27e853edb5b50b659437f15a
   dbf2   final.def  af30b6927cd71822f8fdf42c61846f3bd9a09bff8e357f7bdaa5f91169f8f74d
   dbf2   final.gds  25f0bf441dcbec37412201f71cd1dd606c3efe4ff1f9503de98ea4285e9568e7

Each rebuild took 111 s (``dbf``) and 131 s (``dbf2``). With the new sums,
``make base-check`` passes on both rebuilds and ``make base-check-fault``
still refuses a copy with one cell moved.
