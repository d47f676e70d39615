================================================================
Placement run 4: the one-lane top, placement regions and density
================================================================

1 Input
=======

The block is built with one lane. Its synthesized netlist had 27,607 cells,
3,062 of them registers, and 2,492,379 um2 with the SRAMs. It was placed
with the functional constraints, both corners and 4 threads. The outline came
out at a core of 4,296.96 x 1,073.52 um and a die of 4,317.12 x 1,096.20 um,
with a centre gap of 1,119.04 um between the west and east banks.

2 Causes
========

With the flow of run 3 the one-lane top placed at +0.71 ns, but three things
were off, all seen in the picture and the reports.

* The read capture registers were pulled from their ``A_DOUT`` pins towards
  the lane in the centre gap, a median 95 um and up to 445 um away. The SRAM
  read sets the clock, so its path should carry no wire it need not.
* The APB register file sat 965 um from the west edge, between its pins and
  the core, where the plan puts it beside the west pins.
* All of the lane's logic gathers in the centre gap, and a trial global route
  overflowed 6,857 tracks on its first pass, with 0.1% of the die above what
  detailed routing can fill (107% at its tightest, at (1,901, 389) um).

3 Fixes
=======

A hook before global placement sets two kinds of region. Each bank's capture
registers, found as the flops whose D is driven by ``A_DOUT``, are held in a
30 um band just outside its pin keep-out. Every register on ``apb_clk``
(the register file, the APB side of the crossings and its reset synchronizer)
is held in a 150 um region at the west end of the channel. The placement
density target was lowered from 0.60 to 0.45, so that the centre cluster
spreads over more of the gap.

4 Results
=========

The following table gives each step on the same netlist. The routing figures
come from a trial global route on Metal2 to Metal5, outside the flow.

=================================  =========  ===========  ===========  ===========  ===========
Figure                             Run 3      APB region   APB, 0.45    Both, 0.60   Both, 0.45
=================================  =========  ===========  ===========  ===========  ===========
Placed worst setup slack (ns)      +0.706     +0.582       +0.327       +0.765       +0.758
Capture to ``A_DOUT``, median/max  95/445     um           79/409       um           102/1521
First-route overflow (tracks)      6,857      1,775        229          3,890        622
Tightest area of the route         107%       105%         100%         101%         103%
=================================  =========  ===========  ===========  ===========  ===========

Both regions at 0.45 were kept. A lower density alone spreads the capture
registers further from their pins, and the regions alone leave the centre
crowded. The APB register file now stands 209 um from the west edge on
average. The transport from the capture registers to the lane keeps 4.26 ns
of slack and the write-back to ``A_DIN`` 4.09 ns, so the longer reach of
these stages costs nothing at placement.

The clean run took 39 s on 4 threads: 0.9 s for the floorplan, 0.5 s for
the macros, 0.4 s for rows and grid, 5.5 s for global placement, 1.5 s for
repair and 2.2 s for detailed placement, with the rest in checks, the timing
report and the DEF. The two-lane netlist places at +0.749 ns with the same
settings.

::

   Worst setup slack                 0.758 ns
   Total negative slack              0.000 ns
   Failing endpoints                     0

      Slack  Arrival   Ends  Start -> end
      0.758    7.995    440  gen_bank[*].u_bank.u_sram.u_macro/A_DOUT[*] -> gen_bank[*].u_bank.read_data[*]
      1.155    7.628     14  gen_lane[*].u_lane.sum_twiddle_im[*] -> gen_lane[*].u_lane.u_cmul.product_ir[*]
      1.252    7.544     17  u_steer.sample_q[*] -> u_steer.rotated[*]
      1.266    7.495     38  gen_lane[*].u_lane.sum_twiddle_re[*] -> gen_lane[*].u_lane.u_cmul.product_ri[*]

5 Cells
=======

The placed one-lane design holds the cells of the following table. The
netlist's 1,204 buffers were removed before global placement, and 2,315 of
the tie cells that the floorplan had put on every constant pin were merged
into neighbours.

==============  ========
Kind            Cells
==============  ========
Logic           20,062
Inverters       4,458
Buffers         3,359
Scan flops      3,062
Tie cells       2,197
Clock gate      1
SRAMs           8
Total           33,147
==============  ========

Utilization was 54.0% at the start and 55.9% after detailed placement.

6 Checks
========

Both check sets passed (7 of 7 after global placement, 7 of 7 on the placed
DEF), and the sign-off early check of the placed DEF passed lock,
constrained, sdc and exceptions, with placement not applicable on this kit.
Routing, the clock tree, hold and the drop with a real workload remain
unchecked.
