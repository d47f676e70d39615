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
48,623 placed cells and the same eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
SRAMs, of which lane 0 owns the even banks and lane 1 the odd banks.
``dbf2`` is released as release 2.2 (commit 1462faf), a change in metal
only on its release 2.1 layout.

This datasheet follows the numbering of the datasheet of ``dbf``
(Caminha-DBF integration). Where a section of ``dbf`` holds for ``dbf2``
unchanged, it is cited and not repeated. Every figure is taken from the
release 2.2 layout of ``dbf2``, built from a clean clone of commit 1462faf,
and from the sign-off run of that layout (Release 2.2: a functional change
in metal only, section 1), unless the text names another source. Release 2.2 changes
only Metal1 to Metal5 and Via1 to Via4 of the release 2.1 layout, which that
run rebuilt from its own commit, so the outline, pins, supply grid, cell
placement and clock trees are those of release 2.1. The rerouted nets moved
the clock arrivals by at most 0.003 ns against release 2.1. That run passed
32 checks, and two did not apply.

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
``VDD``  0.578 mV (0.048%)   0.185 mV          23.42 mV (1.952%)
``VSS``  0.827 mV (0.069%)   0.196 mV          23.17 mV (1.931%)
=======  ==================  ================  ==========================

4 Clocks and crossings
======================

4.1 Insertion delay
-------------------

Both clocks enter on the west edge, as in ``dbf``. ``core_clk`` has a branch
behind each lane's clock gate and an ungated part for the rest of the strip.
The two trees hold 649 buffers and inverters.

The following table gives the insertion delay from each clock port to the
sinks in the clock report of the routed release 2.2 layout, with the
parasitics extracted from that layout. The times are late arrivals of the
rising edge and include the late derate of 1.05, as in section 4.1 of
Caminha-DBF integration.

============  ===============  =====  ======  =====  =====  =====  =====
Clock         Sinks            Count  Corner  Min    Mean   Max    Skew
                                              (ns)   (ns)   (ns)   (ns)
============  ===============  =====  ======  =====  =====  =====  =====
``core_clk``  registers, all   3,626  slow    1.861  1.942  2.019  0.158
``core_clk``  registers, all   3,626  fast    0.819  0.850  0.880  0.061
``core_clk``  lane 0 gate      1,001  slow    1.949  1.976  2.006  0.058
``core_clk``  lane 0 gate      1,001  fast    0.846  0.858  0.875  0.030
``core_clk``  lane 1 gate      1,001  slow    1.926  1.962  2.019  0.093
``core_clk``  lane 1 gate      1,001  fast    0.845  0.861  0.880  0.036
``core_clk``  ungated          1,624  slow    1.861  1.909  1.938  0.076
``core_clk``  ungated          1,624  fast    0.819  0.839  0.856  0.037
``core_clk``  SRAMs, all       8      slow    1.697  1.837  1.935  0.239
``core_clk``  SRAMs, all       8      fast    0.739  0.799  0.848  0.109
``core_clk``  SRAMs, lane 0    4      slow    1.728  1.824  1.919  0.191
``core_clk``  SRAMs, lane 0    4      fast    0.739  0.788  0.836  0.097
``core_clk``  SRAMs, lane 1    4      slow    1.697  1.851  1.935  0.239
``core_clk``  SRAMs, lane 1    4      fast    0.744  0.810  0.848  0.104
``apb_clk``   registers        262    slow    0.496  0.503  0.513  0.018
``apb_clk``   registers        262    fast    0.213  0.217  0.221  0.008
============  ===============  =====  ======  =====  =====  =====  =====

The register counts include the 52 spare flip-flops of section 9, 48 on
``core_clk`` and 4 on ``apb_clk``, all on the ungated part of each tree.
Seven of them implement registers since release 2.2, four on ``core_clk``
and three on ``apb_clk``. The worst clock-pin slew over both corners is 0.095 ns in the same report. The
SRAM clocks spread about as far as in ``dbf`` (0.239 ns against 0.232 ns at
the slow corner), most of it among the four SRAMs of lane 1. The paths to
and from the SRAMs lie inside the macro and are part of its sign-off timing.

The port budgets count from the mean clock arrival at the registers, as in
``dbf``. The sign-off puts that mean at 1.976 ns (slow) and 0.837 ns (fast)
for ``core_clk`` and at 0.501 ns and 0.215 ns for ``apb_clk``. The chip's
tree must therefore deliver each clock to the macro's port that much ahead
of the chip registers that exchange data with the macro. At the slow corner
the port registers lie within 0.063 ns (``core_clk``) and 0.011 ns
(``apb_clk``) of that mean. The constraints, port budgets, driver and load
are those of section 4.1 of Caminha-DBF integration.

4.2 Lane clock gates
--------------------

Each lane's branch of ``core_clk`` starts at its own clock gate, one
``sg13g2_slgcp_1`` cell. The following table gives the sinks behind each
gate, from the clock report of the routed release 2.2 layout and the lane
that owns each bank.

==============================  ==========  ==========================
Gate                            Registers   SRAM clock pins
==============================  ==========  ==========================
``gen_lane[0].u_clock_gate``    1,001       banks 0, 2, 4 and 6
``gen_lane[1].u_clock_gate``    1,001       banks 1, 3, 5 and 7
==============================  ==========  ==========================

The registers of each gate are the lane's own 781 and the 55 of each of its
four banks. Both gates open and close together, under the conditions of
section 4.2 of Caminha-DBF integration, and ``scan_en`` forces both open.

The gates' own clock pins are clocked well ahead of the registers. The
clock report puts the lane 1 gate's pin at 0.730 ns at the slow corner,
against a mean of 1.962 ns at its registers.

A skew report that pairs a gate with the registers therefore shows a large
skew. In the clock report of the routed layout it pairs the lane 1 gate with
``u_seq.work_count[0]`` at the slow corner and with ``u_seq.state[0]`` at the
fast corner, and shows 1.431 ns (slow) and 0.799 ns (fast). That check
lies inside the macro and is part of its sign-off timing.

4.3 Crossings
-------------

The crossings are those of ``dbf``, with the same structures and
constraints (Caminha-DBF integration, section 4.3). The chip must treat
``core_clk`` and ``apb_clk`` as asynchronous at the macro's ports. In the
sign-off run the crossing check found the 141 crossings of ``dbf`` (4 of the
core reset, 5 through the request synchronizers and 132 of qualified data
from the holding registers) and no crossing without an entry.

5 Resets
========

The resets behave as in ``dbf`` (Caminha-DBF integration, section 5). The
core reset clears all eight SRAMs in the same 1,024 cycles, because both
lanes' banks are cleared at once.

6 Scan
======

Every flip-flop of the design is a scan flip-flop, stitched by location into
eight chains of one clock each, as in ``dbf``. The following table gives
the chains as traced in the routed netlist of the release 2.2 layout by its
shift simulation, with the lengths of release 2.1 beside them. The seven
spare flip-flops that release 2.2 uses joined the chain of their clock after
the nearest register.

=====  ============  =====  ===========
Chain  Clock         Flops  Release 2.1
=====  ============  =====  ===========
0      ``apb_clk``   261    258
1      ``core_clk``  514    511
2      ``core_clk``  511    511
3      ``core_clk``  511    511
4      ``core_clk``  513    512
5      ``core_clk``  511    511
6      ``core_clk``  511    511
7      ``core_clk``  511    511
=====  ============  =====  ===========

The chains hold 3,843 flops in all. The 45 spare flip-flops left free are in
no chain and have their inputs tied low, as in ``dbf``. With the shift clocks
at 40 ns, a load of the longest chain takes 20.56 us. The shift simulation
passed 1,060 bits through every chain with no mismatch and no unknown value.
In the sign-off run the shift mode kept +7.552 ns of setup slack at the slow
corner and +0.108 ns of hold slack at the fast corner.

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
``ID`` register (0x000)  0xDBF0_0101                  0xDBF0_0102
Lanes                    1                            2
Abstract ``SIZE`` (um)   4,314.72 x 1,096.20          4,592.64 x 1,096.20
Views                    ``build/handoff/``           ``build/dbf2/handoff/``
=======================  ===========================  ===========================

The low byte of ``ID`` is the lane count (Caminha-DBF interface, section
4.6). Software and the chip's testbench can read it to confirm which build
they work with.

The functional and shift-mode models are written and limited as in
``dbf``, and the three SPEF files are again identical.

7.2 Checks
----------

The views' check (``make handoff-check LEVEL=dbf2``) was run on the
``dbf2`` views of release 2.2, and all 19 checks passed.
The following table gives its figures for the models.

=============================  ==========================  ==================  ==================
Model                          Clock-to-output (ns)        Min. period,        Min. period,
                                                           ``core_clk`` (ns)   ``apb_clk`` (ns)
=============================  ==========================  ==================  ==================
``dbf_slow.lib``               0.959 to 4.683              8.645               4.782
``dbf_typ.lib``                0.607 to 2.985              5.461               3.108
``dbf_fast.lib``               0.409 to 1.979              3.681               2.121
``dbf_shift_slow.lib``         0.960 to 4.682              8.645               4.782
``dbf_shift_fast.lib``         0.409 to 1.979              3.681               2.121
=============================  ==========================  ==================  ==================

The abstract measures 4,592.640 x 1,096.200 um, equal to the die, and has a
pin for each of the netlist's 248 port bits.

8 Chip assembly
===============

The macro's own sign-off state is given in the following table.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Setup slack, slow, typical, fast   +0.773, +3.349, +4.083 ns
Hold slack, slow, typical, fast    +0.290, +0.165, +0.090 ns
Power on the workload, typical     55.7 mW, of which the SRAMs 20.2 mW
DRC, the kit's deck                0 markers from 862 rules, density rules
                                   not run, SRAMs as black boxes
LVS                                pass, 199,099 instances, 49,232 nets and
                                   250 ports, SRAMs as black boxes
Antenna rules                      0 nets over a limit
Routing                            0 violations, no wire above Metal5
GDS                                no shape on TopMetal2, in the GDS check
                                   of the layout run
Goals                              pulse 4,113 cycles (at most 4,176), gate
                                   latency 49 cycles (at most 80), die area
                                   5,034,452 um2 (at most 5,034,500 um2)
Record of figures                  17 of 17 items passed, the excepted and
                                   timed endpoints recorded anew for the
                                   change
=================================  ==========================================

The timing models of ``dbf2`` pass the model check of section 8 of
Caminha-DBF integration at every corner and mode.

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
and the 94 nets whose wiring changed. A later change has 537 spare cells
left, among them 45 flip-flops, of which 1 lies in the APB clusters.
