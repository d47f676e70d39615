=====================================================
Two-lane layout run 1: outline, placement and routing
=====================================================

1 Input
=======

The derivative ``dbf2`` was laid out at commit 7194a26 with ``make final
LEVEL=dbf2``, from its synthesized netlist of 41,133 cells and 3,833
flip-flops (runs/synthesis.rst, section 7). The layout scripts are the
released block's, which find the SRAMs, pins, capture registers and APB
registers by query. ``flow/dbf2.mk`` adds only the outline. Every stage ran
on 4 threads, and the whole flow from the netlist to GDS took 1 min 17 s.

2 Outline
=========

``flow/outline.tcl`` now derives the core either at an aspect ratio or, for
``dbf2``, at a given height. The first floorplan logged the following lines.

::

   Outline: cells 539203 um2, macros 2111569 um2, utilization 54%
   Outline: core 4572.48 x 1073.52 um, die 4592.64 x 1096.20 um, channel 320.60 um
   Macro: centre gap 1394.56 um

This outline was fixed at once in ``flow/dbf2.mk`` (``OUTLINE_CORE``), and
its die area of 5,034,452 um2 became a goal in ``signoff/dbf2.toml``. The
core is 277.92 um longer than ``dbf``'s, and all of the growth lies in the
centre gap between the even and odd banks. The checks after global placement
passed (no unmatched constraint, no unconstrained endpoint, legal macros,
every SRAM supply pin on the grid).

3 Placement
===========

No region or setting was added for the lanes. The following table gives
where the registers of each unit were placed, from the placed DEF (10th,
50th and 90th percentile of x).

======================  ==========  ===========================
Unit                    Registers   x (um), 10% / 50% / 90%
======================  ==========  ===========================
Lane 0                  782         1,313 / 1,813 / 2,164
Steering outputs        70          2,370 to 2,462
Lane 1                  782         2,462 / 2,807 / 3,540
Window                  691         2,001 / 2,238 / 2,505
Beam output             354         2,088 / 2,325 / 2,464
======================  ==========  ===========================

The placer put each lane in the centre gap on the side of its own banks, and
the steering registers whose cones end in both lanes, together with the
window and beam output, between them, as the plan asks. The plan counts 86
steering output bits. The shared-net report (``make shared-nets-report``)
found 70 steering registers whose fan-out cones end in registers of both
lanes, and the difference was not traced further. The
freeze register (fanout 403 over 3,018 um) was copied 3 times by region
after global placement, with copies at x = 1,183, 2,300 and 2,550 um beside
the original at 2,094 um.

The placed timing at the slow corner, with scan flip-flops, clock gates, 5%
OCV and 0.3 ns uncertainty and ideal clocks, was +0.757 ns with no failing
endpoint. The worst paths are the SRAM reads into their capture registers.
The placed picture is ``runs/dbf2-placed.png``.

4 Clock tree and routing
========================

The tree has a branch behind each lane gate. The clock report on the final
database, with its extracted parasitics, gave the following arrivals in ns.

===============================  ==========  ===========  ===========  ===========
Branch                           Registers   Slow mean    Slow skew    Fast skew
===============================  ==========  ===========  ===========  ===========
``core_clk``, all registers      3,578       2.090        0.143        0.055
Lane 0 gate                      1,001       2.104        0.103        0.033
Lane 1 gate                      1,001       2.116        0.107        0.052
Ungated                          1,576       2.064        0.097        0.041
``apb_clk``                      258         0.496        0.016        0.008
===============================  ==========  ===========  ===========  ===========

Global routing ended without overflow, and detailed routing and antenna
repair ended clean. The flow's own report after routing gave +0.930 ns of
setup at the slow corner and +0.048 ns of hold at the fast corner. The
sign-off of this layout is recorded in runs/dbf2-signoff-1.rst.

5 Own checks on the routed netlist
==================================

The following checks ran on this layout with ``LEVEL=dbf2``, and all passed.

==========================  ====================================================
Check                       Result
==========================  ====================================================
``make latency-routed``     7 cycles from each of 25,280 reads to its
                            write-back, gate latency 49 (at most 80), pulse
                            4,113 cycles (at most 4,176), every pair as the
                            model gives it
``make scan-sim-routed``    8 chains (258, 511 x 6, 512), 0 mismatches
``make xprop-routed``       no control output unknown after reset
``make gds-check``          nothing on TopMetal2
``make equiv-routed``       equivalent, 66 s, with the freeze copies folded
``make clock-report``       table above
==========================  ====================================================

6 Open points
=============

The run needed no fix, so it has no before-and-after table. The placement
regions of ``dbf`` (capture bands and the APB region) were reused as they
are, and no lane region was tried, because the placer already kept the lanes
apart and timing met with margin.
