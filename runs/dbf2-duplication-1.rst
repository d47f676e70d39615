=====================================================
Two-lane duplication run 1: register copies, routed
=====================================================

1 Method
========

The routed ``dbf2`` layout of runs/dbf2-layout-1.rst (commit 7194a26) was
compared with a reference layout of the same netlist and settings built
without the copying step (``make duplication-reference LEVEL=dbf2``, in
``build/dbf2/flow-nodup``). ``make duplication-report-routed LEVEL=dbf2``
timed both final databases, setup at the slow corner and hold at the fast
corner, each corner in a session of its own with the flow's extracted
parasitics. The copying step listed the same four candidates in both
placements::

   Duplicate: gen_lane[1].u_lane.input_address[1]$_DFF_P_, fanout 62 over 1560 um, slack 5.210 ns, 0 copies
   Duplicate: u_seq.freeze$_DFF_PP0_, fanout 403 over 3018 um, slack 2.460 ns, 3 copies
   Duplicate: u_seq.start_pipe[5]$_DFF_PP0_, fanout 50 over 1713 um, slack 4.412 ns, 0 copies
   Duplicate: u_steer.phase[8]$_DFFE_PP_, fanout 63 over 1748 um, slack 2.828 ns, 0 copies

Only the freeze register was copied, because it is the one register that
the settings name (``DUPLICATE_REGISTERS``). The others stay above the
1.0 ns threshold at which the step copies any wide register.

2 Results
=========

The following table gives each candidate's fanout and its worst slack over
the register and its copies, before (reference, no copies) and after
(final layout), in ns.

=====================================  ======  ======  ===============  ===============
Register                               Fanout  Copies  Setup, slow      Hold, fast
                                                       before, after    before, after
=====================================  ======  ======  ===============  ===============
``u_seq.freeze``                       403     3       2.515, 2.718     0.209, 0.254
``u_steer.phase[8]``                   63      0       1.727, 1.887     0.293, 0.285
``u_seq.start_pipe[5]``                50      0       4.801, 4.748     0.215, 0.207
``gen_lane[1].u_lane.input_address``   62      0       5.374, 5.430     0.176, 0.180
=====================================  ======  ======  ===============  ===============

The freeze register and its copies stand as follows in the final layout.
The lanes column gives the lanes whose registers end a path from the member.

=============================  ================  =====  =====  =======  ======
Member                         Place (um)        Loads  Lanes  Setup    Hold
=============================  ================  =====  =====  =======  ======
``u_seq.freeze``               (2,093.8, 442.3)  169    0, 1   4.073    0.342
``u_seq.freeze`` copy 1        (1,182.7, 578.3)  33     0      2.718    0.278
``u_seq.freeze`` copy 2        (2,300.2, 861.8)  104    none   5.646    0.331
``u_seq.freeze`` copy 3        (2,550.2, 325.1)  97     none   5.565    0.254
=============================  ================  =====  =====  =======  ======

In the reference the single freeze register stands at (2,086.1, 446.0) um
and drives all 403 loads. The copies gain 0.20 ns of setup and 0.045 ns of
hold on the freeze paths. Copy 1 stands at the west end of lane 0, and
copies 2 and 3 north and south of the centre, where no path from them ends
in a lane register. Their loads were not broken down further. The routed netlist with the copies was
proved equal to the RTL after folding the copies into the original (``make
equiv-routed LEVEL=dbf2``, 66 s), and the sign-off's own equivalence of that
netlist passed (runs/dbf2-signoff-1.rst).

3 Open points
=============

The lanes column comes from the timing graph's fan-out and names only lane
registers. The steering outputs that both lanes read were not copied,
because they keep 1.42 ns of setup after routing (runs/dbf2-layout-1.rst).
