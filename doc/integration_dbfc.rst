===================================================
Caminha-DBF Doppler beamformer: integration of dbfc
===================================================

1 Design
========

``dbfc`` is the compact derivative of the Doppler beamformer ``dbf``,
delivered as a flat hard macro on IHP SG13G2. It is the one-lane block of
release 4.0 in a smaller outline, for a chip whose strip between the
range-compression block and the stack builder is shorter and lower. Only
the layout differs from ``dbf`` in release 4.0. The function, ``ID``,
registers, ports, clocks, constraints and timing limits are those of
``dbf``, as specified in the Caminha-DBF plan, section 11, and the
Caminha-DBF interface. ``core_clk`` runs at 120 MHz (8.33 ns at the slow
corner) and ``apb_clk`` at 50 MHz (20 ns). The macro holds 36,040 placed
cells and the same eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs.
``dbfc`` was first released as release 5.0, and release 5.1 lays the same
RTL out again in the same outline, with the lane's multiplier held in the
centre gap (section 9.2). It can also run at 106 MHz (section 8.1).

The synthesized netlist of ``dbfc`` was proved equal to ``dbf``'s release
4.0 synthesis, rebuilt from commit 6c6f3f8, register by register. None of
the 11,699 points compared differs (``make equiv-compact``).

This datasheet follows the numbering of the datasheet of ``dbf``
(Caminha-DBF integration). Where a section of ``dbf`` holds for ``dbfc``
unchanged, it is cited and not repeated. Every figure describes the
release 5.1 layout and comes from the release run of commit 95f138f (``make
signoff LEVEL=dbfc`` from a clean checkout), which built that layout from
the RTL, unless the text names another source. The figures are those of the
run's sign-off, of the layout's clock, spare and unit reports, and of its
hand-off views and their checks. The routed DEF and GDS of the run have the
sums ``52c5fab0...`` and ``919def18...`` (``scripts/base_checksum.py``),
which ``make base LEVEL=dbfc`` also gives. The sign-off ended in SIGNOFF
PASS (section 8). Section 9.1 keeps the figures of release 5.0 as they were
released.

2 Outline and pins
==================

2.1 Outline
-----------

The macro is a rectangle of 3,894.72 x 971.46 um (3.784 mm2) with its
origin at the lower left corner, ``FOREIGN dbf 0 0`` and ``CLASS BLOCK``.
The core of 3,874.56 x 948.78 um starts at (10.08, 11.34) um. The die is
420.00 um shorter and 124.74 um lower than that of ``dbf``, and its area is
80.0% of ``dbf``'s 4,729,796 um2.

The SRAMs stand in two rows of four, the north row in R0 at y = 623.66 um
and the south row mirrored at y = 11.34 um, in the columns of the following
table.

======  =================  ==============
Column  Lower left x (um)  Banks
======  =================  ==============
1       10.08              0 (N), 4 (S)
2       814.56             2 (N), 6 (S)
3       2,295.68           3 (N), 7 (S)
4       3,100.16           1 (N), 5 (S)
======  =================  ==============

The centre channel between the rows runs east to west at y = 347.80 to
623.66 um, and 195.86 um of it lies between the SRAMs' 40 um pin keep-outs.
The centre gap between columns 2 and 3 is 696.64 um wide (1,116.64 um in
``dbf``). The pin and supply positions below hold for placement in R0, as
in section 2.1 of Caminha-DBF integration.

2.2 Pins and obstructions
-------------------------

.. include:: integration_pins_dbfc.rst

Every pin keeps its edge and its place in the order of ``dbf``'s release
4.0 layout, and the sign-off's frame check found 0 changes of pin order
against that layout. The pins' layers and the 3.84 um and 2.52 um pitches
are those of ``dbf``. The sample link on the north edge and the beam link on
the south edge are both centred over the centre gap at x = 1,947.36 um, so
every north and south pin lies 210.24 um further west than in ``dbf``. The
west pins are centred on the opening between the SRAM rows and lie
62.16 um lower than in ``dbf``. Obstructions, the free TopMetal2 and the
antenna areas on the pins are as given in section 2.2 of Caminha-DBF
integration.

3 Supplies
==========

3.1 Supply pins
---------------

The grid is that of ``dbf`` (Caminha-DBF integration, section 3.1), with
the TopMetal1 straps re-pitched to 37.62 um per net, so that 103 pairs span
the core. The first ``VDD`` strap stands 13.54 um from the core's west
edge, the same share of a pitch as ``dbf``'s 13.60 of 37.80 um, and each
``VSS`` strap half a pitch (18.81 um) east of its ``VDD`` strap. The Metal5
straps (4.0 um wide at 40.0 um pitch) stand over the SRAMs only, eight of
each net over each SRAM, and each row has a ``VDD`` strap inside the
SRAMs' ``VDD!`` band (at y = 641.07 um over the north row and 326.39 um
over the south row).

The following table gives the TopMetal1 straps of each net, as shapes of
the abstract and of the routed layout.

=======  ======  =====  ==============================  ==========  ==========================
Net      Straps  Width  Centres in x (um)               Pitch (um)  Extent in y (um)
=======  ======  =====  ==============================  ==========  ==========================
``VDD``  103     2.20   23.62 to 3,860.86               37.62       11.12 to 960.34 (1)
``VDD``  2 x 2   2.20   801.74 and 3,095.42             --          11.12 to 355.95 and
                                                                    615.92 to 960.75 (2)
``VSS``  103     2.20   42.43 to 3,879.67               37.62       11.12 to 960.34 (3)
``VSS``  1 x 2   2.20   806.30                          --          10.71 to 355.54 and
                                                                    615.51 to 960.34
=======  ======  =====  ==============================  ==========  ==========================

(1) The 19 ``VDD`` straps from 1,603.66 to 2,280.82 um run up to 960.75 um.

(2) The north strap at 3,095.42 um starts at 619.29 um.

(3) The 19 ``VSS`` straps from 1,622.47 to 2,262.01 um and at 3,089.65 um
start at 10.71 um.

The short straps stand in the gaps between SRAM columns 1 and 2 and
between columns 3 and 4, and stop at the edge of the centre channel. In
all, ``VDD`` has 107 shapes and ``VSS`` 105.

Each TopMetal1 strap reaches the rails through a stack of vias at every
rail it crosses, 2.2 um wide on each layer. The channel between the pin
keep-outs holds 5,356 of these stacks, and since each takes two horizontal
tracks over its width, they take 1.30% of the track length of Metal3 and of
Metal5 there (``scripts/channel_tracks.py``, 1.29% at ``dbf``). The Metal5
straps stand over the SRAMs only, so the grid takes no other track of the
channel.

3.2 Chip supply straps
----------------------

The static drop of ``dbfc`` was computed with horizontal TopMetal2 straps
of the chip one quarter of the die height (242.865 um) apart, alternating
between the nets, as for ``dbf``. Because the die is lower, these straps
lie at other heights than those of ``dbf``. The following table gives their
centre lines and the feed points, as the sign-off configuration of
``dbfc`` lists them for the routed layout.

=======  =================  ==================  ==============
Net      Centre in y (um)   Fraction of height  Feed points
=======  =================  ==================  ==============
``VDD``  121.433            1/8                 105
``VSS``  364.298            3/8                 103
``VDD``  607.163            5/8                 103
``VSS``  850.028            7/8                 104
=======  =================  ==================  ==============

A feed point is each crossing of a chip strap with a TopMetal1 strap of
the same net, 208 for ``VDD`` and 207 for ``VSS``. The sign-off fed each of
them as an ideal source, as for ``dbf``, and the chip must connect its
straps to the macro's by TopVia2 at each of these crossings.

The following table gives the drop in the sign-off run against the
specification's limit of 2% of the 1.20 V supply on each rail.

=======  ==================  ================  ==========================
Net      Worst drop          Average drop      Left for the chip's grid
=======  ==================  ================  ==========================
``VDD``  1.38 mV (0.115%)    0.235 mV          22.62 mV (1.885%)
``VSS``  1.25 mV (0.104%)    0.230 mV          22.75 mV (1.896%)
=======  ==================  ================  ==========================

The worst drop of ``VDD`` lies at about (2,105, 696) um and that of
``VSS`` at about (2,269, 541) um, both beside the multiplier's box in the
centre gap, against 0.829 and 0.909 mV in the channel at about x = 3,019 um
in release 5.0 and 0.756 and 0.702 mV in ``dbf``.

4 Clocks and crossings
======================

4.1 Insertion delay
-------------------

Both clocks enter on the west edge, and each clock port drives one cell
alone (an ``sg13g2_inv_8`` on ``core_clk`` and an ``sg13g2_buf_16`` on
``apb_clk``), below which every sink of its tree hangs. The trees are built
of inverters and buffers, 770 in all against 808 in release 5.0 and 670 in
``dbf``. The tree builder takes cells of drive 4 and up.

The following table gives the insertion delay from each clock port to the
sinks in the clock report of the routed layout. Since release 5.1 the
report reads the sign-off's own parasitics of each corner, which the
hand-off views also carry (section 7.1). The times are late arrivals of the
rising edge and include the late derate of 1.05, as in section 4.1 of
Caminha-DBF integration. The report gives the slow and fast corners only.

============  =============  =====  ======  =====  =====  =====  =====
Clock         Sinks          Count  Corner  Min    Mean   Max    Skew
                                            (ns)   (ns)   (ns)   (ns)
============  =============  =====  ======  =====  =====  =====  =====
``core_clk``  registers      2,416  slow    1.796  1.877  1.946  0.149
``core_clk``  registers      2,416  fast    0.781  0.832  0.910  0.128
``core_clk``  read captures  440    slow    2.003  2.028  2.084  0.081
``core_clk``  read captures  440    fast    0.884  0.907  0.929  0.045
``core_clk``  SRAMs          8      slow    1.712  1.727  1.774  0.062
``core_clk``  SRAMs          8      fast    0.764  0.787  0.802  0.038
``apb_clk``   registers      263    slow    0.728  0.794  0.824  0.096
``apb_clk``   registers      263    fast    0.300  0.328  0.344  0.044
============  =============  =====  ======  =====  =====  =====  =====

The register counts include the 48 spare flip-flops of section 9, 46 on
``core_clk`` and 2 on ``apb_clk``, all free and all on the ungated part of
each tree. The worst clock-pin slew over both corners is 0.115 ns.

The register skew of ``core_clk`` is 0.149 ns at the slow corner, within
the 0.20 ns held for ``dbf``. Release 5.0 missed that limit with 0.327 ns
on the same parasitics (closure run 5.1), because its lane spread along the
channel east of the centre gap and was clocked last there. In release 5.1
the multiplier, its product registers and its input stage stand in one box
in the centre gap, and the tree builder takes no cell below drive 4
(section 9.2). The earliest registers, at 1.796 ns, sit behind the window's
history gate, and the latest, at 1.946 ns, behind the second gate of the
window's edge set 1.

Release 5.0 and ``dbf`` gave their clock figures on the flow's own
extraction of the routed layout. The same clock report of the release 5.1
layout on that extraction puts the ``core_clk`` registers at a mean of
1.713 ns with 0.160 ns of skew at the slow corner. The sign-off's
extraction carries about twice the resistance on clock nets, so it reads
the tree later.

The following table sets the result beside the clock network's plan
(Caminha-DBF plan, section 8.8), as late arrivals at the slow corner on the
sign-off's parasitics, with the flow's own extraction in brackets.

=================================  ===========================  ==============================
Item                               Plan                         ``dbfc``
=================================  ===========================  ==============================
Clock port                         one buffer alone             one cell on each port
Tree cells                         inverters and buffers,       770 (``dbf``: 670)
                                   fanout 8 at most
Capture branch of a bank           branch buffer, SRAM driver,  8 branches
                                   capture gate, delay cells
Capture offset, every capture      0.25 to 0.35 ns              0.278 to 0.321 ns
                                                                (0.264 to 0.307 ns)
Register skew, captures apart      at most 0.20 ns              0.149 ns (0.160 ns)
Register insertion delay, mean     at most ``dbf``'s 1.772 ns   1.877 ns (1.713 ns)
Read captures, mean                offset after the SRAMs       2.028 ns (1.868 ns)
Clock-pin slew                     at most 0.15 ns (typical)    0.073 ns typical, 0.115 ns
                                                                over both corners
=================================  ===========================  ==============================

``dbf``'s 1.772 ns was read on the flow's extraction, where ``dbfc`` reads
1.713 ns. On the sign-off's parasitics ``dbf`` reads 1.895 ns, so the mean
of ``dbfc`` lies below ``dbf``'s in either reading.

The port budgets count from the mean clock arrival at the registers, as in
``dbf``. The sign-off puts that mean at 1.810 ns (slow), 1.170 ns (typical)
and 0.803 ns (fast) for ``core_clk`` and at 0.756, 0.475 and 0.313 ns for
``apb_clk``. The chip's tree must therefore deliver each clock to the
macro's port that much ahead of the chip registers that exchange data with
the macro. The constraints, port budgets, driver and load are those of
section 4.1 of Caminha-DBF integration.

The sign-off counts the read captures among the 570 port registers of
``core_clk``, and every port register must lie within 0.5 ns of the mean
(0.6 ns for the 118 of ``apb_clk``). The following table gives the port
register farthest from the mean at each corner.

============  ======  ==========  ======================================  ======
Clock         Corner  Skew (ns)   Register                                Margin
                                                                          (ns)
============  ======  ==========  ======================================  ======
``core_clk``  slow    0.126       ``gen_bank[1].u_bank.read_data[0]``     0.374
``core_clk``  typ     0.096       ``gen_bank[4].u_bank.read_data[0]``     0.404
``core_clk``  fast    0.075       ``gen_bank[0].u_bank.read_data[0]``     0.425
``apb_clk``   slow    0.063       ``u_regs.read_data[8]``                 0.537
``apb_clk``   typ     0.042       ``u_regs.read_data[8]``                 0.558
``apb_clk``   fast    0.027       ``u_regs.read_data[8]``                 0.573
============  ======  ==========  ======================================  ======

The read captures set the ``core_clk`` figure, as in ``dbf``, where they
lay within 0.219 ns of the mean at the slow corner (0.251 ns in release
5.0). ``u_regs.read_data[8]`` sets the ``apb_clk`` figure, clocked ahead of
the mean.

4.2 Lane clock gate
-------------------

The lane's branch of ``core_clk`` starts at ``gen_lane[0].u_clock_gate``,
as in ``dbf`` (Caminha-DBF integration, section 4.2). Behind it are 1,229
registers and the clock pins of all eight SRAMs. Of the registers, 789 are
the lane's, as in ``dbf``, because the layout copied no lane register
(section 6), and 440 are the read captures. The gate lies 105 um from the
centre of its sinks (499 um in ``dbf``, 706 um in release 5.0), and its
farthest sink is 2,168 um away.

The gate's own clock pin sits at 0.552 ns (slow) and 0.258 ns (fast) on
the tree. The clock report pairs it with ``u_seq.state[1]`` and shows a
skew of 1.545 ns (slow) and 0.849 ns (fast), the 0.30 ns setup uncertainty
included. That check lies inside the macro and is part of its sign-off
timing.

4.3 Clock gates of release 3.0
------------------------------

The register groups of ``dbfc`` sit behind the 28 clock gates of ``dbf``,
with the same cell, enables and forcing by ``scan_en`` (Caminha-DBF
integration, section 4.3). The flip-flop counts are those of ``dbf``,
except that ``u_window.u_last_gate`` also clocks the layout's copy of
``u_window.trail_set`` and has 57. Of the 3,119 flip-flops, 1,795 (57.6%)
stand behind a gate of that table, 1,661 on ``core_clk`` and 134 on
``apb_clk``. Another 789 stand behind the lane gate alone, so 2,584 (82.8%)
are gated in all. The 535 ungated flip-flops include the 48 spares.

At the slow corner the mean arrivals of the gates' branches in the clock
report lie between 1.841 and 1.934 ns on ``core_clk`` and at 0.802 and
0.808 ns on ``apb_clk``. Each gate stands 6 to 476 um from the centre of
its flip-flops, and each capture gate 6 um. On ``apb_clk`` the skew report
pairs ``u_regs.u_status_copy_gate`` with
``u_regs.u_status_request_sync.stage2`` and shows 0.809 ns at the slow
corner and 0.525 ns at the fast corner. These checks lie inside the macro
and are part of its sign-off timing.

Each bank's read captures sit at their own ``A_DOUT`` pins and are clocked
a planned 0.25 to 0.35 ns after their SRAM at the slow corner, with the
branch buffer, SRAM driver and delay cells of section 4.3 of Caminha-DBF
integration. Since release 5.1 the tree builder aims each bank midway into
0.26 to 0.29 ns, so that the last capture stays within 0.35 ns. Every bank
of ``dbfc`` sets its offset with one cell ahead of its SRAM driver, and no
bank has a delay cell behind its capture gate. The following table gives
these cells as they stand in the routed DEF.

====  ======================  ======================
Bank  Ahead of SRAM driver    SRAM driver
====  ======================  ======================
0     ``sg13g2_buf_4``        ``sg13g2_buf_16``
1     ``sg13g2_buf_8``        ``sg13g2_buf_16``
2     ``sg13g2_buf_4``        ``sg13g2_buf_16``
3     ``sg13g2_buf_4``        ``sg13g2_buf_16``
4     ``sg13g2_buf_4``        ``sg13g2_buf_16``
5     ``sg13g2_buf_8``        ``sg13g2_buf_16``
6     ``sg13g2_buf_2``        ``sg13g2_buf_16``
7     ``sg13g2_buf_1``        ``sg13g2_buf_16``
====  ======================  ======================

The routed repair's capture session kept these cells. It resized one cell
of bank 3's capture tree instead (``clkbuf_3_1__f__00530_``, now an
``sg13g2_inv_8``), because half of that bank's captures trailed the other
half by about 0.06 ns and the last ones lay beyond 0.35 ns.

The following table gives the late arrivals at each SRAM's clock pin and
at the first and last capture flip-flop of its bank, with the offset of the
first capture after the SRAM, in the clock report of the routed layout on
the sign-off's parasitics.

====  ======  =====  =====  =====  ======
Bank  Corner  SRAM   First  Last   Offset
              (ns)   (ns)   (ns)   (ns)
====  ======  =====  =====  =====  ======
0     slow    1.725  2.003  2.027  +0.278
0     fast    0.801  0.911  0.923  +0.110
1     slow    1.713  2.007  2.033  +0.295
1     fast    0.777  0.898  0.908  +0.121
2     slow    1.719  2.014  2.030  +0.295
2     fast    0.795  0.912  0.918  +0.118
3     slow    1.723  2.027  2.043  +0.304
3     fast    0.764  0.884  0.889  +0.120
4     slow    1.727  2.012  2.042  +0.285
4     fast    0.802  0.917  0.929  +0.115
5     slow    1.712  2.008  2.032  +0.296
5     fast    0.777  0.898  0.908  +0.120
6     slow    1.721  2.003  2.021  +0.283
6     fast    0.796  0.909  0.916  +0.113
7     slow    1.774  2.062  2.084  +0.288
7     fast    0.784  0.891  0.903  +0.108
====  ======  =====  =====  =====  ======

Every bank's first capture is clocked 0.278 to 0.304 ns after its SRAM at
the slow corner and 0.108 to 0.121 ns after it at the fast corner, and the
captures of a bank spread by at most 0.030 ns. The last capture of every
bank trails its SRAM by at most 0.321 ns, so every capture lies inside the
planned window, where release 5.0 had the last captures of banks 2, 4 and 6
up to 0.356 ns behind. On the flow's own extraction the captures lie 0.264
to 0.307 ns after their SRAM. The sign-off's worst setup path is a read
capture (``gen_bank[0].u_bank.u_sram.u_macro/A_DOUT[31]`` to
``gen_bank[0].u_bank.read_data[31]``, +0.246 ns at the slow corner), and
the lane's update loop, which held the worst path of release 5.0, keeps
+0.81 ns or more (correlation record 5.1, section 10).

4.4 Crossings
-------------

The crossings are those of ``dbf``, with the same structures and
constraints (Caminha-DBF integration, section 4.4). The chip must treat
``core_clk`` and ``apb_clk`` as asynchronous at the macro's ports. In the
sign-off run the crossing check found 143 crossings (4 of the resets, 5
through the request synchronizers and 134 of qualified data from the
holding registers) and no crossing without an entry.

5 Resets
========

The resets behave as in ``dbf`` (Caminha-DBF integration, section 5).

6 Scan
======

Every flip-flop of the design is a scan flip-flop, stitched by location
into eight chains of one clock each, as in ``dbf``. The following table
gives the chains of the routed netlist, traced from each ``scan_in`` to its
``scan_out``, with the lengths of ``dbf``'s release 4.0 layout beside them.

=====  ============  =====  ===========
Chain  Clock         Flops  ``dbf``
=====  ============  =====  ===========
0      ``apb_clk``   261    261
1      ``core_clk``  401    401
2      ``core_clk``  402    402
3      ``core_clk``  401    401
4      ``core_clk``  402    402
5      ``core_clk``  401    401
6      ``core_clk``  402    402
7      ``core_clk``  401    401
=====  ============  =====  ===========

The chains hold 3,071 flops, as in ``dbf``, against 3,083 in release
5.0. The layout's register duplication made 3 copies, two of
``u_seq.freeze`` and one of ``u_window.trail_set``, whose loads spread over
2.2 mm and 1.0 mm at placement. Release 5.0 had 15 copies, most of them of
lane registers whose loads spread along the channel. With the multiplier's
input stage in the centre gap, no lane register reaches the 1 mm that a
copy needs. The copies are stitched like the other flip-flops. The 48 spare
flip-flops are in no chain and have their inputs tied low, as in ``dbf``.

The read captures of each bank form one unbroken run on one chain, as in
``dbf``. The following table gives the runs, with places counted from 1 at
``scan_in``.

====  =====  ==========
Bank  Chain  Places
====  =====  ==========
0     1      1 to 55
1     7      347 to 401
2     2      348 to 402
3     6      143 to 197
4     1      347 to 401
5     7      290 to 344
6     2      1 to 55
7     6      20 to 74
====  =====  ==========

With the shift clocks at 40 ns, a load of the longest chain takes 16.08 us.
In the sign-off run the shift mode kept +5.479 ns of setup slack at the
slow corner and +0.091 ns of hold slack at the fast corner. The shift
simulation of the routed netlist passed in the release run (``make
scan-sim-routed``).

Shift, its controls, the functional levels of ``scan_en`` and
``scan_mode`` and the missing test access to the SRAMs are as in section 6
of Caminha-DBF integration. Capture timing is not constrained, and no test
patterns were generated.

7 Hand-off views
================

7.1 Views
---------

``make handoff LEVEL=dbfc`` writes the views of section 7.1 of Caminha-DBF
integration into ``build/dbfc/handoff/``, in the same way and with the
same file names, apart from the parasitics. The three SPEF files of
``dbfc`` are the sign-off's own parasitics of each corner, which carry its
capacitance scaling (``*C_UNIT`` of 1.12 pF at the slow corner, 1 pF at
the typical and 0.88 pF at the fast corner), and the timing models are
written on them. On the first hand-off of the release 5.0 layout, with
the layout tool's own extraction, the ``scan_*`` output setup slack of the
views lay 0.305 ns above the sign-off's at the slow corner in both modes,
beyond the 0.300 ns that the constraint check allows. That path runs from a read
capture of bank 7 (``gen_bank[7].u_bank.read_data[0]``) over more than
2 mm of the channel to ``scan_out[7]``.

The names are kept because the top module is ``dbf`` at every level.
Files of the builds must therefore never be mixed in one library. ``ID`` is
the same in both builds, so only the views tell them apart, as the
following table gives.

=======================  ===========================  ===========================
Item                     ``dbf``                      ``dbfc``
=======================  ===========================  ===========================
``ID`` register (0x000)  0xDBF0_0201                  0xDBF0_0201
Lanes                    1                            1
Abstract ``SIZE`` (um)   4,314.72 x 1,096.20          3,894.72 x 971.46
Views                    ``build/handoff/``           ``build/dbfc/handoff/``
=======================  ===========================  ===========================

7.2 Checks
----------

The views' check (``make handoff-check LEVEL=dbfc``) was run on the
``dbfc`` views in the release run, and all 19 checks passed. The following
table gives its figures for the models.

=============================  ==========================  ==================  ==================
Model                          Clock-to-output (ns)        Min. period,        Min. period,
                                                           ``core_clk`` (ns)   ``apb_clk`` (ns)
=============================  ==========================  ==================  ==================
``dbf_slow.lib``               1.269 to 5.086              8.084               4.896
``dbf_typ.lib``                0.777 to 3.129              4.944               3.010
``dbf_fast.lib``               0.515 to 2.016              3.226               1.973
``dbf_shift_slow.lib``         1.269 to 5.086              8.084               4.895
``dbf_shift_fast.lib``         0.515 to 2.016              3.226               1.973
=============================  ==========================  ==================  ==================

The slow model's ``core_clk`` minimum period of 8.084 ns lies 0.246 ns
below the 8.33 ns of the speed grade. The model check of section 8 of
Caminha-DBF integration, in the release run's hand-off checks, passes all 5
models within its bounds (pessimistic by at most 0.100 ns, optimistic by
at most 0.010 ns against the flat timing).

``dbfc`` has no released base, so its abstract is checked against its own
routed layout (``make handoff-lef-check LEVEL=dbfc``). The check passed.
The abstract measures 3,894.720 x 971.460 um, equal to the die, with its
origin at 0 0, and its 248 signal pins have the names, directions, order
and port shapes of the routed DEF. Its 212 supply shapes are the TopMetal1
straps of section 3.1.

The stand-alone constraints of ``dbfc`` are kept apart from those of
``dbf``, because their reference registers are those of the ``dbfc``
layout, and are otherwise written as section 7.2 of Caminha-DBF
integration gives. The following table gives the register named for each
clock, found by ``make handoff-reference`` on the release 5.1 layout, and
its distance from the mean arrival of the clock's registers at each corner.

============  =========================================  ==================
Clock         Reference register                         Distance (ps),
                                                         slow, fast, typ
============  =========================================  ==================
``core_clk``  ``u_window.gen_edge_set[0].beam_1[25]``    1.2, 0.3, 1.7
``apb_clk``   ``u_regs.config_hold[20]``                 0.5, 0.7, 0.5
============  =========================================  ==================

The registers of release 5.0 (``u_seq.restart_offset[23]`` and
``u_regs.status_copy[11]``) no longer lie at the mean of the 5.1 layout.
With them the hand-off check of the constraints failed all 6 cases, by up
to 0.0545 ns at an endpoint against the 0.005 ns allowed, in a run of the
release layout at commit 7a85ae4. With the registers of the table it
passes all 6 cases, and the model check passes 5 of 5.

8 Chip assembly
===============

The macro's own sign-off state is given in the following table.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Setup slack, slow, typical, fast   +0.246, +2.333, +3.177 ns at 8.33 ns
Hold slack, slow, typical, fast    +0.388, +0.228, +0.091 ns
Power on the workload, typical     50.6 mW at 8.33 ns, of which the SRAMs
                                   22.1 mW
DRC, the kit's deck                0 markers, 862 rules with the extra rules
LVS                                pass, 0 opens, 0 shorts
Antenna rules                      0 nets over a limit
Routing                            0 violations, no wire above Metal5
GDS                                no shape on TopMetal2, in the GDS check
                                   of the layout run
Goals                              pulse 8,209 cycles (at most 8,272), gate
                                   latency 81 cycles (at most 112), die area
                                   3,783,565 um2 (at most 3,783,800 um2),
                                   power 50.6 mW (at most 54.5 mW)
Testbench                          16 of 16 bench items pass, gate-level
                                   runs 24 of 24
Coverage, mutants                  99.6% lines, 96.8% branches; 93.3% and
                                   75.0% caught
Faults of the own checks           15 of 15 fail their check
=================================  ==========================================

``make signoff LEVEL=dbfc`` at commit 95f138f ended in SIGNOFF PASS with 32
checks passing and two not applicable (``rebuilt`` and ``levels``), and
every own check passed, among them the frame check (0 changes of pin order)
and the floorplan check with the frozen outline. ``signoff run
signoff/dbfc.toml --release`` on the same build ended in SIGNOFF PASS
(release record 5.1).

The chip must still do what section 8 of Caminha-DBF integration lists for
``dbf``, with the figures of this datasheet:

* Metal fill and the density rules inside the macro.
* The chip's antenna check, with the antenna areas of the ``dbfc``
  abstract.
* The chip's supply straps on TopMetal2 at the 415 crossings of section
  3.2, and the drop of the chip's own grid within the share left in that
  section.
* Timing of the ports with the chip's real drivers and loads, on the
  ``dbfc`` models and the mean clock arrivals of section 4.1.
* A check that the chip's library, netlist and layout take every view from
  ``build/dbfc/handoff/``, because a view of ``dbf`` has the same name and
  ``ID`` does not tell the builds apart.

The SRAM pins are tied inside the macro as in ``dbf``. The checks that
were not run on ``dbf`` (Caminha-DBF integration, section 8) were not run on
``dbfc`` either.

8.1 Use at 106 MHz
------------------

The ``dbfc`` macro serves a chip that runs ``core_clk`` at 106 MHz
(9.43 ns) for the reasons that section 8.1 of Caminha-DBF integration gives
for ``dbf``. At 9.43 ns the setup and recovery slack on ``core_clk`` grows
by 1.10 ns, to an estimated +1.35 ns at the slow corner. Hold and the port
budgets are the same, and the maximum delay of 8.33 ns is tighter than the
crossings need. The slow model's ``core_clk`` minimum period of 8.084 ns
lies below both periods, and a chip at 9.43 ns may use the models and the
stand-alone constraints of section 7.2 as they are.

The workload's energy per cycle does not depend on the period, so at
9.43 ns the macro takes an estimated 50.6 x 8.33 / 9.43 = 44.7 mW, leakage
(0.013 mW) aside, against 43.0 mW for ``dbf``. These estimates are made
from the sign-off of the release 5.1 run at 8.33 ns in the same way as for
release 5.0, and the sign-off was not run at 9.43 ns.

9 Spare cells and revision
==========================

The macro's base layers hold spare cells in clusters over its standard-cell
area, so that a fix found after the chip's first masks can be made in metal
only, as section 9 of Caminha-DBF integration describes for ``dbf``. The
plan gives the mix and the steps of such a change (Caminha-DBF plan,
sections 8.3 to 8.5).

.. include:: integration_spares_dbfc.rst

A metal-only change that the chip makes to the macro must also move the
``REVISION`` bits to a new value, by reconnecting each changed bit to the
open cell of its pair, so that software can tell the revisions apart. The
macro's views must then be written again from the changed layout.

9.1 Release 5.0
---------------

Release 5.0 adds ``dbfc`` as a new level and a new base, laid out from the
RTL of release 4.0 (Caminha-DBF plan, section 11). Nothing changes at the
ports. ``REVISION`` reads 0x02, so ``ID`` reads 0xDBF0_0201 as in ``dbf``.
The following table gives what differs from ``dbf``'s release 4.0 layout,
with the reason for each.

==============================  ========================  ========================  ==============================================
Item                            ``dbf``                   ``dbfc``                  Reason
==============================  ========================  ========================  ==============================================
Die (um)                        4,314.72 x 1,096.20       3,894.72 x 971.46         The chip's strip is shorter and lower. The die
                                                                                    area is held at 80% of ``dbf``'s.
Centre gap, channel between     1,116.64 and 320.60 um    696.64 and 195.86 um      Of three trial outlines, A had the most tracks
keep-outs                                                                           where the channel is busiest (Area run 1).
Pin places                      as released               north and south 210.24    Every pin keeps its edge and order, the
                                                          um west, west 62.16 um    links centred over the gap and the west
                                                          lower                     pins in the opening.
TopMetal1 strap pitch           37.80 um                  37.62 um                  A whole number of pairs spans the core.
Feed points, ``VDD`` and        230 and 227               208 and 207               Fewer straps, and chip straps at quarters of
``VSS``                                                                             the lower die.
APB region                      150 x 261 um              288.48 x 135.86 um        Sized by its area of 39,150 um2, so that the
                                                                                    APB domain fits the lower channel.
Router capacity reductions,     0.65, 0.50, 0.15, 0.15    0.50, 0.20, 0.10, 0.05    About 920 nets cross the channel past the APB
Metal2 to Metal5                                                                    region on some 930 tracks.
Repair on the routed layout     none                      setup aimed at 0.5 ns,    The sign-off reads the lane's long paths
                                                          hold at 0.13 ns           about 0.3 ns later than the flow.
Register copies                 3                         15                        The lane's registers drive loads spread along
                                                                                    the channel.
Register skew, ``core_clk``     0.150 ns                  0.283 ns, a miss          The lane's registers and the spares at the
                                                                                    channel's east end are clocked last.
Worst setup slack, slow         +0.261 ns (read           +0.040 ns (lane           The lane's long nets in the channel.
                                capture)                  multiplier)
Spare cells                     462 in 21 clusters        572 in 26 clusters        A grid of fourteen columns, two in the gap.
Hand-off parasitics             the layout tool's         the sign-off's            Section 7.1.
                                extraction
Abstract checked against        the base's abstract       its own routed layout     ``dbfc`` has no released base.
==============================  ========================  ========================  ==============================================

The following table gives the power on the workload at the typical corner
by the sign-off's classes, against the sign-off run of ``dbf``'s release
4.0. Both run at 8.33 ns, so the energy per cycle moves with the power.

===================  ===========  ===========  ========
Class                ``dbf``      ``dbfc``     Change
                     (mW)         (mW)         (mW)
===================  ===========  ===========  ========
Clock network        5.118        5.423        +0.305
Sequential cells     10.065       10.324       +0.259
Combinational cells  11.442       12.977       +1.535
SRAMs                22.061       22.061       0.000
Total                48.687       50.786       +2.099
of which leakage     0.013        0.013        0.000
===================  ===========  ===========  ========

The total is 4.3% above that of ``dbf``, or 423.0 pJ per cycle against
405.6 pJ. Most of the rise is switching power, 13.752 mW against
12.064 mW, because the compact layout has 9.2% more wire (2,978,635 um
against 2,728,404 um) and 22.5% more wire capacitance at the typical
corner (486.0 pF against 396.8 pF). The macro keeps 3.7 mW below the power
goal of 54.5 mW.

The spare clusters were placed with the layout, and all 572 spare cells in
the 26 clusters are free, among them 52 flip-flops, of which 2 lie in the
one APB cluster. The tie pairs of ``REVISION`` select 0x02.

9.2 Release 5.1
---------------

Release 5.1 lays the RTL of release 5.0, which is unchanged, out again in
the same frozen outline (Caminha-DBF plan, section 11.4; closure run 5.1).
Nothing changes at the ports. The function, the registers, the ports, the
pins and their order and the outline are those of release 5.0, and the
sign-off's frame check found 0 changes of pin order against ``dbf``'s
release 4.0 layout. ``REVISION`` still reads 0x02, so ``ID`` reads
0xDBF0_0201 as in release 5.0, and software cannot tell the releases apart
by ``ID``. The chip must therefore take every view of the macro from the
release 5.1 hand-off. The layout changes are these:

* The multiplier, its product registers and its input stage (sum, twiddle
  and error registers) stand in one box of 590 x 410 um in the centre gap
  (``flow/dbfc_units.tcl``). The unit report of the routed layout finds
  all 11,289 cells of that cluster in the box, at a density of 0.53, and
  its 196 product registers between x = 1,654 and 2,225 um. The steering
  unit, the window and the rest of the lane are placed freely around it.
* The flow's estimates take the sign-off's capacitance scale of each
  corner (1.12 slow, 0.88 fast).
* The tree builder takes cells of drive 4 and up, and aims each bank's
  captures midway into 0.26 to 0.29 ns after its SRAM (section 4.3).
* The routed layout is repaired in rounds on the sign-off's own parasitics
  instead of the router's repair on its own extraction. Each session
  repairs one corner and mode or the capture windows, and the sign-off's
  slack run times it again. The aims are +0.20 ns of setup at the slow
  corner, +0.06 ns of hold at the fast corner and every capture inside its
  window. The routed layout met the setup and hold aims at once
  (+0.246 ns and +0.091 ns), and one capture session (section 4.3) brought
  bank 3 inside its window.

The following table sets the figures of the release 5.1 run beside those of
release 5.0. Latency, skew and capture offsets are given on the sign-off's
parasitics, with the flow's own extraction in brackets, and the cells by
kind come from ``scripts/layout_figures.py`` on the routed DEF.

=======================================  ===================  ===================
Figure                                   Release 5.0          Release 5.1
=======================================  ===================  ===================
Setup, slow corner (ns)                  +0.040, lane         +0.246, read
                                         multiplier           capture
Hold, fast corner (ns)                   +0.156               +0.091
Register skew, ``core_clk``, slow (ns)   0.327 (0.283)        0.149 (0.160)
Mean register latency, slow (ns)         1.850 (1.706)        1.877 (1.713)
Captures after their SRAM, slow (ns)     0.290 to 0.371       0.278 to 0.321
                                         (0.280 to 0.356)     (0.264 to 0.307)
Port registers' skew, slow (ns)          0.251                0.126
Product registers along x (um)           2,090 to 3,858       1,654 to 2,225
Placed cells, no fill or taps            36,452               36,040
Logic and registers                      28,401               28,847
Repair buffers                           5,747                5,509
Hold buffers                             682                  138
Clock tree (by name)                     792                  754
Port buffers, antenna diodes             226, 32              225, 39
Spares                                   572 in 26 clusters   528 in 24 clusters
Register copies                          15                   3
Tree buffers and inverters (report)      808                  770
Cell area (um2)                          503,287              505,488
Wire length (m)                          2.979                3.135
Metal2, Metal3, Metal4, Metal5 (m)       0.424, 0.990,        0.416, 1.005,
                                         0.498, 1.066         0.619, 1.095
Static IR drop, worst rail               0.076%               0.115%
Power (mW), per cycle (pJ)               50.79, 423.0         50.62, 421.7
=======================================  ===================  ===================

The multiplier's box holds the cluster's registers within 573 um along x
(unit report), where release 5.0 spread its product registers over 1.8 mm
of the channel, so setup closes at the sign-off without a setup session and
the worst path moves to a read capture. The routed repair no longer aims
0.5 ns above zero on the router's extraction, and the layout holds 544
fewer hold buffers and 238 fewer repair buffers. Hold at the fast corner
falls from +0.156 to +0.091 ns, above the rounds' aim of 0.06 ns. The tree
has 38 fewer cells, and its register skew falls to 0.149 ns, within the
0.20 ns that release 5.0 missed. The wire is 5.3% longer, most of the
growth on Metal4. The worst static drop rises to 0.115% beside the box
(section 3.2), well inside the limit of 2%.

The following table gives the power on the workload at the typical corner
by the sign-off's classes, against the sign-off run of release 5.0. Both
run at 8.33 ns, so the energy per cycle moves with the power.

===================  ===========  ===========  ========
Class                Release 5.0  Release 5.1  Change
                     (mW)         (mW)         (mW)
===================  ===========  ===========  ========
Clock network        5.423        5.310        -0.113
Sequential cells     10.324       10.355       +0.031
Combinational cells  12.977       12.896       -0.081
SRAMs                22.061       22.061       0.000
Total                50.786       50.623       -0.163
of which leakage     0.013        0.013        0.000
===================  ===========  ===========  ========

The total is 0.3% below that of release 5.0, or 421.7 pJ per cycle
against 423.0 pJ. The wire capacitance at the typical corner is 4.4% higher
(507.4 pF against 486.0 pF), while the switching power falls from 13.752 to
13.585 mW. The macro keeps 3.9 mW below the power goal of 54.5 mW.

The spare clusters were placed again with the layout. All 528 spare cells
in the 24 clusters are free, among them 48 flip-flops, of which 2 lie in
the one APB cluster. The grid gives 20 clusters as before, and the control
logic 4 more, against 6 in release 5.0. The tie pairs of ``REVISION`` were
placed again as well and select 0x02.
