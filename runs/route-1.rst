================================================
Routing run 1: clock tree, routing, fill and GDS
================================================

1 Input
=======

The one-lane placement of placement run 4 was taken through the clock tree,
timing repair, global and detailed routing, antenna repair, fill and the GDS
merge on 4 threads. The scan flops were in place, with each SCD still on its
own Q, because the chains were not yet stitched. The settings are those of
the clock tree, routing and fill sections of the layout settings.

* The tree is built with at most 8 sinks a leaf, the cells' fanout limit.
  The tree builder needed no buffer distance at the root.
* Repair runs after the tree, in its own hook, once the functional
  constraints have been read again with the tree built, so that the port
  budgets count from the mean clock arrival. The hook then releases the case
  analysis on ``scan_en``. The hold margin is 0.1 ns.
* The global route keeps back 65% of Metal2, 50% of Metal3 and 15% of Metal4
  and Metal5. Signals and clocks use Metal2 to Metal5.
* Antenna diodes are added on the global route with a margin of 30% below
  the rule, in place of the stock repair, which keeps none.
* Fill uses ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, since the decap
  cells break rule M1.b.

2 Clock tree
============

The tree follows the plan's structure. The root buffer stands at the west
pins, at (171, 427) um, and two more carry the trunk along the centre
channel to (1,779, 571) um in the centre gap. There the trunk splits into
the ungated branch and the lane's clock gate, which stands at (1,770, 567)
um. The gated branch reaches back along the channel to the banks' capture
registers and to the SRAMs. ``apb_clk`` has a tree of 44 buffers in three
levels at the west end, and ``core_clk`` one of 521 buffers in 9 to 11
levels.

The clock report gave the figures of the following table on the final
database, with extracted parasitics. Times are the late arrival of the
rising edge, in ns.

==========  ===================  =========  ======  =====  =====  =====  =====
Clock       Branch               Sinks      Corner  Min    Mean   Max    Skew
==========  ===================  =========  ======  =====  =====  =====  =====
core_clk    ungated              1,574 reg  slow    1.918  1.970  2.007  0.089
core_clk    lane clock gate      1,230 reg  slow    1.881  1.939  1.995  0.115
core_clk    lane clock gate      8 SRAMs    slow    1.654  1.733  1.784  0.130
core_clk    ungated              1,574 reg  fast    0.832  0.852  0.873  0.041
core_clk    lane clock gate      1,230 reg  fast    0.829  0.854  0.875  0.046
core_clk    lane clock gate      8 SRAMs    fast    0.727  0.763  0.785  0.058
apb_clk     ungated              258 reg    slow    0.483  0.519  0.542  0.060
apb_clk     ungated              258 reg    fast    0.207  0.222  0.232  0.025
==========  ===================  =========  ======  =====  =====  =====  =====

The means of the gated and ungated registers lie 31 ps apart at the slow
corner. The SRAMs are clocked about 0.2 ns ahead of the registers. The
tree builder spends that skew on the read path, which launches at the SRAM,
and the same skew eases hold into the SRAM inputs. The worst clock-pin slew
was 0.099 ns.

3 Repair after the tree
=======================

Once ``scan_en`` was released, its unbuffered net into all 3,062 SE pins
was the worst path by far, as the repair's first line shows. The repair
built a buffer tree for it and sized the rest.

::

   Iter | Removed | Resized | Inserted | ... |  WNS   |   TNS  | Viol | Worst
      0 |       0 |       0 |        0 | ... | -2.302 | -175.3 |  204 | ...product_ii[16]$_DFF_P_/SCE
  final |    1211 |    3461 |      872 | ... |  0.959 |    0.0 |    0 | gen_bank[0]...read_data[0]/D
   [INFO RSZ-0032] Inserted 35 hold buffers.

The scan flops check SCD against the clock with ``scan_en`` at either value,
so the shift paths are held to hold repair in the functional constraints as
well. Releasing ``scan_en`` adds its own paths to SE and to the clock gate.

4 Routing
=========

The first global routes overflowed 9,370 tracks. After the congestion passes
72 tracks on 48 gcell edges stayed above the reduced capacity, all on edges
with free tracks, and the tightest area, at (144, 518) um beside the west
pins, was at 92% of what detailed routing can fill. The repair on the global
route added 348 buffers for slew and 18 hold buffers, and the antenna repair
21 diodes. Detailed routing reached no violation at its third pass.

::

   [INFO DRT-0199]   Number of violations = 239.   (pass 0)
   [INFO DRT-0199]   Number of violations = 6.     (pass 1)
   [INFO DRT-0199]   Number of violations = 0.     (pass 3)
   [INFO GRT-0302] Inserted 276 jumpers for 220 nets.
   [INFO ANT-0002] Found 0 net violations.

The antenna faults that the detailed route found on 220 nets were cured with
metal bridges and 7 more diodes. Fill placed 136,264 cells, and the GDS
check counted 20,942 shapes on TopMetal1 and none on TopMetal2.

5 Results
=========

The timing after routing is given in the following table, in ns, with
extracted parasitics and the functional constraints read afresh.

======  =========  =========  ========  ========
Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
======  =========  =========  ========  ========
slow    +1.023     0          +0.224    0
fast    +3.957     0          +0.072    0
======  =========  =========  ========  ========

The read path from ``A_DOUT`` to the capture registers binds setup, at the
slow corner, on all 440 used bits. Hold binds at the fast corner on the
write data into ``A_DIN``. The other figures are given in the following
table.

==============================  ==================
Figure                          Value
==============================  ==================
Router violations               0
Antenna violations              0
Antenna cells                   28
Wire length                     2,616,910 um
Vias                            250,325
Core utilization                56.1%
Clock buffers                   565
Static drop, VDD and VSS        0.86% and 1.06%
==============================  ==================

The drop is the flow's own estimate, fed over every TopMetal1 strap.

The stages took the times of the following table on 4 threads.

==============================  ========
Stage                           Time
==============================  ========
Tree and repair                 7 s
Global route and repair         4 s
Detailed route                  4 s
Fill                            0.4 s
Extraction and final report     2 s
GDS merge                       6 s
==============================  ========

6 Open
======

The SRAM's Liberty gives ``A_DOUT`` a capacitance limit of 6.4e-14 pF,
which no load meets, so repair keeps a ``sg13g2_buf_1`` on each used bit and
reports the limit as missed at 440 drivers. The value was meant in farads.
The scan chains, the typical corner and the sign-off checks were not part
of this run.
