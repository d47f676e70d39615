==================================================
Release 2.2: a functional change in metal only
==================================================

1 Input
=======

Release 2.2 is commit 1462faf of main. It changes the function of both
levels through spare cells and the revision tie pairs, in Metal1 to Metal5
and Via1 to Via4 of the release 2.1 layouts only (Caminha-DBF plan,
sections 8.5 and 8.6). The commit was cloned twice into empty folders, each
with ``build/`` linked to an empty cache folder, and each level was built
and judged in its own clone::

   make signoff                                                     (first clone)
   signoff run signoff/dbf.toml --release --out build/signoff/release
   make signoff LEVEL=dbf2                                          (second clone)
   signoff run signoff/dbf2.toml --release --out build/dbf2/signoff/release

``make signoff`` ran the model, the unit tests and the mutant proofs,
synthesis of the new RTL with the lane-count and revision checks and its
comparison with release 2.1's synthesis, then rebuilt release 2.1's routed
layout from commit c799091 in a tree of its own and checked its sums, made
the change on it (the mapping onto spares, incremental routing, the flow's
final report and GDS merge), and ran the GDS layer check, the clock, spare
and change reports, the own checks of the routed netlist, a timing-only
sign-off for the hand-off checks, the hand-off views with their checks and
the abstract against the base's, the whole sign-off with its frozen check
and the faults of the own checks, and the flow's timing against the
sign-off's. The two levels ran side by side on the 15-core machine, at 4
threads for each layout step.

The following table gives the time of each step in seconds.

============================  ========  ========
Step                          ``dbf``   ``dbf2``
============================  ========  ========
model, unit, mutant-proofs    265       331
synth and its three checks    21        20
base (release 2.1 rebuilt)    110       115
final (the change to GDS)     29        31
clock, spare, change reports  11        13
own checks after routing      55        68
signoff-timing                54        81
handoff and its checks        195       342
signoff-full                  2,778     3,018
timing-correlation            12        17
Whole target                  3,530     4,036
============================  ========  ========

The base step rebuilt release 2.1 from its commit in an empty tree, in 110
and 115 s. The DRC deck with the kit's extra rules took 2,627 s for ``dbf``
and 2,889 s for ``dbf2``. The routed DEF of each level equals, byte for
byte, that of the same change built earlier in the working tree, on which
the change reports were made, and the change reports made from the release
runs' own files equal them.

2 Verdicts
==========

``make signoff`` ended as follows for ``dbf``::

   SIGNOFF PASS dbf: 32 passed; not applicable: rebuilt, levels
   === step signoff-full: PASS in 2778 s
   ci: 24 passed, 0 failed

and for ``dbf2``::

   SIGNOFF PASS dbf2: 32 passed; not applicable: rebuilt, levels
   === step signoff-full: PASS in 3018 s
   ci: 24 passed, 0 failed

The release runs ended as follows::

   SIGNOFF PASS dbf: 32 passed; not applicable: rebuilt, levels      (971 s)
   SIGNOFF PASS dbf2: 32 passed; not applicable: rebuilt, levels     (1,016 s)

Each ``report.json`` of the release runs gives ``"release": true``. Earlier
runs of the same steps on commit af190ce ended in SIGNOFF FAIL on the record
check alone, with 572 excepted endpoints against the 564 of release 2.1,
and commit 1462faf renewed those figures of ``runs/signoff.csv``. The
frozen check applies at both levels and passes 8 of 8 items, the faults of
the own checks pass 13 of 13 and the record 17 of 17. Every own check of
``make signoff`` passed at both levels.

3 Changes
=========

The following table gives what changed from release 2.1 and where it is
described. The layout changes only in Metal1 to Metal5 and Via1 to Via4.

===================================  ==========================================
Change                               Description
===================================  ==========================================
A: disable at a double-error         every command that arrives with
restart                              ``ENABLE`` clear clears the staged
                                     ``ENABLE`` (plan, 8.6; interface, 4.5)
B: restart after a double error      rule stated, reference models follow it,
read past the gate-127 beat          no logic (interface, 4.5)
C: ``BEAM_STALL``                    ``STATUS`` bit 6, W1C, seven flip-flops
                                     (plan, 8.6; interface, 4.2)
D: ``REVISION``                      0x02, bits 0 and 1 moved to the other
                                     cell of their pair (interface, 4.6)
Base                                 release 2.1 rebuilt by ``make base`` and
                                     checked against ``flow/base.sha256``
Change in metal                      ``make change``: 35 spare cells, 94 nets
                                     rewired (``runs/change-dbf.rst``,
                                     ``runs/change-dbf2.rst``)
Sign-off                             ``[frozen]`` against the base DEF; the
                                     change points against release 2.1 in
                                     place of the release equivalence
Timing views                         written with the timer's joint-input
                                     delays off (review finding 29)
Tests                                ``beam_stall``, ``fatal_disable``,
                                     ``late_fatal`` on the top bench, and
                                     five extra-bench runs (verification
                                     plan, sections 2, 5 and 8)
Faults of the own checks             13 a level: the base sums and the
                                     abstract against the base's added
===================================  ==========================================

The comparison of each level's new synthesis with release 2.1's,
re-synthesized from its own commit, gives exactly the points of
``flow/eco/points.txt``: the next states of ``u_seq.restart_enable`` (A),
``u_regs.pending_command``, ``u_regs.config_load`` and
``u_regs.read_data[6]`` (C), and ``u_regs.read_data[8]`` and ``[9]`` (D),
and the seven new registers of C, over all 11,594 (``dbf``) and 13,913
(``dbf2``) compare points. The test of item A ran first on the release 2.1
RTL, where it failed at both lane counts in exactly one of 44 tries, the
one whose command reaches the core in the staging cycle.

4 Figures against release 2.1
=============================

The following tables set the sign-off's figures of release 2.2 beside those
of release 2.1, from the ``report.json`` of each run. Power is on the
workload at the typical corner. Figures that did not move are left out but
for the main slacks.

==============================  ==========  ==========  ==============================
``dbf``                         2.1         2.2         Cause of the change
==============================  ==========  ==========  ==============================
Synthesized cells               27,703      27,655      new RTL, mapping drawn anew (a)
Registers                       3,061       3,068       the seven of item C
Placed cells                    34,413      34,413      spares wired, none added
Cell area (um2)                 487,400     487,400     the same cells
Wire length (mm)                2,729       2,739       new and rerouted nets (b)
Setup, slow (ns)                +1.030      +1.030      SRAM read path, unchanged
Setup, typical (ns)             +3.307      +3.300      beam outputs (c)
Setup, fast (ns)                +4.088      +4.042      beam outputs (c)
Hold, fast (ns)                 +0.109      +0.109      unchanged
Shift setup, slow (ns)          +7.802      +7.802      unchanged
Shift hold, fast (ns)           +0.111      +0.111      unchanged
Crossings                       141         143         new bits of the handshakes
Excepted endpoints              564         572         crossing endpoints of C
Workload power (mW)             53.61       53.62       seven more flip-flops clocked
Static IR drop, worst (%)       0.072       0.073       the same, 1 uV
APB input setup, slow (ns)      +6.487      +5.741      the W1C decode of C (d)
Beam output setup, slow (ns)    +2.197      +2.048      beam outputs (c)
==============================  ==========  ==========  ==============================

==============================  ==========  ==========  ==============================
``dbf2``                        2.1         2.2         Cause of the change
==============================  ==========  ==========  ==============================
Synthesized cells               41,139      41,156      new RTL, mapping drawn anew (a)
Registers                       3,833       3,840       the seven of item C
Placed cells                    48,623      48,623      spares wired, none added
Cell area (um2)                 665,045     665,045     the same cells
Wire length (mm)                2,931       2,940       new and rerouted nets (b)
Setup, slow (ns)                +0.773      +0.773      SRAM read path, unchanged
Setup, typical (ns)             +3.384      +3.349      beam outputs (c)
Setup, fast (ns)                +4.103      +4.083      beam outputs (c)
Hold, fast (ns)                 +0.090      +0.090      unchanged
Shift setup, slow (ns)          +7.553      +7.552      rerouted neighbours
Shift hold, fast (ns)           +0.108      +0.108      unchanged
Crossings                       141         143         new bits of the handshakes
Excepted endpoints              564         572         crossing endpoints of C
Workload power (mW)             55.67       55.68       seven more flip-flops clocked
Static IR drop, worst (%)       0.068       0.069       the same, 12 uV
APB input setup, slow (ns)      +5.783      +4.969      the W1C decode of C (d)
Sample input setup, slow (ns)   +2.261      +2.142      rerouted neighbours (e)
Beam output setup, slow (ns)    +2.144      +2.084      beam outputs (c)
==============================  ==========  ==========  ==============================

(a) The new synthesis maps the whole RTL again, and its netlist is compared
with release 2.1's synthesis (section 3), not used for the layout, which
keeps the base's cells.

(b) The change's own nets are about 6.4 mm at ``dbf`` and 6.2 mm at
``dbf2`` (``runs/change-dbf.rst``, ``runs/change-dbf2.rst``). The rest is
the rerouting of the changed nets and of the wires the router moved around
them.

(c) At the typical and fast corners the worst setup path runs from
``u_beam_out.read_pointer[0]`` to ``beam_data[4]``. That register now
drives the change's spare ``buf_2``, and ``beam_valid`` the change's XOR2
ahead of its port buffer, so the beam outputs lost 0.007 to 0.149 ns.

(d) ``apb_pwdata[6]``, ``apb_psel`` and the decode of ``STATUS`` now also
feed the W1C and read terms of ``BEAM_STALL``, through up to four spare
gates and 260 um of new wire, into ``u_regs.config_load``,
``u_regs.pending_command`` and ``u_regs.read_data[6]``.

(e) Not traced further. The sample inputs take no new load, and their
worst path lies in the area whose wires the router moved.

5 The change in metal
=====================

The base of each level is release 2.1's routed layout, rebuilt from commit
c799091 by ``make base`` in both clones. Its sums, the DEF without its date
line and the GDS with the time stamps of its BGNLIB and BGNSTR records set
to zero, equal those of ``flow/base.sha256``, which were taken from two
earlier rebuilds of each level that agreed with each other and with the
release 2.1 runs::

   dbf    final.def  69d4cc29fcfb19f12bf8190d2215ceaa434bd71e7024596da93208a3a84e99e3
   dbf    final.gds  7b4cbbac732c1f910e460ea26c33c09f2cd7eb7bf5993fac088816a04c046c5c
   dbf2   final.def  b6367b81594692d9e5c783260352e62d037447ff52001ad2bc88b9e024f7d592
   dbf2   final.gds  b91db97d46eef1b0642494721af2055c3e9ede39ee25f3a11a60185d258dcdfe

The check fails on a copy of the base DEF with one cell moved by a site
(``make base-check-fault``, and the sign-off's fault ``base_cell_moved``).

The change takes the same 35 spare cells at both levels by type: 7
flip-flops (3 in the APB clusters on ``apb_clk``, 4 on ``core_clk``), 25
gates (6 NAND2, 7 inverters, 4 MUX2, 2 XOR2, 2 A21OI, 1 NAND3, 1 O21AI and 2
buffers) and 3 tie-high cells for the resets of the flip-flops that the RTL
does not reset. The flip-flops with a reset take a net of their domain's
reset tree with room under the fanout limit. The APB decode, the two
handshake captures, ``beam_valid`` and the configuration transfer's idle
state come from base nets found by their function. The new flip-flops
joined the scan chains, whose lengths became 261, 402, 402, 401, 401, 401,
401 and 401 at ``dbf`` (258, 401, 400, 401, 401, 401, 400, 401 in 2.1) and
261, 514, 511, 511, 513, 511, 511 and 511 at ``dbf2`` (258, 511, 511, 511,
512, 511, 511, 511). The mapping and the incremental routing took about
20 s a level, no timing repair was needed, and no cell was added, moved or
resized. The longest new net carries the held-pair signal of
``BEAM_STALL`` from the beam output to the status registers, 1,967 um at
``dbf`` and 2,327 um at ``dbf2``, driven by a spare ``buf_4``, with 6.9 ns of
setup slack at the slow corner and 0.5 ns of hold slack at the fast one in
the flow's timing.

The following table gives the frozen check's figures, the same at both
levels.

============================  =====  ===========================================
Figure                        Value  Remark
============================  =====  ===========================================
Base layers, pins, pin        0      changes, and none on TopVia1 to TopMetal2
order, outline
``cells_added``               10     7 are the spare flip-flops under their RTL
                                     names and 3 are spare tie-highs that the
                                     change connected (section 6)
``cells_removed``             7      the same flip-flops under their spare names
``cells_resized``             0
``cells_moved``               0
``nets_rerouted``             94     the new nets, the nets that gained or lost
                                     a pin, and the spare ties
============================  =====  ===========================================

The sign-off's ``equiv`` check compares the changed netlist with the new
synthesis and passes 6 of 6 items, and its ``rtl`` check passes with the new
RTL. The crossing check takes the new registers under the released entries
(``u_regs.config_hold`` and ``u_regs.status_hold`` hold the new bits, and
the other five registers stay in their domains). The abstract written from
the changed layout equals the one written from the base, byte for byte, at
both levels (``make handoff-lef-check``).

6 Tie-highs counted as added
============================

The three cells that the frozen check counts as added beyond the renamed
flip-flops are the spare tie-highs that hold the resets of
``u_regs.config_hold[80]``, ``u_regs.command[80]`` and
``u_regs.status_hold[52]``. They are cells of the base. Each keeps its name,
cell and place in the changed layout, and the change only connects its
output ``L_HI`` to a new net (``eco_reset_high_*``). The change takes each
from the free tie-highs of the cluster nearest to its flip-flop's cluster
and renames only flip-flops, so the tie-highs keep their spare names.

In the base each spare tie-high has no connected pin, and the sign-off's
netlist of the base lists it with an empty port list. The frozen check
counts a cell only when it has a connected pin, so these three appear in the
changed layout only. The other 20 spare tie-highs of ``dbf`` and 23 of
``dbf2`` stay unconnected and are not counted in either layout.

The following table gives the three cells at each level. The DEF place is
the origin and orientation in the base DEF and the changed DEF, which agree.
The GDS reference is the ``sg13g2_tiehi`` structure reference at that place,
found in the base GDS and the changed GDS alike.

=====  ====================  ====================  ============  ======================  ============================  ========================
Level  Name in base          Name in change        Cell          DEF place (um)          GDS reference (um)            Reset of
=====  ====================  ====================  ============  ======================  ============================  ========================
dbf    ``spare_17_tiehi_0``  ``spare_17_tiehi_0``  sg13g2_tiehi  (36.48, 604.80) FS      mirrored at (36.48, 608.58)   ``config_hold[80]``
dbf    ``spare_19_tiehi_0``  ``spare_19_tiehi_0``  sg13g2_tiehi  (423.84, 601.02) N      (423.84, 601.02)              ``command[80]``
dbf    ``spare_01_tiehi_0``  ``spare_01_tiehi_0``  sg13g2_tiehi  (656.64, 551.88) FS     mirrored at (656.64, 555.66)  ``status_hold[52]``
dbf2   ``spare_20_tiehi_0``  ``spare_20_tiehi_0``  sg13g2_tiehi  (52.80, 601.02) N       (52.80, 601.02)               ``config_hold[80]``
dbf2   ``spare_22_tiehi_0``  ``spare_22_tiehi_0``  sg13g2_tiehi  (430.56, 597.24) FS     mirrored at (430.56, 601.02)  ``command[80]``
dbf2   ``spare_21_tiehi_0``  ``spare_21_tiehi_0``  sg13g2_tiehi  (425.76, 491.40) FS     mirrored at (425.76, 495.18)  ``status_hold[52]``
=====  ====================  ====================  ============  ======================  ============================  ========================

The component lists of the two DEFs hold the same number of cells (170,471
at ``dbf``, 199,099 at ``dbf2``) and differ only by the seven flip-flop
names, with every place kept. The two GDS files hold the same cell
references, by structure and place, and differ only in via references. The
change therefore adds no cell, and release 2.2 was made in metal only at
both levels. The change reports give the centre of each tie-high with the
other spares.

7 Findings of the review of release 2.1
=======================================

The following table gives how each finding was closed.

======  =====================================================================
No.     Outcome
======  =====================================================================
4.1     The slow models' falling hold arc at ``beam_ready`` lay 0.106 ns
        above flat timing because the views were written with the timer's
        joint-input delay calculation on (``set_joint_inputs 1``, its
        default), which times the inputs of a gate that carry one signal as
        switching together and shortened the early delay of the a221oi of
        the beam output's counter that ``beam_ready`` reaches on three
        inputs. The sign-off and the check's flat timing time each input
        alone. With disabled arcs the model's arc moved only when that
        gate's arcs were cut, not the last XNOR2, so the earlier reading was
        a coincidence. The views are now written with it off (``tools/``),
        and the slow model's arc reads 1.1455 ns against 1.1457 ns flat on
        the release 2.1 layout. Every model of both levels passes the check.
        With the setting on, the model writer also gave 1.2514 ns where the
        timer's own report in the same session gave 1.169 ns, and no small
        netlist reproduced that difference, which stays unexplained.
4.2     The base sums above are committed in ``flow/base.sha256`` and are
        checked at every rebuild of the base.
======  =====================================================================

8 Tests and mutants
===================

On the release 2.2 RTL the top bench passes all 14 of its runs at both
levels, with the released runs unchanged but for the ID read, the
``STATUS`` mirror and one register write (verification plan, section 8),
and the extra bench passes its 11 runs. The mutant scores are those of
verification plan, section 6.1: the default draw catches 93.3% of all
mutants and 70% of the control mutants at ``dbf`` and 93.3% and 80% at
``dbf2``, seed 1 of ``dbf`` 86.7% and 80%, and seed 2 of ``dbf`` 83.3% and
95%, one mutant under the bar of all mutants. Its survivors are proved
equivalent, change only timing that the interface leaves open, or cannot be
reached through the ports by reading (``disable_command`` and the staged
ENABLE term of the sequencer, since a block that is enabled has had no
command with ``ENABLE`` clear or has a disable pending).

9 Open
======

* Seed 2 of the mutant draw at ``dbf`` catches 25 of 30 mutants with both
  benches, one under the 85% bar, and two of its survivors, with one of seed
  1, are answered by reading only (section 8). Seeds 1 and 2 of ``dbf2``
  were not run on this release.
* The sign-off copies the project and its build for each of its 13 faults,
  and the copies exist at once. With the base's release tree kept in the
  build, a copy of the ``dbf`` release build holds 2.84 GB, 1.21 GB of it
  that tree. An earlier run of this release failed its faults for want of
  disk space, and the release run was repeated in a new clone after older
  build folders were removed. Since then ``make base`` removes the release
  tree once the base's sums pass, and ``make signoff`` stops at its first
  step when the build's file system has less free space than the run needs
  (README, running the sign-off).
* No metal fill and no density rules, one RC model, the RTL comparison's
  random points (338 of 11,608 at ``dbf``, 640 of 13,933 at ``dbf2``), and
  the other items that the README lists.

9 Commits after the release
===========================

The commits after 1462faf add this record, the README's figures, the
datasheets' figures and spare tables, the plan's size rows, the run table,
and the change reports and pictures made from the release runs. One script
pair changed after the release, and both were run again on the release
runs' own reports: the change report and the change picture count the three
spare tie-highs among the used spares (35 in place of 32).
