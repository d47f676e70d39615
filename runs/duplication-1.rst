============================================
Duplication run 1: the freeze register
============================================

1 Cause
=======

The freeze register ``u_seq.freeze`` stops the steering unit, the lane, the
window and every SRAM request in the same cycle, so its loads lie all along
the strip. After global placement it drove 204 pins over a box of 1,735 x
739 um through a tree of 43 buffers and inverters that the placer's timing
repair had built, and its furthest load in the detailed placement stood
1,430 um from it. It kept 2.59 ns of setup slack, so no path needed the
copies yet, but the plan asks for them before the clock tree and routing add
their delay.

2 Fix
=====

A step after global placement, ahead of the scan stitching, follows every
register's output through buffers and inverters to its loads. A register
with at least 32 loads spread over 1,000 um or more (width plus height of
their box) is a candidate. A candidate is copied when its slack is below
1.0 ns, and the freeze register is copied in any case.

The loads of a copied register are grouped around centres spread along the
strip, one group for every 800 um of their span and at most four. The
original keeps the group nearest to it, and every other group gets a copy
with the same master, D, clock, reset and scan enable, placed at the
group's centre. Loads that took the inverted value through the old tree get
one inverter per group. The old tree is removed, so that the repair step
buffers each copy's net afresh, and detailed placement legalizes the copies
with the rest (they moved 15 um at most).

3 Results
=========

The step printed the following lines in the global placement log.

::

   Duplicate: u_seq.freeze$_DFF_PP0_, fanout 204 over 2476 um, slack 2.548 ns, 3 copies
   Duplicate: u_steer.phase[7]$_DFFE_PP_, fanout 66 over 1328 um, slack 1.672 ns, 0 copies
   Duplicate: u_steer.phase[8]$_DFFE_PP_, fanout 63 over 1330 um, slack 2.923 ns, 0 copies
   Duplicate: u_steer.stage[2]$_DFFE_PP0P_, fanout 39 over 1954 um, slack 1.514 ns, 0 copies

The following table compares each candidate in the detailed placement
without and with the step. The slack is the worst setup slack at the slow
corner over the register and its copies, and the reach is the furthest load
from the register that drives it.

=========================  ======  ========  ==============  ==============  ======
Register                   Fanout  Span      Slack (ns)      Reach (um)      Copies
                                   (um)      before, after   before, after
=========================  ======  ========  ==============  ==============  ======
``u_seq.freeze``           204     2,476     2.588, 3.141    1,430, 574      3
``u_steer.phase[7]``       66      1,328     1.776, 1.758    1,313, 1,311    0
``u_steer.phase[8]``       63      1,330     2.944, 2.926    1,306, 1,307    0
``u_steer.stage[2]``       39      1,954     1.751, 1.720    1,920, 1,917    0
=========================  ======  ========  ==============  ==============  ======

The copies stand at (930, 601), (1,856, 937) and (2,024, 824) um, and the
original at (1,971, 416) um. The steering output registers that feed the
lane (``u_steer.out_*``) and the sequencer's issue and gate registers have
fewer than 32 loads each and were not candidates. The whole design places at
+0.759 ns, against +0.758 ns without the step, with no failing endpoint.
The step writes its candidates to ``3_3_duplication.tsv`` in the flow's
reports, and ``make duplication-report`` adds the placed figures in
``3_duplication.tsv``.

4 Equivalence
=============

The equivalence job of the placed netlist compares in the mode where each
power-up of the netlist must act as one of the RTL. With the copies in, it
ended without an answer after 308 s (exit 2), because a copy can power up
unlike its original. It named the three copies as registers without a
partner and asked for the reset to be named. The same job with both resets
held low for 4 cycles was still searching after 32 minutes of its hour and
was stopped, so the duplicated netlist has no proof yet.

5 Open
======

* The equivalence proof of the duplicated netlist, open when this run was
  made, is closed by folding the copies (section below).
* The steering phase registers span 1,300 um with 1.76 ns of slack, and
  ``u_steer.stage[2]`` spans 1,900 um with 1.72 ns. They will be copied
  once the tree or the routes take them under 1.0 ns.
* Hold on the copies' nets and the slack after routing were not checked.

Equivalence with the copies
===========================

The proof of the placed netlist against the RTL gave no answer once the
freeze register had copies: the checker found no partner for the three
copies and, with the resets named, was still searching after 32 minutes.
The copies are therefore checked and folded before the proof.
``scripts/merge_copies.py`` requires each copy to have its original's cell
and the same nets on its clock, data, reset and scan enable (the scan data
input differs, because each copy sits in its own place in a chain), then
removes it and joins its output net to the original's. Since a copy has the
same inputs as its original, the two hold the same value from the reset on,
so the fold changes no behaviour. The folded netlist was proved equal to the
RTL in 17 s with ``make equiv-placed``::

   merge_copies: 3 copies folded into their originals
   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ...

A netlist whose second copy had its data input moved to another net was
refused by the fold with exit 1 (``copy2 has D on _00001_, its original on
_24762_``), before any proof ran.
