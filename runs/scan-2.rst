====================================================
Scan run 2: read captures in one run per bank
====================================================

1 Cause
=======

Release 4.0 clocks each bank's read captures 0.25 to 0.35 ns after their
SRAM, about 0.2 ns after the mean of the other ``core_clk`` registers.
In shift, every place where a chain passes from an earlier-clocked flop into
a bank's captures then needs a hold buffer. The chains of release 3.0 were
stitched by location alone, so a chain could leave a bank's captures for a
nearby register and come back. With that stitch, the placed layouts at the
head of release 4.0 enter the capture groups 11 times at ``dbf`` and 16
times at ``dbf2``, against the 8 of one entry per bank. Bank 0 of ``dbf``
lay on two chains in three runs:

::

   scan order: 11 chain entries into capture groups
   scan order: FAIL bank 0 is split into 3 runs on chains 1, 2; bank 4 is split into 2 runs on chains 1, 2

Each bank holds 55 captures (``read_data[54:0]``), because bits 63:55 of the
SRAM word are never read.

2 Fix
=====

The stitch now treats each bank's captures as one unit, ordered by x along
the bank's SRAM edge. The strip is first cut by count with every capture as
a single flop, as before. Each bank then goes whole to the chain that this
cut gives most of its captures, and the cut is made again over the other
flops with that chain's share reduced by the bank, so the lengths stay as
balanced as before. Within a chain, the nearest-neighbour path is built as
before with the captures in it, the captures are taken out, and each bank's
run goes back in, in either direction, where it adds the least wire between
the chain's ports. Chain 0 (``apb_clk``) holds no capture and keeps its
order. The stitch log gives each bank's run, as at ``dbf``:

::

   Scan: bank 0 read captures on chain 1, flops 1 to 55, 55 captures
   Scan: bank 4 read captures on chain 1, flops 348 to 402, 55 captures

The first version sorted a bank's captures by y with x as the tie-break.
Global placement gives each capture a y of its own, so the runs zigzagged
along the edge and chain 7 of ``dbf`` grew from 14,136 um to 67,551 um of
wire. The captures are now sorted by x.

3 Results
=========

Both levels were placed again from the same netlist (``make place``), once
with the old stitch and once with the new. Global placement is the same in
both, and the chains without a bank (``dbf`` 3 to 6, ``dbf2`` 3 to 5) and
chain 0 came out identical. The following table gives the chain lengths and
the wire that the stitch estimates from global placement.

=====  ============  =====  ==========  =========  =====  ==========  =========
Chain  Clock         dbf    Before      After      dbf2   Before      After
                     flops  (um)        (um)       flops  (um)        (um)
=====  ============  =====  ==========  =========  =====  ==========  =========
0      ``apb_clk``   261    3,303       3,303      261    3,224       3,224
1      ``core_clk``  402    8,989       8,176      512    11,795      11,914
2      ``core_clk``  401    13,389      12,660     512    13,267      12,176
3      ``core_clk``  402    12,781      12,781     512    16,828      16,828
4      ``core_clk``  402    13,283      13,283     512    16,947      16,947
5      ``core_clk``  402    12,834      12,834     512    16,550      16,550
6      ``core_clk``  401    14,161      14,161     512    18,861      19,294
7      ``core_clk``  402    14,136      15,119     512    17,916      17,266
All                  3,073  92,876      92,317     3,845  115,388     114,199
=====  ============  =====  ==========  =========  =====  ==========  =========

The chain lengths did not change at either level. The runs of each bank in
the detailed placement are given in the following table, as
``make scan-order-check`` reads them from the placed DEF (chain:place, from
1 at ``scan_in``). Back is the wire that a run steps against its direction
along the edge. It is 0 in global placement, and detailed placement brings
it to at most 23 um per bank.

====  ============  =============  ============  ==========  =============  ============  ==========
Bank  dbf chain     dbf places     dbf back, um  dbf2 chain  dbf2 places    dbf2 back,    Before
                                                                            um            (dbf, dbf2)
====  ============  =============  ============  ==========  =============  ============  ==========
0     1             1 to 55        1.9           1           458 to 512     23.0          3, 2 runs
1     7             197 to 251     8.6           7           68 to 122      18.2          1, 1
2     2             218 to 272     8.2           2           1 to 55        5.3           1, 3
3     7             307 to 361     0.0           7           1 to 55        4.8           1, 3
4     1             348 to 402     16.8          1           1 to 55        17.3          2, 1
5     7             252 to 306     9.1           7           123 to 177     13.9          1, 1
6     2             347 to 401     18.2          2           458 to 512     0.0           1, 2
7     7             142 to 196     0.0           7           458 to 512     1.4           1, 3
====  ============  =============  ============  ==========  =============  ============  ==========

The following table gives the chain entries into capture groups, each of
which needs a hold buffer once the offset is built.

=====  ======  =====
Level  Before  After
=====  ======  =====
dbf    11      8
dbf2   16      8
=====  ======  =====

The shift simulation of the placed netlist (``make scan-sim``) passed at
both levels, 836 bits through every chain of ``dbf`` and 1,056 through every
chain of ``dbf2``, with no mismatch and no unknown value. The floorplan
check passed 7 of 7 and the early sign-off 4 of 4 at both levels, and
``make checks-placed`` passed at both levels. Placed setup slack at the
slow corner, at 8.33 ns, moved from -0.353 to -0.342 ns at ``dbf`` and from
-2.247 to -2.242 ns at ``dbf2``, from the repair's response to the new scan
loads. Both levels fail at 8.33 ns with either stitch, because the
release 4.0 timing work has not been done yet. At ``dbf`` the 440 failing
endpoints are the read captures, and at ``dbf2`` the worst path runs from
``u_steer.stage`` to a copy of ``u_steer.phase``.

::

   make place scan-sim checks-placed floorplan-check signoff-early
   make place scan-sim checks-placed floorplan-check LEVEL=dbf2

4 Checks on bad input
=====================

``make scan-order-check`` failed on the placed DEFs of the old stitch at
both levels, with the lines of section 1 at ``dbf`` and five split banks at
``dbf2``. ``make scan-order-fault`` moves the middle capture of bank 0 to
20 flops past its run on the same chain, in a copy of the placed DEF, and
the check fails on it at both levels:

::

   split_capture_run: gen_bank[0].u_bank.read_data[28] moved from place 28 of chain 1 to follow u_seq.config_offset[4] in build/scan-order/fault.def
   scan order: FAIL bank 0 is split into 2 runs on chain 1
   scan-order-fault: PASS, the split run fails the check

The check also fails on a missing or cut DEF. The stitch's own checks were
run on the database before global placement, each with one fault: one
capture of bank 3 renamed (``FLW-0979 Bank 3 has 54 read captures``), all
of bank 5 renamed (``FLW-0978``), and a capture moved to ``apb_clk``
(``FLW-0977``).

5 Open
======

* Four runs start at ``scan_in`` (bank 0 on chain 1 at ``dbf``, banks 4,
  2 and 3 on chains 1, 2 and 7 at ``dbf2``), so their hold buffer sits
  behind the port's own buffer. Five runs end a chain, whose ``scan_out``
  is then launched by a late capture.
* The captures are ordered by their x in global placement. Once they are
  placed in one row at their ``A_DOUT`` pins, the stitch follows that row.
* The offset itself, the hold buffers and shift-mode timing were not built
  or checked. Only placed layouts were checked, and
  ``make scan-order-check-routed`` was not run.
