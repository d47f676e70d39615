===================================================
Caminha-DBF Doppler beamformer: integration of dbf2
===================================================

1 Design
========

``dbf2`` is the two-lane derivative of the Doppler beamformer ``dbf``,
delivered as a flat hard macro on IHP SG13G2. It is built from the RTL of
``dbf`` with the lane count set to two (``DBF_LANES=2``), so it updates
two beams per cycle and takes 4,113 cycles a pulse against 8,209 for
``dbf``. Function, ports, registers and clocks are those of ``dbf``, apart
from the value of the ``ID`` register (section 7.1), as specified in the
Caminha-DBF plan, section 10, and the Caminha-DBF interface. The macro holds
49,179 placed cells and the same eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
SRAMs, of which lane 0 owns the even banks and lane 1 the odd banks.
``dbf2`` is released as release 3.0 (commit db27c76), laid out again from
the RTL.

This datasheet follows the numbering of the datasheet of ``dbf``
(Caminha-DBF integration). Where a section of ``dbf`` holds for ``dbf2``
unchanged, it is cited and not repeated. Every figure is taken from the
release 3.0 layout of ``dbf2``, built from a clean clone of commit db27c76,
and from the sign-off run of that layout, unless the text names another
source. Release 3.0 lowers the power on the workload and was laid out again
from the RTL (section 9.2). The sign-off held its outline, pins and pin
order to those of release 2.2, and the supply grid is the same, but the
cell placement, clock trees and wiring are new. That run passed 32 checks,
and two did not apply. The model check of the hand-off views failed on one
figure of one model (section 8).

2 Outline and pins
==================

2.1 Outline
-----------

The macro is a rectangle of 4,592.64 x 1,096.20 um (5.034 mm2) with its origin
at the lower left corner, ``FOREIGN dbf 0 0`` and ``CLASS BLOCK``. The core of
4,572.48 x 1,073.52 um starts at (10.08, 11.34) um. The die is 277.92 um
longer than that of ``dbf`` and has the same height.

The SRAMs stand in two rows of four along the north and south core edges, in
the columns of the following table. The centre channel between the rows runs
east to west at y = 347.80 to 748.40 um, as in ``dbf``.

======  =================  ==============  ======
Column  Lower left x (um)  Banks           Lane
======  =================  ==============  ======
1       10.08              0 (N), 4 (S)    0
2       814.56             2 (N), 6 (S)    0
3       2,993.60           3 (N), 7 (S)    1
4       3,798.08           1 (N), 5 (S)    1
======  =================  ==============  ======

All of the growth lies in the gap of 1,394.56 um between columns 2 and 3,
where each lane is placed beside its own banks and the steering unit, window
and beam output lie between the lanes. The pin and supply positions below
hold for placement in R0, as in section 2.1 of Caminha-DBF integration.

2.2 Pins and obstructions
-------------------------

.. include:: integration_pins_dbf2.rst

The pins, their order and their layers are those of ``dbf``. On the north and
south edges every pin lies 138.72 um further east than in ``dbf``, and the
west edge pins have the same positions. Obstructions, the free TopMetal2 and
the antenna areas on the pins are as given in section 2.2 of Caminha-DBF
integration.

3 Supplies
==========

3.1 Supply pins
---------------

The grid is that of ``dbf`` (Caminha-DBF integration, section 3.1), with the
TopMetal1 straps at 37.80 um pitch per net continued over the longer core.
The following table gives the straps of each net, as shapes of the abstract.

=======  ======  =====  ==============================  ==========  ==========================
Net      Straps  Width  Centres in x (um)               Pitch (um)  Extent in y (um)
=======  ======  =====  ==============================  ==========  ==========================
``VDD``  121     2.20   23.68 to 4,559.68               37.80       11.12 to 1,085.08
``VDD``  2 x 2   2.20   806.30 and 3,793.10             --          11.12 to 355.95 and
                                                                    740.25 to 1,085.08
``VSS``  121     2.20   42.58 to 4,578.58               37.80       11.12 to 1,085.08 (1)
=======  ======  =====  ==============================  ==========  ==========================

(1) The 39 ``VSS`` straps at x = 798.58 um, from 1,630.18 to 2,990.98 um and
at 3,784.78 um run from 10.71 to 1,085.49 um.

The short ``VDD`` straps stand in the gaps between the SRAM columns 1 and 2
and between columns 3 and 4, and stop at the edge of the centre channel.
Unlike ``dbf``, ``dbf2`` has no short ``VSS`` strap. In all, ``VDD`` has 125
shapes and ``VSS`` 121.

3.2 Chip supply straps
----------------------

The static drop of ``dbf2`` was computed with the chip straps of ``dbf``
(Caminha-DBF integration, section 3.2), which stay valid because the die
height is the same. They are horizontal TopMetal2 straps at one quarter of
the die height (274.05 um) apart, alternating between the nets. The
following table gives their centre lines and the feed points of ``dbf2``,
as the sign-off configuration of ``dbf2`` lists them for the routed layout.

=======  =================  ==================  ==============
Net      Centre in y (um)   Fraction of height  Feed points
=======  =================  ==================  ==============
``VDD``  137.025            1/8                 123
``VSS``  411.075            3/8                 121
``VDD``  685.125            5/8                 121
``VSS``  959.175            7/8                 121
=======  =================  ==================  ==============

A feed point is each crossing of a chip strap with a TopMetal1 strap of the
same net, 244 for ``VDD`` and 242 for ``VSS``. The sign-off fed each of them
as an ideal source, so the figure assumes no strap width, via array or grid
resistance of the chip. The chip must connect its straps to the macro's by
TopVia2 at each of these crossings.

The following table gives the drop in the sign-off run against the
specification's limit of 2% of the 1.20 V supply on each rail.

=======  ==================  ================  ==========================
Net      Worst drop          Average drop      Left for the chip's grid
=======  ==================  ================  ==========================
``VDD``  0.639 mV (0.053%)   0.152 mV          23.36 mV (1.947%)
``VSS``  0.490 mV (0.041%)   0.154 mV          23.51 mV (1.959%)
=======  ==================  ================  ==========================

4 Clocks and crossings
======================

4.1 Insertion delay
-------------------

Both clocks enter on the west edge, as in ``dbf``. ``core_clk`` has a branch
behind each lane's clock gate, the branches of the gates of section 4.3 and
an ungated part for the rest of the strip. The two trees hold 752 buffers
and inverters.

The following table gives the insertion delay from each clock port to the
sinks in the clock report of the routed release 3.0 layout, with the
parasitics extracted from that layout. The times are late arrivals of the
rising edge and include the late derate of 1.05, as in section 4.1 of
Caminha-DBF integration.

============  ===============  =====  ======  =====  =====  =====  =====
Clock         Sinks            Count  Corner  Min    Mean   Max    Skew
                                              (ns)   (ns)   (ns)   (ns)
============  ===============  =====  ======  =====  =====  =====  =====
``core_clk``  registers, all   3,626  slow    2.179  2.284  2.488  0.309
``core_clk``  registers, all   3,626  fast    0.950  1.001  1.081  0.131
``core_clk``  lane 0 gate      1,001  slow    2.193  2.267  2.408  0.215
``core_clk``  lane 0 gate      1,001  fast    0.966  0.999  1.059  0.093
``core_clk``  lane 1 gate      1,001  slow    2.249  2.333  2.488  0.239
``core_clk``  lane 1 gate      1,001  fast    0.982  1.020  1.081  0.099
``core_clk``  ungated          500    slow    2.179  2.251  2.341  0.162
``core_clk``  ungated          500    fast    0.950  0.984  1.016  0.066
``core_clk``  SRAMs, all       8      slow    2.187  2.232  2.280  0.094
``core_clk``  SRAMs, all       8      fast    0.963  0.977  0.990  0.026
``core_clk``  SRAMs, lane 0    4      slow    2.187  2.192  2.200  0.013
``core_clk``  SRAMs, lane 0    4      fast    0.963  0.966  0.969  0.006
``core_clk``  SRAMs, lane 1    4      slow    2.266  2.273  2.280  0.015
``core_clk``  SRAMs, lane 1    4      fast    0.986  0.988  0.990  0.004
``apb_clk``   registers        265    slow    0.668  0.701  0.751  0.083
``apb_clk``   registers        265    fast    0.283  0.297  0.317  0.034
============  ===============  =====  ======  =====  =====  =====  =====

The remaining 1,124 registers of ``core_clk`` stand behind the gates of
section 4.3. The register counts include the 48 spare flip-flops of section
9, 44 on ``core_clk`` and 4 on ``apb_clk``, all free and all on the ungated
part of each tree. The worst clock-pin slew over both corners is 0.094 ns
in the same report. The SRAM clocks spread by 0.094 ns at the slow corner
against 0.072 ns in ``dbf``, most of it between the two lanes. The paths to
and from the SRAMs lie inside the macro and are part of its sign-off timing.

The port budgets count from the mean clock arrival at the registers, as in
``dbf``. The sign-off puts that mean at 2.325 ns (slow) and 0.985 ns (fast)
for ``core_clk`` and at 0.689 ns and 0.285 ns for ``apb_clk``. The chip's
tree must therefore deliver each clock to the macro's port that much ahead
of the chip registers that exchange data with the macro. At the slow corner
the port registers lie within 0.103 ns (``core_clk``) and 0.034 ns
(``apb_clk``) of that mean. The constraints, port budgets, driver and load
are those of section 4.1 of Caminha-DBF integration.

4.2 Lane clock gates
--------------------

Each lane's branch of ``core_clk`` starts at its own clock gate, one
``sg13g2_slgcp_1`` cell. The following table gives the sinks behind each
gate, from the clock report of the routed release 3.0 layout and the lane
that owns each bank.

==============================  ==========  ==========================
Gate                            Registers   SRAM clock pins
==============================  ==========  ==========================
``gen_lane[0].u_clock_gate``    1,001       banks 0, 2, 4 and 6
``gen_lane[1].u_clock_gate``    1,001       banks 1, 3, 5 and 7
==============================  ==========  ==========================

The registers of each gate are the lane's own 781 and the read captures of
its four banks, 55 each, which have a second gate of their own (section
4.3). Both gates open and close together, under the conditions of section
4.2 of Caminha-DBF integration, and ``scan_en`` forces both open.

The gates' own clock pins are clocked well ahead of the registers. The
clock report puts the lane 1 gate's pin at 1.000 ns at the slow corner,
against a mean of 2.333 ns at its registers.

A skew report that pairs a gate with the registers therefore shows a large
skew. In the clock report of the routed layout it pairs the lane 1 gate with
``u_seq.work_count[5]`` at both corners, and shows 1.486 ns (slow) and
0.814 ns (fast). That check lies inside the macro and is part of its
sign-off timing.

4.3 Clock gates of release 3.0
------------------------------

The register groups of ``dbf2`` sit behind the clock gates of ``dbf``
(Caminha-DBF integration, section 4.3), with the same cell, enables and
forcing by ``scan_en``, apart from the two gates of the window's arriving
beams, which only ``dbf`` has. The following table gives the 26 gates with
the flip-flops behind each in the routed netlist. An index in a name stands
for each of its values.

=============================================  ============  ==========  =========================================
Gate                                           Clock         Flip-flops  Enable
=============================================  ============  ==========  =========================================
``gen_bank[s].u_bank.u_capture_gate``          ``core_clk``  8 x 55      bank s was read at the last edge
``u_beam_out.gen_entry[i].u_gate``             ``core_clk``  4 x 76      a pair is pushed into entry i
``u_window.u_history_gate``                    ``core_clk``  144         a pair's arrival step
``u_window.gen_edge_set[e].u_first_gate``      ``core_clk``  2 x 96      pair 0 arrives into set e
``u_window.gen_edge_set[e].u_second_gate``     ``core_clk``  2 x 48      pair 1 arrives into set e
``u_window.u_last_gate``                       ``core_clk``  56          pair 31 arrives
``u_regs.u_command_gate``                      ``core_clk``  81          ``config_capture``
``u_regs.u_status_hold_gate``                  ``core_clk``  53          ``status_load``
``u_seq.u_stage_gate``                         ``core_clk``  48          a restart command, or a fatal restart
                                                                         while running
``u_seq.u_config_gate``                        ``core_clk``  48          the end of a clear with a staged restart
``u_steer.u_sample_gate``                      ``core_clk``  32          edges 3 and 5 of a beat
``u_steer.u_out_gate``                         ``core_clk``  70          edges 5 to 8 of a beat
``u_regs.u_config_hold_gate``                  ``apb_clk``   81          ``config_load``
``u_regs.u_status_copy_gate``                  ``apb_clk``   53          ``status_capture``
=============================================  ============  ==========  =========================================

Of the 3,891 flip-flops, 1,698 (43.6%) stand behind a gate of this table,
1,564 on ``core_clk`` and 134 on ``apb_clk``. The capture gates of each lane's
banks stand behind the lane's gate, and another 1,562 flip-flops stand
behind a lane gate alone, so 3,260 (83.8%) are gated in all. The 631
ungated flip-flops include the 48 spares.

At the slow corner the mean arrivals of the gates' branches in the clock
report lie between 2.228 and 2.291 ns on ``core_clk`` and at 0.706 and
0.742 ns on ``apb_clk``. On ``apb_clk`` the skew report pairs
``u_regs.u_config_hold_gate`` with ``u_regs.config_load`` and shows
0.918 ns (slow) and 0.560 ns (fast). These checks lie inside the macro and
are part of its sign-off timing.

Each bank's read capture is clocked after its SRAM, as in ``dbf``. The flow
added a buffer ahead of the capture gate at seven banks (all but bank 2).
The following table gives the late arrivals at each SRAM's clock pin and at
the earliest capture flip-flop of its bank in the clock report of the
routed layout.

====  ==========  =============  ===================  ===================
Bank  SRAM, slow  First capture  Capture after SRAM,  Capture after SRAM,
      (ns)        slow (ns)      slow (ns)            fast (ns)
====  ==========  =============  ===================  ===================
0     2.187       2.369          +0.183               +0.075
1     2.277       2.443          +0.166               +0.077
2     2.200       2.278          +0.078               +0.040
3     2.266       2.438          +0.173               +0.072
4     2.189       2.350          +0.160               +0.066
5     2.280       2.455          +0.175               +0.081
6     2.192       2.397          +0.205               +0.087
7     2.268       2.454          +0.186               +0.079
====  ==========  =============  ===================  ===================

Every capture is clocked 0.078 to 0.205 ns after its SRAM at the slow corner
and 0.040 to 0.087 ns after it at the fast corner.

4.4 Crossings
-------------

The crossings are those of ``dbf``, with the same structures and
constraints (Caminha-DBF integration, section 4.4). The chip must treat
``core_clk`` and ``apb_clk`` as asynchronous at the macro's ports. In the
sign-off run the crossing check found 143 crossings, as in ``dbf`` (4 of the
core reset, 5 through the request synchronizers and 134 of qualified data
from the holding registers), and no crossing without an entry.

5 Resets
========

The resets behave as in ``dbf`` (Caminha-DBF integration, section 5). The
core reset clears all eight SRAMs in the same 1,024 cycles, because both
lanes' banks are cleared at once.

6 Scan
======

Every flip-flop of the design is a scan flip-flop, stitched by location into
eight chains of one clock each, as in ``dbf``. The following table gives
the chains as traced in the routed netlist of the release 3.0 layout by its
shift simulation, with the lengths of release 2.2 beside them. The seven
registers that release 2.2 built from spare flip-flops were stitched by
location with the rest, as in ``dbf``.

=====  ============  =====  ===========
Chain  Clock         Flops  Release 2.2
=====  ============  =====  ===========
0      ``apb_clk``   261    261
1      ``core_clk``  512    514
2      ``core_clk``  511    511
3      ``core_clk``  512    511
4      ``core_clk``  512    513
5      ``core_clk``  512    511
6      ``core_clk``  511    511
7      ``core_clk``  512    511
=====  ============  =====  ===========

The chains hold 3,843 flops in all, as in release 2.2. The 48 spare
flip-flops are in no chain and have their inputs tied low, as in ``dbf``.
With the shift clocks at 40 ns, a load of the longest chain takes 20.48 us.
The shift simulation passed 1,056 bits through every chain with no mismatch
and no unknown value. In the sign-off run the shift mode kept +7.875 ns of
setup slack at the slow corner and +0.119 ns of hold slack at the fast
corner.

Shift, its controls, the functional levels of ``scan_en`` and ``scan_mode``
and the missing test access to the SRAMs are as in section 6 of Caminha-DBF
integration. Capture timing is not constrained, and no test patterns were
generated.

7 Hand-off views
================

7.1 Views
---------

``make handoff LEVEL=dbf2`` writes the views of section 7.1 of Caminha-DBF
integration into ``build/dbf2/handoff/``, in the same way and with the same
file names. The names are kept because both builds have the top module
``dbf``.

Files of the two builds must therefore never be mixed in one library. The
following table gives the figures that tell them apart.

=======================  ===========================  ===========================
Item                     ``dbf``                      ``dbf2``
=======================  ===========================  ===========================
``ID`` register (0x000)  0xDBF0_0201                  0xDBF0_0202
Lanes                    1                            2
Abstract ``SIZE`` (um)   4,314.72 x 1,096.20          4,592.64 x 1,096.20
Views                    ``build/handoff/``           ``build/dbf2/handoff/``
=======================  ===========================  ===========================

The low byte of ``ID`` is the lane count (Caminha-DBF interface, section
4.6). Software and the chip's testbench can read it to confirm which build
they work with.

The functional and shift-mode models are written and limited as in
``dbf``, and the three SPEF files of ``dbf2`` are identical.

7.2 Checks
----------

The views' check (``make handoff-check LEVEL=dbf2``) was run on the
``dbf2`` views of release 3.0, and all 19 checks passed.
The following table gives its figures for the models.

=============================  ==========================  ==================  ==================
Model                          Clock-to-output (ns)        Min. period,        Min. period,
                                                           ``core_clk`` (ns)   ``apb_clk`` (ns)
=============================  ==========================  ==================  ==================
``dbf_slow.lib``               1.176 to 5.178              8.571               3.429
``dbf_typ.lib``                0.743 to 3.291              5.428               2.261
``dbf_fast.lib``               0.496 to 2.188              3.664               1.575
``dbf_shift_slow.lib``         1.176 to 5.178              8.571               3.144
``dbf_shift_fast.lib``         0.496 to 2.188              3.664               1.567
=============================  ==========================  ==================  ==================

The abstract measures 4,592.640 x 1,096.200 um, equal to the die, and has a
pin for each of the netlist's 248 port bits.

8 Chip assembly
===============

The macro's own sign-off state is given in the following table.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Setup slack, slow, typical, fast   +0.811, +3.255, +4.024 ns
Hold slack, slow, typical, fast    +0.335, +0.160, +0.072 ns
Power on the workload, typical     47.2 mW, of which the SRAMs 18.9 mW
DRC, the kit's deck                0 markers from 862 rules, density rules
                                   not run, SRAMs as black boxes
LVS                                pass, 200,178 instances, 49,796 nets and
                                   250 ports, SRAMs as black boxes
Antenna rules                      0 nets over a limit
Routing                            0 violations, no wire above Metal5
GDS                                no shape on TopMetal2, in the GDS check
                                   of the layout run
Goals                              pulse 4,113 cycles (at most 4,176), gate
                                   latency 49 cycles (at most 80), die area
                                   5,034,452 um2 (at most 5,034,500 um2),
                                   power 47.2 mW (at most 50.1 mW)
Record of figures                  17 of 17 items passed against the
                                   figures recorded for release 3.0
=================================  ==========================================

The timing models of ``dbf2`` pass the model check of section 8 of
Caminha-DBF integration at every corner and mode except the shift mode at
the fast corner. The ``apb_clk``
minimum period of ``dbf_shift_fast.lib`` is 1.567 ns against 1.462 ns in
the flat timing, 0.105 ns pessimistic against the 0.100 ns that the check
allows, so the model check of the release 3.0 views fails at ``dbf2``. The
error lies on the safe side, and shift runs ``apb_clk`` at 40 ns.

The chip must still do what section 8 of Caminha-DBF integration lists for
``dbf``, with the figures of this datasheet:

* Metal fill and the density rules inside the macro.
* The chip's antenna check, with the antenna areas of the ``dbf2`` abstract.
* The chip's supply straps on TopMetal2 at the 486 crossings of section 3.2,
  and the drop of the chip's own grid within the share left in that section.
* Timing of the ports with the chip's real drivers and loads, on the
  ``dbf2`` models and the mean clock arrivals of section 4.1.
* A check that the chip's library, netlist and layout take every view from
  ``build/dbf2/handoff/``, because a view of ``dbf`` has the same name.

The SRAM pins are tied inside the macro as in ``dbf``. The checks that were
not run on ``dbf`` (Caminha-DBF integration, section 8) were not run on
``dbf2`` either.

9 Spare cells and revision
==========================

The macro's base layers hold spare cells in clusters over its standard-cell
area, so that a fix found after the chip's first masks can be made in metal
only, by the block's team or by the chip's. A change takes an unused spare
of the cluster nearest the logic it mends, removes the spare's inputs from
their tie cell and wires it in on Metal1 to Metal5. A spare flip-flop is
already on its clock tree and needs its data and reset connected. The plan
gives the mix and the steps of such a change (Caminha-DBF plan, sections
8.3 to 8.5).

.. include:: integration_spares_dbf2.rst

A metal-only change that the chip makes to the macro must also move the
``REVISION`` bits to a new value, by reconnecting each changed bit to the
open cell of its pair, so that software can tell the revisions apart. The
macro's views must then be written again from the changed layout.

9.1 Release 2.2
---------------

Release 2.2 changes ``dbf2`` as it changes ``dbf`` (Caminha-DBF integration,
section 9.1), in Metal1 to Metal5 and Via1 to Via4 of the release 2.1 layout
only, and its abstract equals the one written from the base. ``ID`` reads
0xDBF0_0202. The change uses 35 spare cells: 7 flip-flops, which take the
names of the registers they implement, 25 gates and 3 tie-high cells. The
change report (``runs/change-dbf2.rst``) gives each used spare with its
cluster and what it implements, the new nets with their length and slack,
and the 94 nets whose wiring changed. The release 2.2 layout kept 537 free
spare cells, among them 45 flip-flops, of which 1 lay in the APB clusters.

9.2 Release 3.0
---------------

Release 3.0 changes ``dbf2`` as it changes ``dbf`` (Caminha-DBF integration,
section 9.2). It is a new base, laid out again from the RTL with the power
measures of the Caminha-DBF plan, section 8.7, and nothing changes at the
ports. The function, the registers, the pins and their order and the outline
are those of release 2.2, and the sign-off's frame check found no change in
the pins, the pin order or the outline. ``REVISION`` still reads 0x02, so
``ID`` reads 0xDBF0_0202 as in release 2.2, and software cannot tell the two
releases apart by ``ID``. The clock gates are those of section 4.3. The new
synthesis was compared with that of release 2.2 at 13,934 points, and only the 440 read capture registers and the 440 SRAM data
inputs differ. The 26 clock gates are new.

The following table gives the power on the workload at the typical corner
by the sign-off's classes, against the sign-off run of release 2.2.

===================  ===========  ===========  ========
Class                Release 2.2  Release 3.0  Change
                     (mW)         (mW)         (mW)
===================  ===========  ===========  ========
Clock network        7.416        4.722        -2.694
Sequential cells     16.421       11.874       -4.547
Combinational cells  11.659       11.740       +0.081
SRAMs                20.186       18.899       -1.287
Total                55.682       47.236       -8.446
of which leakage     0.015        0.015        0.000
===================  ===========  ===========  ========

The total is 15.2% below that of release 2.2. The SRAM figures are the
sign-off's, which at ``dbf2`` lie below what the accesses cost, because the
analysis weighs the SRAM clock energy by pin duties taken as independent of
each other and of the lane clock (Release 2.2: power by class, unit and
SRAM, section 5.3).

The spare clusters were placed again with the layout, and all 528 spare
cells in the 24 clusters are free, among them 48 flip-flops, of which 4
lie in the two APB clusters (section 9). The tie pairs of ``REVISION``
were placed again as well and select 0x02.
