=====================================
Caminha-DBF beamformer: run table
=====================================

1 Runs
======

Each run that decided something has a record in this folder. The following
table gives the figures of each, at the slow corner for setup and the fast
corner for hold, in ns. Area is the standard-cell area without the SRAMs.
A dash marks a figure that the run's stage does not give.

======================  ===========  ========  ======  =======  ==============  =====  ==========
Record                  Stage        WNS       TNS     Hold     Overflow        DRC    Area (um2)
======================  ===========  ========  ======  =======  ==============  =====  ==========
synthesis, two lanes    synthesis    -1.51     -354    --       --              --     539,214
synthesis, one lane     synthesis    -1.79     --      --       --              --     379,463
placement-1             placement    --        --      --       --              --     --
placement-2, two lanes  placement    +0.780    0       --       8.9% estimate   --     539,515
placement-3             placement    +0.796    0       --       0 (trial)       --     539,515
placement-4, one lane   placement    +0.758    0       --       0 (trial)       --     380,959
scan-1                  placement    +0.759    0       --       --              --     --
duplication-1           placement    +0.759    0       --       --              --     --
route-1                 routing      +1.023    0       +0.072   0               0      --
route-2                 routing      +1.069    0       +0.061   0               0      --
signoff-1               GDS          +1.006    0       +0.071   0               0      477,516
duplication-2, no copy  routing      +1.084    0       +0.091   --              --     477,093
duplication-2           routing      +1.010    0       +0.091   --              --     477,407
handoff-1               views        --        --      --       --              --     --
release-1.0             GDS          +1.006    0       +0.071   0               0      477,516
synthesis, dbf2         synthesis    -1.91     -592    --       --              --     538,900
dbf2-layout-1           placement    +0.757    0       --       --              --     --
dbf2-layout-1           routing      +0.930    0       +0.048   0               0      --
dbf2-duplication-1, no  routing      +0.908    0       +0.072   --              --     --
dbf2-signoff-1          GDS          +0.926    0       +0.030   0               0      655,113
release-2.0, dbf        GDS          +1.006    0       +0.071   0               0      477,516
release-2.0, dbf2       GDS          +0.926    0       +0.030   0               0      655,113
timing-correlation      routing      +1.030    0       +0.109   --              --     --
release-2.1, dbf        GDS          +1.030    0       +0.109   0               0      487,400
release-2.1, dbf2       GDS          +0.773    0       +0.090   0               0      665,045
change-dbf              metal        +1.030    0       +0.109   0               0      487,400
change-dbf2             metal        +0.773    0       +0.090   0               0      665,045
release-2.2, dbf        GDS          +1.030    0       +0.109   0               0      487,400
release-2.2, dbf2       GDS          +0.773    0       +0.090   0               0      665,045
power-2.2               power        --        --      --       --              --     --
release-3.0, dbf        GDS          +0.815    0       +0.077   0               0      489,696
release-3.0, dbf2       GDS          +0.811    0       +0.072   0               0      667,775
speed-1, dbf            8.33 ns      -0.285    -20.3   +0.077   --              --     --
speed-1, dbf2           8.33 ns      -0.289    -19.9   +0.072   --              --     --
scan-2                  placement    -0.342    -53.1   --       --              --     --
speed-2, dbf            routing      +0.261    0       +0.088   --              --     --
speed-2, dbf2           routing      +0.208    0       +0.060   --              --     --
equiv-speed             equivalence  --        --      --       --              --     --
release-4.0, dbf        GDS          +0.261    0       +0.088   0               0      489,569
release-4.0, dbf2       GDS          +0.208    0       +0.060   0               0      669,855
area-1, dbfc A          route (GR)   -0.467    --      --       1,863           --     --
area-1, dbfc B          route (GR)   -0.238    --      --       3,975           --     --
area-1, dbfc C          route (GR)   +0.196    --      --       11,166          --     --
area-2, dbfc A19        routing      +0.040    0       +0.156   91              --     503,287
release-5.0, dbfc       GDS          +0.040    0       +0.156   0               0      503,287
correlation-5.1, dbfc   routing      +0.040    0       +0.156   --              --     --
closure-5.1, dbfc U15   routing      +0.246    0       +0.091   99              --     505,488
release-5.1, dbfc       GDS          +0.246    0       +0.091   0               0      505,488
release-5.2, dbf        GDS          +0.243    0       +0.127   0               0      488,544
release-5.2, dbf2       GDS          +0.203    0       +0.117   0               0      671,716
release-5.2, dbfc       GDS          +0.262    0       +0.107   0               0      504,510
frame-1, dbf            GDS          +0.243    0       +0.127   0               0      488,544
frame-1, dbf2           GDS          +0.203    0       +0.117   0               0      671,716
frame-1, dbfc           GDS          +0.262    0       +0.107   0               0      504,510
======================  ===========  ========  ======  =======  ==============  =====  ==========

Synthesis slacks are before any repair, with wires estimated by fan-out.
Placement-1 ran on a stand-in netlist to bring the flow up and is kept for
its checks on bad input. The routing figures of route-2 and signoff-1 are the
sign-off's own, from its extraction, and the area of signoff-1 includes the
clock tree, repair, tie and antenna cells. The overflow of the routing runs counts tracks
above the router's full capacity; route-2 kept 74 tracks above the reduced
capacity that it plans with, all on edges with free tracks. The figures of
duplication-2 are the flow's own, from its extraction, for the final layout
and for the reference layout built without register copies. Release-1.0 is
the sign-off of a clean checkout, whose figures equal those of signoff-1.
Speed-1 is the sign-off's timing of the release 3.0 layouts with
``core_clk`` at 8.33 ns.

The rows from "synthesis, dbf2" on are those of the two-lane derivative
``dbf2``. Its synthesis row is section 7 of the synthesis record. The
routing figures of dbf2-layout-1 and dbf2-duplication-1 are the flow's own,
and "no" marks the reference layout built without register copies. The
figures of dbf2-signoff-1 are the sign-off's own. Release-2.0 is the
sign-off of both levels from clean checkouts, whose figures equal those of
release-1.0 and dbf2-signoff-1.

Timing-correlation sets the flow's routed timing beside the sign-off's on
both levels. Its row gives the sign-off's figures of the one-lane release
2.1 layout, and its record gives those of both levels and of release 2.0.
Release-2.1 is the sign-off of both levels from clean checkouts, with the
spare cells, the revision field and the register names of the RTL.

Change-dbf and change-dbf2 are the metal-only change of release 2.2 on the
release 2.1 layout of each level, with the sign-off's figures of the
changed layout. The cell area does not move, since the change only wires
spare cells that the base already holds. Release-2.2 is the sign-off of both
levels from clean checkouts, with the base rebuilt from release 2.1 and the
change made on it, whose layouts equal those of the change records.

Power-2.2 breaks down the sign-off's power of the release 2.2 runs by
class, unit, register group and SRAM, and ranks the measures of release
3.0. Release-3.0 is the sign-off of both levels from clean checkouts, with
the layouts built again from the RTL with the power measures, and its
record sets each measure's estimate beside its measured saving.

Scan-2 stitches each bank's read captures into one run at both levels. Its
row gives the placed timing of ``dbf`` at 8.33 ns, the release 4.0 period,
whose 440 failing endpoints are the read captures, which wait for the
planned capture offset.
Equiv-speed compares the 8.33 ns synthesis of release 4.0 with release
3.0's at both levels, register by register and at every port, and says why
the comparison runs through release 3.0's RTL.

Area-1 lays three outlines of the compact level ``dbfc`` out to the first
global route, with the placed timing of that database, and chooses outline
A. Area-2 closes outline A at 120 MHz: its row gives the sign-off's setup
and hold of trial A19, the release layout. Release-5.0 is the sign-off of
``dbfc`` from a clean checkout.

Correlation-5.1 reads the release 5.0 layout of ``dbfc`` in the flow's
timer with each source of parasitics, and its row gives that layout's
sign-off figures; its last section reads the release 5.1 layout. Closure-5.1
lays ``dbfc`` out again with the multiplier in one box, the sign-off's
corner capacitance in the estimates and the repair rounds on the sign-off's
parasitics, and its row gives the sign-off's figures of trial U15, the
release layout. Release-5.1 is the sign-off of ``dbfc`` from a clean
checkout, whose figures equal those of U15.

Release-5.2 lays every level out again from the RTL with the mended
sequencer, and its rows give the sign-off's figures of each level's run
from a clean checkout. Its trials at each level (D1 to D2, E1 to E4, C1 to
C9) are recorded in its section 4.

Frame-1 runs ``make signoff`` at each level from a clean checkout of commit
50556e8, whose frame check and abstract check start from release 4.0's
layout, rebuilt by ``make frame``, rather than from the base, which had
become the layout itself. Its layouts are those of release 5.2, and so are
its rows.
