=====================================================
Release 2.0: both levels from clean checkouts
=====================================================

1 Input
=======

Release 2.0 is commit ed1dbf2 of main. It adds the two-lane derivative
``dbf2`` and keeps the released one-lane block ``dbf`` as it was. The commit
was cloned twice into empty folders, each with ``build/`` linked to an empty
cache folder, and each level was built and judged in its own clone::

   make signoff                                                     (first clone)
   signoff run signoff/dbf.toml --release --out build/signoff/release
   make signoff LEVEL=dbf2                                          (second clone)
   signoff run signoff/dbf2.toml --release --out build/dbf2/signoff/release

``make signoff`` rebuilt every stage from the RTL: the model and unit tests,
synthesis, the lane-count check, for ``dbf`` the equivalence with release
1.0, the layout flow to GDS at 4 threads, the GDS layer check, the clock
report, the equivalence of the routed netlist with its register copies
folded, the scan shift simulation, the four-state reset check, the latency
check on the routed netlist, the whole sign-off, the hand-off views with
their check, and the checks of the hand-off constraints and timing models.
The two levels ran side by side on the 15-core machine, and each release run
followed its level's ``make signoff``.

The following table gives the time of each step in seconds.

========================  ========  ========
Step                      ``dbf``   ``dbf2``
========================  ========  ========
model, unit               184       187
synth, lane-check         5         8
equiv-release             5         --
final (flow to GDS)       94        112
own checks after routing  148       186
signoff-full              2,323     2,750
handoff, handoff-checks   209       305
Whole target              2,968     3,548
========================  ========  ========

The DRC deck with the kit's extra rules took 2,292 s for ``dbf`` and
2,710 s for ``dbf2``. The routed DEF of each level was byte for byte the one
of the working tree's layout that preceded it (runs/dbf2-signoff-1.rst for
``dbf2``, runs/release-1.0.rst for ``dbf``).

2 Verdicts
==========

``make signoff`` ended as follows for ``dbf``::

   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === step signoff-full: PASS in 2323 s
   ci: 15 passed, 0 failed

and for ``dbf2``::

   SIGNOFF PASS dbf2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === step signoff-full: PASS in 2750 s
   ci: 14 passed, 0 failed

The tally counts the steps of the target, the sign-off included; its label
is the step script's own. The record check passed its 17 items at each
level, against ``runs/signoff.csv``. Both runs passed the lock check, which
compares ``signoff/dbf.limits.toml`` and ``signoff/dbf2.limits.toml`` and the
released testbench with the locked files.

The release runs ended as follows.

For ``dbf``, in 13 min 2 s::

   PASS  drc          3 of 3 items passed, 774 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

and for ``dbf2``, in 14 min 56 s::

   PASS  drc          3 of 3 items passed, 886 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dbf2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each release report holds ``"verdict": "PASS"`` and ``"release": true`` with
no check left out. Their coverage and mutant figures, from the locked
testbench alone, are 99.6% of lines and 98.8% of branches at both levels,
and 93% and 70% of mutants (``dbf``) and 90% and 80% (``dbf2``).

With over 10,000 cells a release run leaves the kit's extra DRC rules out;
``make signoff`` ran them at both levels, with no marker. A release run does
not count the extra bench, so its coverage and mutant figures are those of
the locked testbench alone.

3 Figures
=========

The following table gives the figures of the two ``make signoff`` runs
against their limits. Times are in ns.

=====================================  ==========================  ==========================  ==========================
Figure                                 Limit                       ``dbf``                     ``dbf2``
=====================================  ==========================  ==========================  ==========================
Setup, slow / typical / fast           >= 0                        +1.006 / +3.482 / +4.275    +0.926 / +3.293 / +4.162
Hold, fast / typical / slow            >= 0                        +0.071 / +0.158 / +0.288    +0.030 / +0.085 / +0.164
Shift mode, setup slow / hold fast     >= 0                        +7.846 / +0.089             +7.752 / +0.111
``apb_clk``, setup slow / hold fast    >= 0                        +8.073 / +0.167             +7.752 / +0.172
Sample inputs, setup / hold            3.5 ns budget               +2.027 / +0.089             +1.757 / +0.123
Beam outputs, setup / hold             3.8 ns budget               +2.588 / +0.219             +2.560 / +0.220
APB inputs, setup / hold               9.0 ns budget               +5.827 / +0.179             +6.332 / +0.180
Clock latency, skew, port skew                                     1.993, 0.118, 0.054         2.129, 0.121, 0.055
Pulse (cycles)                         8,272 / 4,176               8,209                       4,113
Gate latency (cycles)                  112 / 80                    81                          49
Read to write-back (cycles)            7                           7 for 25,280 reads          7 for 25,280 reads
Die (um)                                                           4,314.72 x 1,096.20         4,592.64 x 1,096.20
Die area (um2)                         4,729,800 / 5,034,452       4,729,796                   5,034,452
Utilization, routed                                                56.2%                       56.4%
Placed / synthesized cells             66,000                      33,804 / 27,500             48,165 / 41,143
Static drop, worst rail                2%                          0.069%                      0.063%
Power on the workload                                              53.1 mW                     54.7 mW
DRC, router, antenna faults            0                           0, 0, 0                     0, 0, 0
Lines, branches covered                90%                         99.6%, 99.0%                99.6%, 99.0%
Mutants, all and control               85%, 70%                    93%, 70%                    93%, 80%
=====================================  ==========================  ==========================  ==========================

The figures of ``dbf`` equal those of release 1.0 but for the branch
coverage, which the extra bench raises from 98.8% to 99.0%. The port and
clock-domain slacks are the sign-off's own, per port group, as the hand-off
constraint check lists them from the sign-off's endpoint report.

4 Own checks
============

Every own check passed at both levels. The following table gives their
results in the two runs.

==========================  ======================================  ======================================
Check                       ``dbf``                                 ``dbf2``
==========================  ======================================  ======================================
Lane count                  1 in the ID register and the netlist    2 in the ID register and the netlist
Release 1.0 equivalence     equivalent, netlists byte-identical     --
Routed equivalence          equivalent in 34 s, 3 copies folded     equivalent in 49 s, 3 copies folded
Scan shift                  8 chains, 0 mismatches                  8 chains, 0 mismatches
Four-state reset            no control output unknown               no control output unknown
Latency, routed netlist     7 cycles, gate 81, pulse 8,209          7 cycles, gate 49, pulse 4,113
TopMetal2                   no shape                                no shape
Views' check                19 passed                               19 passed
Hand-off constraints        6 of 6 mode-corner pairs passed         6 of 6 passed
Timing models               5 of 5 models passed                    5 of 5 passed
==========================  ======================================  ======================================

5 Open points
=============

The second draw of mutants (seed 2), which no sign-off run makes, catches
80% of all mutants at both levels with the locked testbench and 83.3%
(``dbf``) and 86.7% (``dbf2``) with the extra bench, against a bar of 85%
(``tb/plan.rst``, section 6). The fast-corner hold slack of ``dbf2`` is
30 ps, on a lane's write data into an SRAM's ``A_DIN``. Metal fill and the
density rules, RC corners, capture-mode timing, test patterns and a memory
test remain as in release 1.0.
