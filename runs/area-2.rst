===========================================================
Area run 2: routing and timing closure of outline A
===========================================================

1 Cause
=======

Outline A (Area run 1) routed with 1,863 tracks of overflow against the
router's reduced capacity, all at the channel east of the APB region, and
every overflowing edge still had free tracks. Its lane multiplier paths
(edge 3 to edge 4 of the update loop) were the worst at every stage. The
centre gap is 420 um narrower than dbf's, so with the steering unit above
and the window and beam output below it, most of the lane is placed in the
channel east of the gap: the multiplier's product registers spread from
x = 2,150 to 3,824 um, against 2,282 to 2,617 um in dbf. Its nets then run
up to 1 mm, and the lane's gated tree reaches the channel's east end.

The flow's own timing read these paths about 0.3 ns better than the
sign-off. On the layout of trial A6 the flow's routed report gave +0.006 ns,
a session with the slow corner alone -0.153 ns and the sign-off -0.267 ns.
The sign-off's effective load on the long multiplier nets is about 10%
higher than the flow's on the same extracted wires (112.5 against 101 fF on
the worst net), and it clocks the launching register of the worst path
0.17 ns later. Short paths, such as the read captures, agree within
0.02 ns, as in dbf.

2 Trials
========

Each trial is outline A from the RTL with the settings of Area run 1 and
the changes listed, in a folder of its own. Overflow is that of the first
global route, "routed" the flow's own worst setup slack after routing at the
slow corner, and "sign-off" that of ``signoff run --only slack``.

=====  ===================================================  ========  ========  ========
Trial  Change                                               Overflow  Routed    Sign-off
=====  ===================================================  ========  ========  ========
A1     spare grid of 14 columns, Metal3 reduction 0.30      688       --        --
A2     A1, APB region of 52,000 um2                         1,274     --        --
A4     reductions 0.50, 0.20, 0.10, 0.05 on Metal2 to 5     91        -0.101    --
A5     A4, placement density 0.50                           98        --        --
A6     A4, setup margin 0.3 ns for the tree's repair        91        +0.006    -0.267
A7     A5 and A6                                            --        -0.321    --
A8     A6, lane registers in the channel, x 1,900 to 2,700  --        stopped   --
A9     A6, lane registers in the channel, x 1,700 to 2,900  --        stopped   --
A10    A6, lane registers in the gap, 635 x 196 um          --        -0.753    --
A11    A6 with a setup margin of 0.45 ns                    --        -0.031    --
A14    A6, lane registers in the gap, 667 x 500 um          --        stopped   --
A16    A6, tree skew bounded at 0.12 ns                     91        +0.006    --
A17    A6, tree skew bounded at 0.08 ns                     91        +0.005    -0.354
A18    A6, setup repair on the routed layout, 0.35 ns       91        +0.250    -0.017
A19    A6, setup repair on the routed layout, 0.50 ns       91        +0.250    +0.040
A20    A6, setup repair on the routed layout, 0.70 ns       91        +0.250    -0.034
A21    A19 and the routed trees evened out to 0.15 ns       91        +0.250    +0.003
=====  ===================================================  ========  ========  ========

A8 and A9 stopped at the clock report after the tree: the region beside
banks 3 and 7 spread their captures by up to 0.10 ns, and two banks fell
below the planned offset. A14 placed at -1.661 ns and A10 routed worst: the
lane's logic could not follow its registers into the gap, which the
steering unit and the window hold. A17 and A21 raised the mean register
latency to 1.92 ns, above dbf's 1.772 ns. The results scatter by about
0.1 ns between neighbouring settings, so the figures of one trial stand for
that layout only.

3 Result
========

A19 was kept: router reductions of 0.50, 0.20, 0.10 and 0.05, a setup
margin of 0.3 ns for the repair after the tree, and a setup and hold repair
on the routed layout aimed at +0.5 ns and 0.13 ns (flow/dbfc.mk). The
routed repair lifted the lane's paths from +0.006 to +0.297 ns in the flow's
reading, and from -0.267 to +0.040 ns at the sign-off, with hold at
+0.156 ns. The read captures, which the repair does not touch, bound the
flow's figure at +0.250 ns.

The register skew of ``core_clk`` stayed at 0.28 ns at the slow corner
(0.25 ns without the spare flip-flops), above the 0.20 ns held for dbf: the
lane's registers and spares at the channel's east end are clocked last.
Bounding the tree (A16, A17) or evening it out after routing (A21) lowered
it only at the cost of latency and setup. This is listed as a miss of the
release.
