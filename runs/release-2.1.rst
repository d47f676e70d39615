=====================================================
Release 2.1: spare cells and a revision field
=====================================================

1 Input
=======

Release 2.1 is commit c799091 of main. Both levels keep their function and
their outline, and gain spare-cell clusters and a metal-programmable
``REVISION`` field in ``ID`` (Caminha-DBF plan, sections 8.3 to 8.5). Their
registers now carry the names of the RTL. The commit was cloned twice into
empty folders, each with ``build/`` linked to an empty cache folder, and each
level was built and judged in its own clone::

   make signoff                                                     (first clone)
   signoff run signoff/dbf.toml --release --out build/signoff/release
   make signoff LEVEL=dbf2                                          (second clone)
   signoff run signoff/dbf2.toml --release --out build/dbf2/signoff/release

``make signoff`` rebuilt every stage from the RTL: the model, the unit tests
and the mutant proofs, synthesis with the lane-count and revision checks, the
equivalence with releases 2.0 and (for ``dbf``) 1.0, the layout flow to GDS
at 4 threads, the GDS layer check, the clock and spare reports, the revision
check and the equivalence of the routed netlist, the scan shift simulation,
the four-state reset and latency checks on the routed netlist, a timing-only
sign-off for the hand-off checks, the hand-off views and their checks, the
whole sign-off with the faults of the own checks, and the flow's timing
against the sign-off's. The two levels ran side by side on the 15-core
machine, and each release run followed its level's ``make signoff``.

The following table gives the time of each step in seconds.

============================  ========  ========
Step                          ``dbf``   ``dbf2``
============================  ========  ========
model, unit, mutant-proofs    306       325
synth and its three checks    21        21
final (flow to GDS)           103       117
own checks after routing      191       247
signoff-timing                109       127
handoff, handoff-checks       231       317
signoff-full                  2,536     2,887
timing-correlation            12        14
Whole target                  3,509     4,055
============================  ========  ========

The DRC deck with the kit's extra rules took 2,405 s for ``dbf`` and
2,701 s for ``dbf2``. The routed DEF of each level was identical, but for its date line, to the
layouts built earlier from commit ccf460e, on which the record of sign-off
figures (``runs/signoff.csv``) and the timing correlation were made.

2 Verdicts
==========

``make signoff`` ended as follows for ``dbf``::

   SIGNOFF PASS dbf: 31 passed; not applicable: frozen, rebuilt, levels
   === step signoff-full: PASS in 2536 s
   failed steps: handoff-checks
   ci: 20 passed, 1 failed

and for ``dbf2``::

   SIGNOFF PASS dbf2: 31 passed; not applicable: frozen, rebuilt, levels
   === step signoff-full: PASS in 2887 s
   ci: 21 passed, 0 failed

The release runs ended as follows::

   SIGNOFF PASS dbf: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dbf2: 31 passed; not applicable: frozen, rebuilt, levels

Each ``report.json`` of the release runs gives ``"release": true``, with
nothing left unrun. They took about 14 and 15 minutes, since a release run
leaves out the kit's extra DRC rules on a block of over 10,000 cells. The
faults of the own checks passed 11 of 11 in every run, and the record check
17 of 17.

Every own check passed at both levels but one. At ``dbf`` the timing-model
check fails the slow functional and shift models, whose falling hold arc at
``beam_ready`` lies 0.106 ns above flat timing, where the check allows a
pessimism of 0.100 ns. The rising arc of the same port agrees within
0.001 ns. The discrepancy is on the safe side and was 0.066 ns in release
2.0. In flat timing the falling path runs from the port buffer through a
NAND2, an XOR2 and an XNOR2 to ``u_beam_out.count[0]/D``, arriving at
0.551 ns, and the model's arc matches an arrival of 0.445 ns, the path
without the last gate (0.107 ns). The model writer seems to drop that
binate gate's delay for the falling edge, which was not confirmed further.
It stays a listed miss, and the sign-off's fault of the model check uses the
fast corner (Caminha-DBF verification plan, section 7). At ``dbf2`` all five models pass. The stand-alone constraints pass
at every corner and mode of both levels, every endpoint within 0.005 ns of the
sign-off.

3 Changes
=========

The following table gives what changed from release 2.0 and where it is
described.

===================================  ==========================================
Change                               Description
===================================  ==========================================
Spare cells                          23 clusters (``dbf``) and 26 (``dbf2``)
                                     of 22 cells, inserted after global
                                     placement (plan, section 8.3)
Revision field                       ``ID`` bits 15:8 from 8 tie pairs in
                                     ``dbf_revision``, 0x01 (plan, 8.4;
                                     interface, 4.6)
Register names                       the RTL's names, nets ``NAME_q``
                                     (tools/README.rst)
Hold target                          0.13 ns in the flow, for 0.05 ns at the
                                     sign-off (plan, 8.2)
Port buffers                         restored where placement removed them,
                                     then kept (review finding 24)
Scan stitching                       synchronizers found by RTL name (finding
                                     23)
Hand-off reference registers         named by ``make handoff-reference``
Faults of the own checks             11 a level in the sign-off (verification
                                     plan, section 7)
===================================  ==========================================

4 Figures against release 2.0
=============================

The following tables set the sign-off's figures of release 2.1 beside those
of release 2.0, from the ``report.json`` of each run. Power is on the
workload at the typical corner.

==============================  ==========  ==========  ==============================
``dbf``                         2.0         2.1         Cause of the change
==============================  ==========  ==========  ==============================
Synthesized cells               27,500      27,703      revision ties, redraw (a)
Placed cells                    33,804      34,413      506 spares, hold buffers
Cell area (um2)                 477,516     487,400     spares 7,220 um2, hold buffers
Utilization (%)                 56.2        56.4        as the cell area
Wire length (mm)                2,691       2,729       spare ties and clocks
Setup, slow (ns)                +1.006      +1.030      redraw, read path still binds
Setup, typical (ns)             +3.482      +3.307      sample-link inputs (b)
Setup, fast (ns)                +4.275      +4.088      sample-link inputs (b)
Hold, slow (ns)                 +0.288      +0.323      hold target 0.13 ns
Hold, typical (ns)              +0.158      +0.193      hold target 0.13 ns
Hold, fast (ns)                 +0.071      +0.109      hold target 0.13 ns
Shift setup, slow (ns)          +7.846      +7.802      redraw
Shift hold, fast (ns)           +0.089      +0.111      hold target 0.13 ns
core_clk arrival, slow (ns)     1.993       2.093       spare sinks on the tree (c)
Clock skew (ns)                 0.118       0.178       spare sinks on the tree (c)
Port registers' skew (ns)       0.054       0.095       spare sinks on the tree (c)
Workload power (mW)             53.15       53.61       the three lines below
Clock network (mW)              6.27        6.29        46 more sinks
Sequential (mW)                 14.13       14.32       46 spare flip-flops clocked
Combinational (mW)              10.57       10.82       hold buffers, redraw
Leakage (uW)                    12.38       12.52       spares, 1.5% more cells
Static IR drop, worst (%)       0.069       0.072       the added current
Lines, branches (%)             99.6, 98.8  99.6, 99.0  ``late_disable`` (d)
Mutants, all, control (%)       93.3, 70    93.3, 70    unchanged
==============================  ==========  ==========  ==============================

==============================  ==========  ==========  ==============================
``dbf2``                        2.0         2.1         Cause of the change
==============================  ==========  ==========  ==============================
Synthesized cells               41,143      41,139      revision ties, redraw (a)
Placed cells                    48,165      48,623      572 spares, hold buffers
Cell area (um2)                 655,113     665,045     spares 8,160 um2, hold buffers
Utilization (%)                 56.4        56.6        as the cell area
Wire length (mm)                2,906       2,931       spare ties and clocks
Setup, slow (ns)                +0.926      +0.773      read capture clocked early (e)
Setup, typical (ns)             +3.293      +3.384      redraw
Setup, fast (ns)                +4.162      +4.103      redraw
Hold, slow (ns)                 +0.164      +0.290      hold target 0.13 ns
Hold, typical (ns)              +0.085      +0.165      hold target 0.13 ns
Hold, fast (ns)                 +0.030      +0.090      hold target 0.13 ns
Shift setup, slow (ns)          +7.752      +7.553      redraw
Shift hold, fast (ns)           +0.111      +0.108      within the repair's spread
core_clk arrival, slow (ns)     2.129       1.976       tree rebuilt (c)
Clock skew (ns)                 0.121       0.135       spare sinks on the tree (c)
Port registers' skew (ns)       0.055       0.063       spare sinks on the tree (c)
Workload power (mW)             54.74       55.67       the three lines below
Clock network (mW)              6.90        7.41        52 more sinks, tree rebuilt
Sequential (mW)                 16.17       16.41       52 spare flip-flops clocked
Combinational (mW)              11.48       11.65       hold buffers, redraw
Leakage (uW)                    14.65       14.84       spares, 1.2% more cells
Static IR drop, worst (%)       0.063       0.068       the added current
Lines, branches (%)             99.6, 98.8  99.6, 99.0  ``late_disable`` (d)
Mutants, all, control (%)       90.0, 80    93.3, 80    extra bench counted (d)
==============================  ==========  ==========  ==============================

(a) Each bit of the revision field reads a tie cell where release 2.0 read a
constant, and any change of the RTL text draws the cell mapping anew. The
netlists of both levels are proved equal to those of release 2.0 register by
register, so the count moves without a change of function.

(b) At the typical and fast corners the worst setup path runs from
``sample_valid`` to ``u_sample_in.sample_ready``, whose budget counts from
the mean clock arrival, and it moves with the spread of the port registers'
arrivals. That path was not compared with release 2.0's in detail.

(c) The spare flip-flops add 46 and 52 sinks at their clusters, and the
tree builder built the trees anew with them under the fanout limit of 8. At
``dbf`` the tree came out 0.10 ns longer, at ``dbf2`` 0.15 ns shorter, both
with more spread. Which sinks set the new latencies was not traced. The
sign-off's clock check passes at both levels.

(d) The extra bench's new run counts towards coverage and mutants in the
sign-off. The locked testbench alone gives 99.6% and 98.8% at both levels,
which is what binds at a release, and the mutant shares with it alone are
in Caminha-DBF verification plan, section 6.

(e) The read path from the SRAM of bank 4 to its capture register binds. The
capture register's clock now arrives 0.150 ns before the SRAM's, against
0.029 ns in release 2.0, as the rebuilt tree placed them, and the slack fell
by that difference. The plan's read margin of 1.06 ns before skew holds.

5 Findings of the review of release 2.0
=======================================

The following table gives how each finding was closed.

======  =====================================================================
No.     Outcome
======  =====================================================================
3.1     The 86 steering bits come from 70 registers, since the low 8 bits of
        dI and dQ are bits 8 to 1 of LI and LQ. The plan says so (section
        10.4), and the shared-net report lists the registers by RTL name.
3.2     ``make timing-correlation`` tabulates worst slacks and the 20 worst
        endpoints, flow against sign-off, by level, corner and mode (Timing
        correlation, sections 3 and 5). The gap came from the sign-off's
        0.88 capacitance scale at the fast corner (section 2.1). The plan
        states a hold margin of 0.05 ns, the flow aims at 0.13 ns, and the
        sign-off's worst hold is +0.109 ns (``dbf``) and +0.090 ns (``dbf2``).
3.3     ``make floorplan-picture`` draws each level with the SRAMs, lanes,
        steering, window, beam output, APB registers, sequencer, spare
        clusters and pin edges apart (``runs/floorplan.png``,
        ``runs/dbf2-floorplan.png``).
3.4     Registers carry the RTL's names through synthesis, the constraints
        and reports. The sign-off's RTL comparison still rests 338 of 11,587
        points (``dbf``) and 641 of 13,912 (``dbf2``) on random simulation,
        against 347 and 638 before. Those left are the registers behind the
        twiddle multipliers (``u_cmul.product_*``, 180 and 360), the sums and
        scale terms that follow them (``sum_*``, ``scale_term_*``), the
        steering rotation and phase (``u_steer.rotated``, ``phase``,
        ``diff_*_high``), the window's products (``u_beam_out.entry``) and
        the ECC decode of words written from those sums (``error_*``,
        ``write_word``): wide multiplications and the arithmetic behind them.
3.5     Three survivors are caught by the new extra-bench run
        ``late_disable``, three are proved by ``make mutant-proofs``, and the
        rest are listed with their reasons (verification plan, section 6).
        The default draw passes at both levels. Seeds 1 and 2 of ``dbf`` stay
        below the bar of all mutants (80.0% and 83.3% with both benches).
3.6     Eleven faults a level, one in each own check but the clock report,
        the placed-netlist checks and the floorplan check, fail in every
        sign-off run (verification plan, section 7).
======  =====================================================================

6 Open
======

* The slow timing models of ``dbf`` miss the model check by 0.006 ns at the
  falling hold arc of ``beam_ready`` (section 2).
* Seeds 1 and 2 of the mutant draw stay below 85% at ``dbf``. One survivor
  (``disable_command``) was neither caught nor proved, and the others listed
  rest on reasoning.
* A possible race of an ``ENABLE`` clear with a double-error restart was
  found by reading the RTL and is not simulated (review finding 26).
* The spare flip-flops hang on the clock trees, which raised the skew of the
  port registers from 0.054 to 0.095 ns at ``dbf`` (section 4).
* No metal fill and no density rules, one RC model, and the other items of
  release 2.0 that the README lists.

7 Commits after the release
===========================

The commits after c799091 add this record, the README's figures, the
datasheets' figures, the floorplan pictures, the timing correlation record,
the plan's size rows, the run table, log excerpts and a table fix in the
interface. Three change checks, and each was run again on its own: the
floorplan check counts the spare flip-flops apart from the scan chains,
which CI had failed on (both levels then passed, and it failed on a spare
cut loose from its tie), the two acknowledge-reset mutant proofs share one
harness (all six tasks ended as required), and the tools check asks for the
formal tools. ``bash .ci/run`` on a clean clone of the main branch with
these changes ended with 23 passed, 0 failed.
