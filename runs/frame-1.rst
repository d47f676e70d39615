=============================================
Frame-1: the frame check against release 4.0
=============================================

1 Input
=======

Commit 50556e8 of main (after the hand-off abstract commit ae0f98b) holds
release 5.2's RTL, constraints and layout settings unchanged and moves the
frame that the layout is held to from the base to a build of its own:
``make frame`` rebuilds release 4.0 (6c6f3f8) by the base's recipe into the
level's ``frame/`` folder and checks it against ``flow/frame.sha256``; the
sign-off's ``[frozen]`` section of ``dbf`` and ``dbf2`` starts from the
frame's DEF, and ``make handoff-lef-check`` compares the hand-off abstract
with the frame's. The base of metal-only changes stays release 5.2 (plan,
section 8.5; flow notes, section 6).

Each level was cloned from 50556e8 into an empty folder with ``build/``
linked to an empty cache folder, and judged there, the three side by side,
with the sign-off at version 1.6d::

   make signoff
   make signoff LEVEL=dbf2
   make signoff LEVEL=dbfc

2 Cause
=======

From commit 0b23095, ``make base`` names release 5.2 at every level. At
``dbf`` and ``dbf2`` the base is then a rebuild of the tree's own layout,
and the base's DEF equals the final DEF byte for byte (MD5 bffec252... for
both at ``dbf`` in this run). The sign-off's frame check started from the
base's DEF, so it compared the layout with itself, and version 1.6d of the
sign-off refuses such a start: ``make signoff`` at ``dbf`` failed on
``frozen:run`` ("frozen.start is the final layout itself"). The abstract
check at ``dbf`` and ``dbf2`` likewise compared the hand-off abstract with
the base's, written from the same layout. At ``dbfc`` the frame check
starts from ``dbf``'s base, another layout, and was not affected.

3 Results
=========

================================  ========================  ========================  ========================
Item                              ``dbf``                   ``dbf2``                  ``dbfc``
================================  ========================  ========================  ========================
Verdict of ``make signoff``       SIGNOFF PASS, 32 passed;  SIGNOFF OPEN, 28 passed;  SIGNOFF PASS, 32 passed;
                                  N/A rebuilt, levels       open bench, coverage,     N/A rebuilt, levels
                                                            mutants, gatesim
Own checks (``ci:`` line)         27 passed, 0 failed       27 passed, 0 failed       28 passed, 0 failed
Time                              68 min                    94 min                    70 min
``make base`` (release 5.2)       310 s, sums pass          463 s, sums pass          ``dbf``'s, sums pass
``make frame`` (release 4.0)      129 s, sums pass          156 s, sums pass          not a step
Frame check (sign-off)            pins, pin order, outline  pins, pin order, outline  pin order: 0 changes
                                  0 changes each            0 changes each            against ``dbf``'s base
Cells added / removed / moved     4,893 / 4,923 / 29,254    7,333 / 7,302 / 41,288    5,497 / 4,071 / 30,628
against the start
Abstract check                    PASS, outline and pins    PASS, outline and pins    against its own DEF,
                                  equal to release 4.0's    equal to release 4.0's    PASS
Faults of the own checks          13 of 13                  13 of 13                  15 of 15
================================  ========================  ========================  ========================

The last lines of each run's log, with the frame check's line::

   dbf   PASS  frozen       3 of 3 items passed, 203 s
   dbf   SIGNOFF PASS dbf: 32 passed; not applicable: rebuilt, levels
   dbf   ci: 27 passed, 0 failed
   dbf2  PASS  frozen       3 of 3 items passed, 361 s
   dbf2  SIGNOFF OPEN dbf2 (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels
   dbf2  ci: 27 passed, 0 failed
   dbfc  PASS  frozen       1 of 1 items passed, 382 s
   dbfc  SIGNOFF PASS dbfc: 32 passed; not applicable: rebuilt, levels
   dbfc  ci: 28 passed, 0 failed

The figures of the frame check's start (cells added, removed, resized and
moved, nets rerouted) are the sign-off's own and show that the start is now
another layout: 20,139 cells resized and 38,871 nets rerouted at ``dbf``,
30,754 and 54,712 at ``dbf2``, against release 4.0. The abstract check reads
250 pins in both abstracts, and 2,315 and 2,264 other lines (antenna
figures, obstructions) at ``dbf``, 2,332 and 2,229 at ``dbf2``, which differ
as the wiring does. The pin-order reference printed again from
the frame (``make pin-order-reference``) equals ``flow/dbf_pin_order.txt``.

Every figure of the layouts is that of release 5.2 (``runs/release-5.2.rst``):
the final DEFs of ``dbf`` and ``dbf2`` equal their bases (MD5 bffec252...
and 3360ca3f...), and the sign-off reads setup +0.243, +0.203 and +0.262 ns
at the slow corner, hold +0.127, +0.117 and +0.107 ns at the fast corner and
48.33, 46.74 and 50.41 mW, as in release 5.2.

4 dbf2
======

``dbf2`` ends in SIGNOFF OPEN, as in release 5.2: the four open checks fail
only on the locked bench's ``beam_stall`` run that ``tb/pending`` lists
("BEAM_STALL read 1 at once after the APB reset"), and every other item,
the frame check among them, passes.

The continuous integration, ``bash .ci/run`` on a clean clone of 50556e8
with an empty ``HOME``, printed "ci: 37 passed, 0 failed" in 28 min.

5 Open
======

- ``dbf2`` stays SIGNOFF OPEN on the locked bench's ``beam_stall`` run, as
  in release 5.2 (``tb/pending``).
- The release runs (``signoff run ... --release``) were not repeated on
  this commit.
- The sums in ``flow/frame.sha256`` are those of release 4.0's two
  agreeing rebuilds of an earlier record (``runs/release-4.0.rst``). On
  this commit each level was rebuilt twice, once in the working tree and
  once in the clean checkout of section 1, and every rebuild gave them.
