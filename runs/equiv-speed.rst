==============================================
Release 4.0 synthesis against release 3.0
==============================================

1 Input
=======

Release 4.0 shortens the core clock from 9.43 ns to 8.33 ns and keeps the
RTL of release 3.0 (commit db27c76). The comparison ran on the release 4.0
constraints (commit 3e7d155) in a fresh clone with an empty build folder,
at 4 threads on the shared 15-core machine, with these commands::

   make synth && make equiv-speed
   make LEVEL=dbf2 synth && make LEVEL=dbf2 equiv-speed

The following table gives the netlists that were compared. The cell counts
include the registers.

=====================================  ==========  ==========
Netlist                                ``dbf``     ``dbf2``
=====================================  ==========  ==========
Release 3.0, own script, 9.43 ns       28,205      41,665
Release 4.0, 8.33 ns                   28,301      41,924
Registers in each                      3,068       3,840
=====================================  ==========  ==========

2 Method
========

The two syntheses build the lanes' multipliers and the adders differently
at the two periods. A direct register-by-register comparison of the two
netlists at ``dbf`` left 1,976 compare points undecided after 1,800 s, and
the same number after 1,200 s with both syntheses' inner stages joined
through the stage they share. The comparison with release 2.2 (``make
equiv-power``) stops on the same logic with the 8.33 ns netlist, with 161
undecided points at ``dbf`` and 309 at ``dbf2``, so the sign-off and CI now
run ``make equiv-speed`` in its place.

``make equiv-speed`` synthesizes release 3.0's RTL twice, once with the
release's own script and constraints and once with this tree's, and runs
three proofs with every clock gate read as the enable of its registers:

a. The second of these netlists against the new synthesis, register by
   register. Both are built alike where the RTL is alike, so a register
   that differs marks a change of the RTL. The differing points are judged
   against ``formal/speed_points.txt``, which names none.
b. The new synthesis against release 3.0's RTL at every port in every
   cycle, with registers free.
c. Release 3.0's own synthesis against the same RTL in the same way.

Proofs b and c make both netlists equal to release 3.0's RTL at their ports,
and so equal to each other in every cycle.

3 Results
=========

Every proof passed at both levels. The following table gives each proof's
compare points, the points that differ and its time. Every compare point was
compared and decided.

======================================  ==================  ==================
Proof                                   ``dbf``             ``dbf2``
======================================  ==================  ==================
a. Registers, judged by the list        11,699, 0 differ,   14,012, 0 differ,
                                        0.6 s               1.0 s
b. New synthesis against 3.0 RTL        2,495, equal,       2,492, equal,
                                        35.5 s              52.1 s
c. Release 3.0 synthesis against RTL    2,495, equal,       2,492, equal,
                                        36.9 s              51.6 s
Whole target, both syntheses included   84 s                124 s
======================================  ==================  ==================

With the RTL unchanged, the netlist of release 3.0's RTL at 8.33 ns equals
the new synthesis byte for byte at both levels, so proof a holds trivially
for now. The judge printed at ``dbf``::

   change points: 0 differ, 0 new, 11699 of 11699 points compared
   change points: PASS

4 Failing cases
===============

The sign-off's fault ``equiv_nand_to_nor`` turns the first two-input NAND of
the synthesized netlist into a NOR and runs ``make equiv-speed``. In a clone
holding only the netlist and its stages, the command passed in 85 s without
the fault and failed with the fault at the judge, which lists 16 of the 76
differing points (all at ``beam_data``, ``beam_gate`` and ``beam_pair``)::

   change points: 16 differ, 0 new, 11699 of 11699 points compared
     FAIL 16 of 76 differing points are listed
     FAIL differs but not listed: beam_data[0]

The same fault failed at ``dbf2`` in the same way. With a list that names
these 76 outputs, the judge passed and proof b then found the outputs
unequal, so a listed point cannot hide a difference at a port. A ``moved``
entry without a loop edge is refused when the list is read.

5 Open
======

The sign-off's faults check was not run on the changed fault, whose build,
command and message were repeated by hand as described above. No register
has moved between stages yet, so the ``moved`` entries and a port proof
over a moved register have not been exercised on a real netlist, and there
is no rule yet for listing the limit of a port proof that ends undecided.
``make equiv-power`` now decides only on release 3.0's own synthesis, as
the README gives it.
