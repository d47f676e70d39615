============================================
Duplication run 2: copies after routing
============================================

1 Cause
=======

The first duplication record (duplication-1) gave the freeze register's
copies with their placed setup slack only. Hold on the copies' nets and the
slack after routing were not checked, and the routed netlist with the
copies had no equivalence proof of its own. This run lists every copy
candidate on the final routed database against a reference layout built
without the copying step, and proves the routed netlist with the copies.

2 Method
========

The reference layout is the same commit, synthesis netlist and settings
with the copying step held back (``make duplication-reference``, which sets
no required register and a slack threshold of -100 ns in a folder of its
own). Its global placement is the same as the final layout's, so the step
found the same five candidates in both, with the following lines in the
placement logs::

   Duplicate: u_seq.freeze$_DFF_PP0_, fanout 198 over 2527 um, slack 2.883 ns, 3 copies
   Duplicate: u_steer.phase[0]$_DFFE_PP_, fanout 35 over 1359 um, slack 1.303 ns, 0 copies
   Duplicate: u_steer.phase[7]$_DFFE_PP_, fanout 58 over 1413 um, slack 1.183 ns, 0 copies
   Duplicate: u_steer.phase[8]$_DFFE_PP_, fanout 63 over 1445 um, slack 2.419 ns, 0 copies
   Duplicate: u_steer.stage[2]$_DFFE_PP0P_, fanout 37 over 2000 um, slack 1.841 ns, 0 copies

The reference printed the same lines with 0 copies for the freeze register.
Both layouts ran to the final database at 4 threads.
``make duplication-report-routed`` then times each database at the slow
corner and at the fast corner, each in a session of its own with the
functional constraints (scan_en held low) and the flow's extracted
parasitics. For every member (the register and its copies) it gives the
place, the loads reached through buffers, inverters and delay cells, and
the worst setup and hold slack over all paths through the member's D and Q
pins. The results are in ``6_duplication_slow.tsv`` and
``6_duplication_fast.tsv`` in each layout's reports.

3 Results
=========

The following table gives each candidate's total fanout and its worst
slack over the register and its copies, before (reference layout, no
copies) and after (final layout), in ns.

============================  ======  ======  ===============  ===============
Register                      Fanout  Copies  Setup, slow      Hold, fast
                                              before, after    before, after
============================  ======  ======  ===============  ===============
``u_seq.freeze``              198     3       2.726, 2.920     0.286, 0.231
``u_steer.phase[0]``          35      0       1.781, 1.856     0.212, 0.210
``u_steer.phase[7]``          58      0       1.677, 1.641     0.187, 0.189
``u_steer.phase[8]``          63      0       1.450, 1.427     0.362, 0.329
``u_steer.stage[2]``          37      0       1.701, 1.552     0.212, 0.246
============================  ======  ======  ===============  ===============

The freeze register and its copies stand at the following places in the
final layout, each with its own loads and slack.

===============================  ==================  =====  =======  ======
Member                           Place (um)          Loads  Setup    Hold
===============================  ==================  =====  =======  ======
``u_seq.freeze``                 (1,881.6, 389.3)    42     3.278    0.315
``u_seq.freeze`` copy 1          (862.1, 604.8)      39     2.920    0.273
``u_seq.freeze`` copy 2          (1,901.8, 929.9)    105    5.272    0.244
``u_seq.freeze`` copy 3          (2,452.3, 317.5)    12     5.221    0.231
===============================  ==================  =====  =======  ======

In the reference the single freeze register stands at (1,890.2, 385.6) um
and drives all 198 loads. The copies gain 0.19 ns of setup on the freeze
register's paths and cost 0.055 ns of hold at the fast corner, which leaves
0.231 ns. The loads are shared unevenly (copy 2 takes 105, copy 3 only 12),
because the step moves its group centres to where the loads cluster, in
rounds of nearest-centre assignment; the share was not looked into further. The steering phase and stage registers, left
without copies, keep 1.43 ns of setup or more after routing, so none of
them comes near the 1.0 ns threshold.

The whole design is timed by the flow as follows; the worst setup path of
both layouts is the SRAM read (``A_DOUT`` to ``read_data``), which is not a
candidate path, so the difference in WNS is placement noise.

========================  =================  =================
Figure                    Reference          Final
========================  =================  =================
Setup WNS, slow (ns)      1.084              1.010
Hold WNS, fast (ns)       0.091              0.091
Cells                     33,854             33,784
Cell area (um2)           477,093            477,407
========================  =================  =================

4 Equivalence
=============

The routed netlist with the copies is written from the final database and
folded by ``scripts/merge_copies.py``, which now follows buffers, delay
cells and inverters back to the net that each input repeats, since the
clock tree and the repairs give every copy its own leaf clock, reset and
scan-enable buffers. The fold and the proof (``make equiv-routed``) gave::

   merge_copies: \u_seq.freeze$_DFF_PP0__copy1 equals \u_seq.freeze$_DFF_PP0_ on CLK, D, RESET_B, SCE
   merge_copies: \u_seq.freeze$_DFF_PP0__copy2 equals \u_seq.freeze$_DFF_PP0_ on CLK, D, RESET_B, SCE
   merge_copies: \u_seq.freeze$_DFF_PP0__copy3 equals \u_seq.freeze$_DFF_PP0_ on CLK, D, RESET_B, SCE
   merge_copies: 3 copies folded into their originals, written to build/flow/final_merged.v
   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ...
   build/flow/final_merged.v, 31 s, exit 0

The fold refused a copy of the routed netlist whose reset was moved to
another net (``copy2 has RESET_B from _24762_, its original from _05760_``)
and one whose clock was moved behind the lane clock gate (``copy2 has CLK
from _00514_, its original from core_clk``), both with exit 1. A copy moved
to another leaf of the ungated core clock folds, as it should.

The sign-off's own equivalence check compares the netlist of the routed
layout, copies included, with the synthesized netlist. In the release 1.0
run (Release 1.0, section 2) it passed with "3065 of 3065 registers' next
states proved equal to the synthesised netlist" and all 112 outputs, the
three copies among those registers, with scan_en held at 0 and scan_out left
out. Its RTL check of the same layout passed as well.

5 Open
======

* The fold compares a copy's inputs by structure after buffers and
  inverters. A copy fed through any other gate is refused, not proved.
* The uneven share of loads between the freeze copies is left as built,
  since every member keeps over 2.9 ns of setup.
