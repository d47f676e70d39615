============================================
Closure run 5.1: dbfc at its causes
============================================

1 Causes
========

Release 5.0 of ``dbfc`` reached +0.040 ns of setup at the sign-off only
through a repair on the routed layout aimed 0.5 ns above zero, and missed
the register skew (0.283 ns against 0.20 ns) and the last read captures
(0.356 ns against 0.35 ns). The correlation record 5.1 traced the first to
the flow's parasitics: the sign-off scales its capacitance by 1.12 at the
slow corner and 0.88 at the fast one, which the flow's extraction and
estimates did not, and its extraction carries about twice the resistance
on clock nets. The second cause was the lane's place. The centre gap could
not hold the whole lane, and the placer spread the multiplier's product
registers from x = 2,150 to 3,824 um, with the lane's gated tree reaching
the channel's east end.

Each trial below took the frozen outline A from the RTL of release 4.0 with
the settings of release 5.0 and the changes listed, in a build folder of its
own, and was laid out at 4 threads. Trials U3 and later used the corner
capacitance scale (``flow/corner_rc.tcl``) for every estimate, and every
routed trial ran the repair rounds on the sign-off's own parasitics
(``scripts/repair_rounds.py``). The trials ran from the working tree between
commits 53c6fda and c3ccfb4, with the unit boxes, capture aim and tree cells
given on make's command line; U15 ran the committed settings of commit
2ab2e37.

2 Unit budget
=============

The units that want the centre gap, with their cell area at the start of
global placement as ``flow/regions.tcl`` reported it on trial U1, are given
in the following table. The gap is 696.64 um wide over the full core height
of 948.78 um, 660,960 um2, and holds 330,480 um2 of cells at a density of
0.5.

=======================================================  ==========  ======================
Unit (registers, with their logic cones)                 Area (um2)  Place
=======================================================  ==========  ======================
Multiplier, its product registers and input stage           117,606  gap, one box
Steering unit and sample input                               64,781  gap, north
Window and beam output                                       92,788  gap, south
Lane, edges 0 and 1 (gate, scale, fetch, issue)              36,907  gap, free
Lane, read side (input word and difference)                  13,789  leaves the gap
Lane, write side (write word, injection)                      8,214  leaves the gap
Sequencer                                                    20,682  west channel, free
=======================================================  ==========  ======================

The first four take 312,082 um2, a density of 0.47 in the gap, before
buffering. The lane's read and write sides, nearest the banks, were to
leave the gap west and east of it. Trials U4, U7, U8 and U11 held them in
boxes in the channel just beside the gap (density 0.25 to 0.59), and trials
U3, U5, U12 and U15 left them to the placer. The sequencer and the APB
domain stay in the west channel as in release 5.0.

3 Trials
========

The trials are given in the following table. "Placed" is the flow's worst
setup slack after placement at the slow corner with ideal clocks, and
"Overflow" that of the first global route. Setup and hold are the
sign-off's at the slow and fast corner before the repair rounds. Mean
latency and skew are those of the ``core_clk`` registers at the slow corner,
and the captures give the earliest and latest capture of any bank after its
SRAM, both from the clock report on the sign-off's parasitics of the routed
layout. Hold buffers count the cells that the hold repairs added.

=====  =====================================================  ======  ========  =======  ======  =====  =====  ===========  ====
Trial  Change                                                 Placed  Overflow  Setup    Hold    Mean   Skew   Captures     Hold
=====  =====================================================  ======  ========  =======  ======  =====  =====  ===========  ====
U1     every gap unit in a box, read and write sides in the   -0.195   5,328    --       --      --     --     --           --
       channel, nominal parasitics
U2     U1 without the steering and window boxes               -1.080     463    --       --      --     --     --           --
U3     multiplier box 560 x 404 um (density 0.52) alone,      -0.495     141    +0.281   +0.092  1.891  0.204  0.311-0.363  187
       corner capacitance scale
U4     U3 with the read and write sides in the channel        -0.238   --       --       --      --     --     --           --
U5     U3 with a box of 590 x 410 um (0.49), captures aimed   +0.025      91    +0.237   +0.073  2.006  0.261  0.260-0.322  147
       0.26 to 0.29 ns
U7     U5 with the read and write sides in the channel        -0.283      86    +0.242   +0.114  2.044  0.248  0.272-0.350  140
U8     U7 with steering and window boxes north and south      -0.414   --       --       --      --     --     --           --
U9     U5 with steering and window boxes north and south      -1.286   --       --       --      --     --     --           --
U10    U5 with one region over the gap for the other units    -3.381   --       --       --      --     --     --           --
U12    U5 with tree cells of drive 4 and up                   +0.025      99    +0.246   +0.091  1.877  0.149  0.278-0.368  138
U13    U5 with tree cells of drive 8 and up                   +0.025      88    +0.232   +0.118  1.969  0.223  0.261-0.341  181
U14    U12 with captures aimed 0.25 to 0.28 ns                +0.025   --       --       --      --     --     --           --
U15    U12 with the capture session in the rounds             +0.025      99    +0.246   +0.091  1.877  0.149  0.278-0.321  138
=====  =====================================================  ======  ========  =======  ======  =====  =====  ===========  ====

U1 overflowed by 5,328 tracks at the gap's east edge, where the east banks'
read data crossed the multiplier box to the read side west of the gap, and
the steering box read -0.195 ns at placement, which the tree builder then
spent as 0.60 ns of skew. U2 placed the steering unit's phase paths at
-1.080 ns and the multiplier's inputs from the sum stage, boxed east of the
gap, at -0.833 ns. U4 stopped at the clock
report after the tree, with banks 2 and 6 captured 0.246 and 0.247 ns after
their SRAM, below the planned 0.25 ns, and U14 stopped there for the same
reason at a lower aim (banks 1 and 5 at 0.249 and 0.248 ns). U8, U9 and U10
placed the sequencer's and sample link's control paths 0.4 to 3.4 ns short,
because boxes for the steering unit and window, or one region over the whole
gap beside the multiplier's box, left those paths no room. They were
stopped after the tree. U10's twin with the read and write sides in the
channel (U11) placed at -3.206 ns and was stopped too.

The multiplier's box alone kept the lane's update loop in the gap (its
registers within 573 um at U5 and 543 um at U3), left the steering unit and
window to the placer, and closed setup at the sign-off without a routed
setup repair in every routed trial. The register skew then followed the
tree. At U5 the latest registers were a leaf group in the multiplier's
box, behind a chain of an x2 buffer (0.20 ns into 10 fF), an x8 and an x4
buffer that the tree builder had inserted to balance the branch, and that
branch ran 0.1 ns late on the sign-off's parasitics, whose clock nets carry
about twice the resistance of the flow's extraction (973 against 540 ohm
summed on ``clknet_2_0_0__00526_``). Without the x2 cells (U12) the skew
fell from 0.261 to 0.149 ns and the mean latency from 2.006 to 1.877 ns.
Without the x4 cells as well (U13) the tree had 615 cells and 0.223 ns of
skew.

4 Repair rounds
===============

The rounds run between detailed routing and fill. Each session reads one
corner's Liberty, one mode's constraints and the sign-off's own SPEF of the
layout before it, repairs and routes the changed nets, and the sign-off's
slack run times it again. A session is kept only where it gains without
taking another corner or mode below its aim. Setup is aimed at +0.20 ns at
the slow corner, the target of 0.15 ns with the residual and the scatter of
rerouting, and hold at +0.06 ns at the fast corner in both modes, the
target of 0.05 ns with 0.01 ns for rerouting, since the flow's timer on the
sign-off's SPEF reads hold exactly as the sign-off does (correlation record
5.1, section 3). The hold repair of the flow before routing keeps release
5.0's margin of 0.13 ns on the scaled estimates, which left +0.073 to
+0.118 ns at the sign-off in the routed trials, so the rounds had no hold
to mend.

On release 5.0's own routed layout (build ``R0``, a copy of that release's
``5_2_route.odb``) the rounds made one setup session of 50 resized cells,
which took the sign-off's setup from +0.040 to +0.203 ns (the flow's timer
read +0.204 ns), and, given a test aim of 0.17 ns, one hold session of 1,424
buffers for +0.018 ns at the fast corner. That second figure is why the hold
aim stays at the target and not above it.

U12's bank 3 captured from 0.307 to 0.368 ns after its SRAM, because one
half of its capture tree ran 0.06 ns behind the other. The capture session
resizes the one cell of a bank's capture tree that narrows its spread most,
then, if the window is still missed, picks the SRAM delay cell, SRAM clock
driver and first capture tree cell that centre it. At U15 one resize
(``clkbuf_3_1__f__00530_`` to sg13g2_inv_8) narrowed bank 3 to 0.017 ns, and
the rounds ended as follows (``rounds/rounds.txt`` of U15)::

   Session  Kind        Gain      Setup slow  Hold fast  Hold fast  Capture     Result
   0        start                   +0.246     +0.091     +0.091     -0.018   kept
   1        capture     +0.046      +0.246     +0.091     +0.091     +0.028   kept
   Every aim is met, so no further session changes the layout.

5 Result
========

U15's settings were committed at 2ab2e37, whose layout files the release
commit 95f138f keeps. The table below sets its figures against release 5.0,
with latency and skew on the sign-off's parasitics and, in brackets, on the
flow's own extraction, the reading in which release 5.0 and ``dbf``'s 1.772
ns were given. ``dbf`` of release 4.0 reads 1.895 ns and 0.173 ns on the
sign-off's parasitics.

===================================  ====================  ====================
Figure                               Release 5.0           U15
===================================  ====================  ====================
Setup, slow corner, sign-off (ns)    +0.040                +0.246
Hold, fast corner, sign-off (ns)     +0.156                +0.091
Register skew (ns)                   0.327 (0.283)         0.149 (0.160)
Mean register latency (ns)           1.850 (1.706)         1.877 (1.713)
Captures after their SRAM (ns)       0.290-0.371           0.278-0.321
Product registers along x (um)       2,090-3,858           1,655-2,225
Hold buffers                         682                   138
Clock tree buffers and inverters     808                   770
Overflow of the first global route   91                    99
===================================  ====================  ====================

6 Not checked here
==================

The placer still puts part of the steering unit's output stage and the
lane's edge 1 registers (gate, scale and fetch correction) in the channel
east of the gap, up to x = 3,811 um at U15. Their paths keep over 0.8 ns of
setup at the sign-off and their clock arrivals lie inside the skew above,
so no box was given to them after U8 to U10.

The trials' power, IR drop, DRC and LVS were not run. These, and every
other check, are those of the release runs in the release record 5.1.
The trials' figures stand for their own layouts only: between U5, U12 and
U13, which differ only in the tree's cells, skew moved by 0.11 ns.
