=========================================
Placement run 3: TopMetal1 strap pitch
=========================================

1 Cause
=======

The static drop of the placed two-lane top was estimated in OpenROAD from the
placed DEF, at the slow corner with an input activity of 0.2 and no clock
tree (111 mW in all). With TopMetal1 straps at the kit's usual pitch of
75.6 um, the drop reached 1.55% on ``VSS``, against the block's limit of 2%.
The worst cells stood at (1,255, 427) um, in the dense lane 0 cluster, half
way between two straps, so most of the drop lay on the Metal1 rails between
the straps' via stacks. The clock tree and the real workload will add to it.

2 Fix
=====

The cell grid's TopMetal1 straps were put at 37.8 um, half the pitch, which
halves the rail span that each via stack feeds. The SRAM grids are unchanged.

3 Result
========

The following table compares the two grids on the same placement inputs. The
routing figures come from a trial global route on Metal2 to Metal5, outside
the flow.

=====================================  ===========  ===========
Figure                                 75.6 um      37.8 um
=====================================  ===========  ===========
Worst drop on VDD                      1.11%        0.45%
Worst drop on VSS                      1.55%        0.59%
Placed worst setup slack (slow)        +0.780 ns    +0.796 ns
Routing tracks on Metal2 to Metal5     3,687,024    3,532,465
Overflow of the first routes (tracks)  717          1,603
Final overflow                         0            0
Tightest area of the global route      93%          90%
=====================================  ===========  ===========

The denser via stacks cost 4% of the routing tracks and doubled the overflow
of the router's first pass, which it cleared. Drop at sign-off is judged with
the workload's activity and the built tree, which this estimate does not have.
