==============================================
Placement run 2: the synthesized two-lane top
==============================================

1 Input
=======

The synthesized netlist of the two-lane top had 41,105 cells, 3,831 of them
registers, and 2,650,856 um2 of area with the eight SRAMs. It was placed with
the functional constraints, both corners loaded and 4 threads, by
``make -f tools/flow.mk place floorplan-check layout-picture``. An earlier
netlist of the same day (51,399 cells) went through the same flow with
+0.36 ns of placed slack, so the figures below belong to this netlist only.

2 Outline
=========

The outline is derived at the start of the floorplan from the netlist's cell
area and the SRAMs at 54% and 4:1, then rounded to whole sites and rows. The
following table gives the figures that the floorplan logged.

====================================  ====================
Figure                                Value
====================================  ====================
Cell area, SRAM area                  539,515 um2, 2,111,569 um2
Core                                  4,431.36 x 1,107.54 um
Die, with a margin of 10 um or more   4,451.52 x 1,130.22 um
Channel between the pin keep-outs     354.62 um
Centre gap between the lane halves    1,253.44 um
Utilization at the start, placed      54.0%, 56.0%
====================================  ====================

3 Run time
==========

The following table gives the wall time of each stage. The whole target,
with its checks, the timing report and both DEF files, took 42 s.

=============================  ========
Stage                          Time
=============================  ========
Floorplan, scan swap, pins     1.4 s
Macro placement                0.6 s
Rows and power grid            0.4 s
Global placement               6.8 s
Checks after global placement  1 s
Repair of the placement        2.6 s
Detailed placement             3.2 s
=============================  ========

4 Cells
=======

The placed design holds the cells of the following table. The netlist's
1,264 buffers were taken out before global placement, and the buffers below
are port buffers (224), the ``scan_en`` tree (652 buffers to 3,833 enable
pins) and repairs, among them 440 ``A_DOUT`` pins over their load limit.

==============  ========
Kind            Cells
==============  ========
Logic           31,075
Inverters       5,510
Buffers         3,787
Scan flops      3,831
Tie cells       2,288
Clock gates     2
SRAMs           8
Total           46,501
==============  ========

5 Timing
========

Setup was timed at the slow corner alone, with placement wire estimates,
ideal clocks, the 5% derates and the 0.3 ns setup uncertainty of the
functional constraints. No endpoint fails, against a target of -0.47 ns.

::

   Worst setup slack                 0.780 ns
   Total negative slack              0.000 ns
   Failing endpoints                     0

The worst paths, one line for each pair of buses, are the lanes' twiddle
multiply and the SRAM read into the capture registers.

::

   Slack  Arrival   Ends  Start -> end
   0.780    7.984     72  gen_lane[*].u_lane.sum_twiddle_re[*] -> gen_lane[*].u_lane.u_cmul.product_ri[*]
   0.808    7.953     52  gen_lane[*].u_lane.sum_im[*] -> gen_lane[*].u_lane.u_cmul.product_ii[*]
   0.975    7.827    440  gen_bank[*].u_bank.u_sram.u_macro/A_DOUT[*] -> gen_bank[*].u_bank.read_data[*]
   0.976    7.794     79  gen_lane[*].u_lane.sum_re[*] -> gen_lane[*].u_lane.u_cmul.product_ir[*]
   1.155    7.366     34  gen_lane[*].u_lane.gate_diff_re[*] -> gen_lane[*].u_lane.input_diff_re[*]
   1.191    7.579     17  u_steer.sample_i[*] -> u_steer.rotated[*]

The full list is in ``3_placed_timing.rpt`` of the flow's reports. The
capture registers lie a median 90 um from their ``A_DOUT`` pins, keep-out
included, and none is further than 335 um.

6 Congestion
============

Global placement ended at an overflow of 0.0996, and its routing estimate put
the top 1% of the die at 0.978 of the target. A trial global route of the
detailed placement on Metal2 to Metal5, outside the flow, ended with no
overflow at 8.9% of the tracks. Its tightest area, at (763, 389) um on the
keep-out edge of bank 4, reached 93% of what detailed routing can fill.

7 Open
======

* The lanes' logic sits towards the centre gap, so the read data of the
  outer banks travels up to about 1 mm to its lane, within the 1.2 mm that
  the pipeline allows. That stage must be watched once the tree and routed
  wires are in.
* Hold, the clock tree, scan stitching, routing and IR drop are not reached
  by this run.
* The sign-off early check was not run from this flow.
