===================================================
Caminha-DBF Doppler beamformer: integration of dbfc
===================================================

1 Design
========

``dbfc`` is the compact derivative of the Doppler beamformer ``dbf``,
delivered as a flat hard macro on IHP SG13G2. It is the one-lane block in a
smaller outline, for a chip whose strip between the range-compression block
and the stack builder is shorter and lower. Only the layout differs from
``dbf``. The function, ``ID``, registers, ports, clocks, constraints and
timing limits are those of ``dbf``, as specified in the Caminha-DBF plan,
section 11, and the Caminha-DBF interface. ``core_clk`` runs at 120 MHz
(8.33 ns at the slow corner) and ``apb_clk`` at 50 MHz (20 ns). The macro
holds 36,336 placed cells and the same eight
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs. ``dbfc`` was first released as
release 5.0, and release 5.1 laid the same RTL out again in the same
outline, with the lane's multiplier held in the centre gap (section 9.2).
Release 5.2 mends the sequencer's handling of a disable that reaches the
core in the cycle of a pulse's first beat and lays the block out again from
that RTL, in the same outline and with the same pins and pin order
(section 9.3). It can also run at 106 MHz (section 8.1).

The synthesized netlist of ``dbfc`` is that of ``dbf``. It was compared
register by register with ``dbf``'s release 4.0 synthesis, rebuilt from
commit 6c6f3f8 (``make equiv-disable``). Of the 11,699 points compared, the
64 register bits that the fix changes differ, 63 of the sequencer and
``u_sample_in.sample_ready``. All of them are named in
``formal/disable_points.txt``, and no other point differs.

This datasheet follows the numbering of the datasheet of ``dbf``
(Caminha-DBF integration). Where a section of ``dbf`` holds for ``dbfc``
unchanged, it is cited and not repeated. Every figure describes the
release 5.2 layout and comes from the release run of commit e680d96 (``make
signoff LEVEL=dbfc`` from a clean checkout), which built that layout from
the RTL, unless the text names another source. The figures are those of the
run's sign-off, of the layout's clock and spare reports, and of its
hand-off views and their checks. The routed DEF and GDS of the run have the
sums ``c3cc389a...`` and ``b11fcce4...`` (``scripts/base_checksum.py``),
which a rebuild of the release commit by ``make base LEVEL=dbfc`` in an
empty folder also gives and ``flow/base.sha256`` holds. The sign-off ended
in SIGNOFF PASS (section 8). Sections 9.1 and 9.2 keep the
figures of releases 5.0 and 5.1 as they were released.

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
``VDD``  1.07 mV (0.089%)    0.223 mV          22.93 mV (1.911%)
``VSS``  1.08 mV (0.090%)    0.223 mV          22.92 mV (1.910%)
=======  ==================  ================  ==========================

The worst drop of ``VDD`` lies at about (1,968, 695) um and that of
``VSS`` at about (1,970, 276) um, both at clock-tree buffers in the centre
gap by the north and south edges of the multiplier's box, against 1.38 and
1.25 mV beside the box in release 5.1 and 0.756 and 0.702 mV in ``dbf``.

4 Clocks and crossings
======================

4.1 Insertion delay
-------------------

Both clocks enter on the west edge, and each clock port drives one cell
alone (an ``sg13g2_inv_8`` on ``core_clk`` and an ``sg13g2_buf_16`` on
``apb_clk``), below which every sink of its tree hangs. The trees are built
of inverters and buffers, 765 in all against 770 in release 5.1 and 670 in
``dbf``'s release 4.0 layout. The tree builder takes cells of drive 4 and
up. Only seven of the capture branches' delay cells and the root of bank 7's
capture tree, which are sized after the tree (section 4.3), are smaller. The clock
nets above the leaves are routed on Metal4 and Metal5.

The following table gives the insertion delay from each clock port to the
sinks in the clock report of the routed layout. The report reads the
sign-off's own parasitics of each corner, which the hand-off views also
carry (section 7.1). The times are late arrivals of the rising edge and
include the late derate of 1.05, as in section 4.1 of Caminha-DBF
integration. The report gives the slow and fast corners only.

============  =============  =====  ======  =====  =====  =====  =====
Clock         Sinks          Count  Corner  Min    Mean   Max    Skew
                                            (ns)   (ns)   (ns)   (ns)
============  =============  =====  ======  =====  =====  =====  =====
``core_clk``  registers      2,418  slow    1.813  1.881  1.988  0.175
``core_clk``  registers      2,418  fast    0.805  0.847  0.906  0.100
``core_clk``  read captures  440    slow    2.010  2.058  2.105  0.094
``core_clk``  read captures  440    fast    0.895  0.921  0.947  0.052
``core_clk``  SRAMs          8      slow    1.697  1.732  1.762  0.065
``core_clk``  SRAMs          8      fast    0.771  0.792  0.810  0.039
``apb_clk``   registers      263    slow    0.715  0.774  0.835  0.120
``apb_clk``   registers      263    fast    0.297  0.321  0.343  0.046
============  =============  =====  ======  =====  =====  =====  =====

The register counts include the 50 spare flip-flops of section 9, 48 on
``core_clk`` and 2 on ``apb_clk``, all free and all on the ungated part of
each tree. The worst clock-pin slew over both corners is 0.122 ns.

The register skew of ``core_clk`` is 0.175 ns at the slow corner, within
the 0.20 ns held for ``dbf``. The tree builder's estimate from the
placement gave 0.168 ns, and the routed tree read 0.221 ns on the
sign-off's parasitics before the routed repair's skew session resized
``clkbuf_leaf_1_core_clk`` from an ``sg13g2_buf_8`` to an ``sg13g2_buf_16``
(section 9.3). That buffer drives, among others, the history gate and three
of the four gates of the window's edge sets. The earliest registers, at
1.813 ns, are ungated or sit behind the gate of the beam output's entry 0,
and the latest, at 1.988 ns, sit behind the lane gate.

The following table sets the result beside the clock network's plan
(Caminha-DBF plan, section 8.8), as late arrivals at the slow corner on the
sign-off's parasitics.

=================================  ===========================  ==============================
Item                               Plan                         ``dbfc``
=================================  ===========================  ==============================
Clock port                         one buffer alone             one cell on each port
Tree cells                         inverters and buffers,       765 (``dbf``: 670)
                                   fanout 8 at most
Capture branch of a bank           branch buffer, SRAM driver,  8 branches
                                   capture gate, delay cells
Capture offset, every capture      0.25 to 0.35 ns              0.294 to 0.348 ns
Register skew, captures apart      at most 0.20 ns              0.175 ns
Register insertion delay, mean     at most ``dbf``'s 1.772 ns   1.881 ns
Read captures, mean                offset after the SRAMs       2.058 ns
Clock-pin slew                     at most 0.15 ns (typical)    0.079 ns typical, 0.122 ns
                                                                over the slow and fast
                                                                corners
=================================  ===========================  ==============================

``dbf``'s 1.772 ns was read on the flow's own extraction. On the sign-off's
parasitics ``dbf``'s release 4.0 layout reads 1.895 ns, and the mean of
``dbfc`` lies below it.

The port budgets count from the mean clock arrival at the registers, as in
``dbf``. The sign-off puts that mean at 1.818 ns (slow), 1.182 ns (typical)
and 0.817 ns (fast) for ``core_clk`` and at 0.737, 0.461 and 0.305 ns for
``apb_clk``. The chip's tree must therefore deliver each clock to the
macro's port that much ahead of the chip registers that exchange data with
the macro. The constraints, port budgets, driver and load are those of
section 4.1 of Caminha-DBF integration.

The sign-off counts the read captures among the 569 port registers of
``core_clk``, and every port register must lie within 0.5 ns of the mean
(0.6 ns for the 118 of ``apb_clk``). The following table gives the port
register farthest from the mean at each corner.

============  ======  ==========  ======================================  ======
Clock         Corner  Skew (ns)   Register                                Margin
                                                                          (ns)
============  ======  ==========  ======================================  ======
``core_clk``  slow    0.181       ``gen_bank[4].u_bank.read_data[0]``     0.319
``core_clk``  typ     0.121       ``gen_bank[4].u_bank.read_data[0]``     0.379
``core_clk``  fast    0.085       ``gen_bank[4].u_bank.read_data[0]``     0.415
``apb_clk``   slow    0.056       ``u_regs.read_data[7]``                 0.544
``apb_clk``   typ     0.036       ``u_regs.read_data[7]``                 0.564
``apb_clk``   fast    0.023       ``u_regs.read_data[7]``                 0.577
============  ======  ==========  ======================================  ======

The read captures set the ``core_clk`` figure, trailing the mean, as in
``dbf`` (0.219 ns at the slow corner) and in release 5.1 (0.126 ns).
``u_regs.read_data[7]`` sets the ``apb_clk`` figure, clocked ahead of the
mean.

4.2 Lane clock gate
-------------------

The lane's branch of ``core_clk`` starts at ``gen_lane[0].u_clock_gate``,
as in ``dbf`` (Caminha-DBF integration, section 4.2). Behind it are 1,229
registers and the clock pins of all eight SRAMs. Of the registers, 789 are
the lane's, as in ``dbf``, because the layout copied no lane register
(section 6), and 440 are the read captures. The gate lies 352 um from the
centre of its sinks (499 um in ``dbf``, 105 um in release 5.1), and its
farthest sink is 2,059 um away.

The gate's own clock pin sits at 0.495 ns (slow) and 0.239 ns (fast) on
the tree. The clock report pairs it with ``u_seq.state[1]`` and shows a
skew of 1.671 ns (slow) and 0.880 ns (fast), the 0.30 ns setup uncertainty
included. That check lies inside the macro and is part of its sign-off
timing.

4.3 Clock gates of release 3.0
------------------------------

The register groups of ``dbfc`` sit behind the 28 clock gates of ``dbf``,
with the same cell, enables and forcing by ``scan_en`` (Caminha-DBF
integration, section 4.3). The flip-flop counts are those of ``dbf``,
except that ``u_window.u_last_gate`` also clocks the layout's two copies of
``u_window.trail_set`` and has 58. Of the 3,121 flip-flops, 1,796 (57.5%)
stand behind a gate of that table, 1,662 on ``core_clk`` and 134 on
``apb_clk``. Another 789 stand behind the lane gate alone, so 2,585 (82.8%)
are gated in all. The 536 ungated flip-flops include the 50 spares.

At the slow corner the mean arrivals of the gates' branches in the clock
report lie between 1.818 and 1.939 ns on ``core_clk`` and at 0.791 and
0.796 ns on ``apb_clk``. Each gate stands 6 to 608 um from the centre of
its flip-flops, and each capture gate 6 um. On ``apb_clk`` the skew report
pairs ``u_regs.u_status_copy_gate`` with
``u_regs.u_status_request_sync.stage2`` and shows 0.819 ns at the slow
corner and 0.522 ns at the fast corner. These checks lie inside the macro
and are part of its sign-off timing.

Each bank's read captures sit at their own ``A_DOUT`` pins and are clocked
a planned 0.25 to 0.35 ns after their SRAM at the slow corner, with the
branch buffer, SRAM driver and delay cells of section 4.3 of Caminha-DBF
integration. The tree builder aims each bank midway into 0.285 to
0.315 ns, so that the last capture stays within 0.35 ns. After the tree and
its repair, a bank whose first capture lies near the floor is narrowed by
resizing one cell of its capture tree and then centred in its window by the
sizes of its delay cell, SRAM driver and capture tree root
(``flow/capture_centre.tcl``). Every bank of ``dbfc`` sets its offset with
one cell ahead of its SRAM driver, and no bank has a delay cell behind its
capture gate. The following table gives these cells as they stand in the
routed DEF.

====  ======================  ======================  ======================
Bank  Ahead of SRAM driver    SRAM driver             Capture tree root
====  ======================  ======================  ======================
0     ``sg13g2_buf_2``        ``sg13g2_buf_16``       ``sg13g2_inv_4``
1     ``sg13g2_buf_2``        ``sg13g2_buf_16``       ``sg13g2_inv_4``
2     ``sg13g2_buf_2``        ``sg13g2_buf_16``       ``sg13g2_inv_4``
3     ``sg13g2_buf_4``        ``sg13g2_buf_4``        ``sg13g2_inv_4``
4     ``sg13g2_buf_2``        ``sg13g2_buf_16``       ``sg13g2_inv_4``
5     ``sg13g2_buf_2``        ``sg13g2_buf_16``       ``sg13g2_inv_4``
6     ``sg13g2_buf_2``        ``sg13g2_buf_16``       ``sg13g2_inv_4``
7     ``sg13g2_buf_2``        ``sg13g2_buf_4``        ``sg13g2_inv_2``
====  ======================  ======================  ======================

The tree builder left banks 3 and 7 at 0.276 and 0.282 ns midway on its
estimate, each with an ``sg13g2_buf_1`` ahead of its driver, and the
centring after the tree set both. Bank 7's captures spread by 0.068 ns, so
one cell of its capture tree (``clkbuf_3_1__f__00534_``, now an
``sg13g2_inv_8``) was resized first, which narrowed them to 0.017 ns. The
centring then sized the three cells of each bank as the table gives, from an
``sg13g2_buf_1``, ``sg13g2_buf_16`` and ``sg13g2_inv_4``, and put bank 3's
captures 0.296 to 0.312 ns and bank 7's 0.292 to 0.309 ns after their SRAM
on the flow's estimate. The routed repair made no capture session.

The following table gives the late arrivals at each SRAM's clock pin and
at the first and last capture flip-flop of its bank, with the offset of the
first capture after the SRAM, in the clock report of the routed layout on
the sign-off's parasitics.

====  ======  =====  =====  =====  ======
Bank  Corner  SRAM   First  Last   Offset
              (ns)   (ns)   (ns)   (ns)
====  ======  =====  =====  =====  ======
0     slow    1.760  2.054  2.092  +0.294
0     fast    0.810  0.927  0.944  +0.117
1     slow    1.725  2.031  2.060  +0.306
1     fast    0.796  0.917  0.927  +0.121
2     slow    1.735  2.061  2.080  +0.326
2     fast    0.789  0.917  0.924  +0.128
3     slow    1.714  2.046  2.062  +0.332
3     fast    0.776  0.907  0.912  +0.131
4     slow    1.762  2.058  2.105  +0.296
4     fast    0.810  0.928  0.947  +0.118
5     slow    1.727  2.027  2.061  +0.300
5     fast    0.797  0.916  0.929  +0.119
6     slow    1.734  2.060  2.081  +0.326
6     fast    0.788  0.916  0.923  +0.128
7     slow    1.697  2.010  2.034  +0.314
7     fast    0.771  0.895  0.904  +0.125
====  ======  =====  =====  =====  ======

Every bank's first capture is clocked 0.294 to 0.332 ns after its SRAM at
the slow corner and 0.117 to 0.131 ns after it at the fast corner, and the
captures of a bank spread by at most 0.046 ns. The last capture of every
bank trails its SRAM by at most 0.348 ns, so every capture lies inside the
planned window. The sign-off reads the captures later than the flow's
estimate did, and the last captures of banks 3 and 6 lie within 0.003 ns
of the window's end. The sign-off's worst setup path is a read capture
(``gen_bank[0].u_bank.u_sram.u_macro/A_DOUT[30]`` to
``gen_bank[0].u_bank.read_data[30]``, +0.262 ns at the slow corner), and
the worst read capture of each bank keeps +0.262 to +0.291 ns. Among the
other paths the write data from ``gen_lane[0].u_lane.flip_bit_b[1]`` to
bank 4's ``A_DIN[5]`` keeps +0.446 ns, and every path that ends at a lane
register keeps +0.731 ns or more.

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

The chains hold 3,071 flops, as in ``dbf``. The layout's register
duplication made 3 copies, one of ``u_seq.freeze`` and two of
``u_window.trail_set``, whose loads spread over 1,396 um and 2,062 um at
placement. With the multiplier's input stage in the centre gap, no lane
register reaches the 1 mm that a copy needs. The copies are stitched like
the other flip-flops. The 50 spare flip-flops are in no chain and have
their inputs tied low, as in ``dbf``.

The read captures of each bank form one unbroken run on one chain, as in
``dbf``. The following table gives the runs, with places counted from 1 at
``scan_in``.

====  =====  ==========
Bank  Chain  Places
====  =====  ==========
0     1      1 to 55
1     7      343 to 397
2     2      348 to 402
3     6      324 to 378
4     1      347 to 401
5     7      1 to 55
6     2      1 to 55
7     6      204 to 258
====  =====  ==========

With the shift clocks at 40 ns, a load of the longest chain takes 16.08 us.
In the sign-off run the shift mode kept +6.208 ns of setup slack at the
slow corner and +0.112 ns of hold slack at the fast corner. The shift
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
``dbf_slow.lib``               1.425 to 4.880              8.069               4.679
``dbf_typ.lib``                0.866 to 3.027              4.934               2.917
``dbf_fast.lib``               0.567 to 1.981              3.189               1.927
``dbf_shift_slow.lib``         1.425 to 4.880              8.069               4.679
``dbf_shift_fast.lib``         0.567 to 1.981              3.189               1.927
=============================  ==========================  ==================  ==================

The slow model's ``core_clk`` minimum period of 8.069 ns lies 0.261 ns
below the 8.33 ns of the speed grade. The model check of section 8 of
Caminha-DBF integration, in the release run's hand-off checks, passes all 5
models within its bounds (pessimistic by at most 0.100 ns, optimistic by
at most 0.010 ns against the flat timing).

The frame that ``dbfc``'s sign-off builds is ``dbf``'s, so its abstract is
checked against its own routed layout (``make handoff-lef-check
LEVEL=dbfc``). The check passed.
The abstract measures 3,894.720 x 971.460 um, equal to the die, with its
origin at 0 0, and its 248 signal pins have the names, directions, order
and port shapes of the routed DEF. Its 212 supply shapes are the TopMetal1
straps of section 3.1.

The stand-alone constraints of ``dbfc`` are kept apart from those of
``dbf``, because their reference points are those of the ``dbfc`` layout,
and are otherwise written as section 7.2 of Caminha-DBF integration gives.
Each budget counts from the clock pin whose arrival lies nearest, at every
corner, the mean arrival of the clock's registers from which the sign-off
counts (section 4.1), as ``make handoff-reference`` finds it. A design
register is named where one lies within 4 ps at every corner, and otherwise
the output of the clock-tree buffer that lies nearest. No register of the
release 5.2 layout lies within 4 ps of the ``core_clk`` mean at every
corner, so the constraints name a tree buffer's output for that clock. The
following table gives the point named for each clock and its distance from
the mean at each corner.

============  =========================================  ==================
Clock         Reference point                            Distance (ps),
                                                         slow, fast, typ
============  =========================================  ==================
``core_clk``  ``clkbuf_leaf_76__00526_/X``               4.3, 2.4, 1.9
``apb_clk``   ``u_regs.u_reload_sync.stage1/CLK``        0.5, 0.6, 0.6
============  =========================================  ==================

With these points the hand-off check of the constraints passes all 6 cases
(at most 0.0043 ns at an endpoint against the 0.005 ns allowed), and the
model check passes 5 of 5.

8 Chip assembly
===============

The macro's own sign-off state is given in the following table.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Setup slack, slow, typical, fast   +0.262, +2.421, +3.214 ns at 8.33 ns
Hold slack, slow, typical, fast    +0.333, +0.194, +0.107 ns
Power on the workload, typical     50.4 mW at 8.33 ns, of which the SRAMs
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
                                   power 50.4 mW (at most 54.5 mW)
Testbench                          16 of 16 bench items pass, gate-level
                                   runs 24 of 24
Coverage, mutants                  99.6% lines, 96.8% branches; 93.3% and
                                   75.0% caught
Faults of the own checks           15 of 15 fail their check
=================================  ==========================================

``make signoff LEVEL=dbfc`` at commit e680d96 ended in SIGNOFF PASS with 32
checks passing and two not applicable (``rebuilt`` and ``levels``), and
every own check passed (28 of 28), among them the frame check (0 changes of
pin order) and the floorplan check with the frozen outline. The disable
testbench's runs ``framed_sweep`` and ``framing_sweep``, which the sign-off
runs as an extra bench for coverage, passed at every one of their 64
points, each point refusing the pulse whole or running it whole.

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
by 1.10 ns, to an estimated +1.36 ns at the slow corner. Hold and the port
budgets are the same, and the maximum delay of 8.33 ns is tighter than the
crossings need. The slow model's ``core_clk`` minimum period of 8.069 ns
lies below both periods, and a chip at 9.43 ns may use the models and the
stand-alone constraints of section 7.2 as they are.

The workload's energy per cycle does not depend on the period, so at
9.43 ns the macro takes an estimated 50.4 x 8.33 / 9.43 = 44.5 mW, leakage
(0.013 mW) aside, against 43.0 mW for ``dbf``'s release 4.0 layout. These
estimates are made from the sign-off of the release 5.2 run at 8.33 ns in
the same way as for release 5.0, and the sign-off was not run at 9.43 ns.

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
  captures midway into 0.26 to 0.29 ns after its SRAM.
* The routed layout is repaired in rounds on the sign-off's own parasitics
  instead of the router's repair on its own extraction. Each session
  repairs one corner and mode or the capture windows, and the sign-off's
  slack run times it again. The aims are +0.20 ns of setup at the slow
  corner, +0.06 ns of hold at the fast corner and every capture inside its
  window. The routed layout met the setup and hold aims at once
  (+0.246 ns and +0.091 ns). Half of bank 3's captures trailed the other
  half by about 0.06 ns, and the last ones lay beyond 0.35 ns, so one
  capture session resized one cell of that bank's capture tree
  (``clkbuf_3_1__f__00530_``, to an ``sg13g2_inv_8``) and brought the bank
  inside its window.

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
growth on Metal4. The worst static drop rises to 0.115% beside the box, at
about (2,105, 696) um, well inside the limit of 2%.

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

9.3 Release 5.2
---------------

Release 5.2 mends the sequencer's disable (Caminha-DBF design review,
finding 53) and lays ``dbfc`` out again from that RTL in the same frozen
outline (Caminha-DBF plan, section 11.5). A disable whose command reaches
the core in the cycle in which the gate-0 beat of a framed stream, or the
framing beat of an unframed block, is taken now waits for the boundary of
the pulse that the beat starts. Release 5.1 stopped the block after that
one gate. Nothing else changes at the ports. The registers, the ports, the
pins and their order and the outline are those of release 5.1, and the
sign-off's frame check found 0 changes of pin order against ``dbf``'s
release 4.0 layout. ``REVISION`` still reads 0x02, so ``ID`` reads
0xDBF0_0201 as in releases 5.0 and 5.1, and software cannot tell release
5.2 from 5.1 by ``ID``. The chip must therefore take every view of the
macro from the release 5.2 hand-off.

The following table gives the layout settings that differ from release
5.1, with the reason for each. The others are those of section 9.2.

===============================  ===================  ===================  ==============================================
Setting                          Release 5.1          Release 5.2          Reason
===============================  ===================  ===================  ==============================================
Capture aim, midway              0.26 to 0.29 ns      0.285 to 0.315 ns    The old aim left a bank with 0.046 ns of
(``CAPTURE_OFFSET_AIM``)                                                   spread at 0.249 ns after repair.
Capture narrowing and            none                 after the tree's     A bank with 0.068 ns of spread could not be
centring                                              repair               set into its window by its delay cell alone,
(``flow/capture_centre.tcl``)                                              and its first capture fell to 0.244 ns.
APB input buffers                beside the register  at the pins          The APB pins lie about 500 um from the
(``PORT_BUFFERS_AT_PINS``)       block                                     register block, and a pin wire of up to
                                                                           0.1 pF made the timing model's hold at
                                                                           ``apb_paddr[5]`` 0.011 ns optimistic at the
                                                                           slow corner, over the model check's 0.010 ns.
Clock nets above the leaves      Metal2 to Metal5     Metal4 and Metal5    The routed register skew read 0.258 ns on the
(``CLOCK_ROUTING_LAYERS``)                                                 sign-off's parasitics against 0.168 ns on the
                                                                           tree's estimate.
Skew session of the routed       none                 limit 0.20 ns,       With the clock nets on Metal4 and Metal5 the
rounds                                                margin 0.01 ns       skew still read 0.221 ns. The session resizes
(``ROUTED_SKEW_LIMIT``,                                                    the tree's cells above the latest and
``ROUTED_SKEW_MARGIN``)                                                    earliest registers until the skew is 0.19 ns
                                                                           or less.
===============================  ===================  ===================  ==============================================

The routed layout met the setup, hold and capture aims of the rounds at
once, and one skew session resized ``clkbuf_leaf_1_core_clk`` from an
``sg13g2_buf_8`` to an ``sg13g2_buf_16`` (section 4.1). The session was
kept, and the final read met every aim::

   Session  Kind        Gain      Setup slow  Hold fast  Hold fast  Capture     Skew       Result
                          (ns)      func (ns)   func (ns)  shift (ns) margin (ns)  margin
   0        start                   +0.262     +0.107     +0.113     +0.002     -0.021   kept
   1        skew        +0.045      +0.262     +0.107     +0.112     +0.002     +0.025   kept

The following table sets the figures of the release 5.2 run beside those of
release 5.1. Latency, skew and capture offsets are given on the sign-off's
parasitics, and the cells by kind come from ``scripts/layout_figures.py`` on
the routed DEF.

=======================================  ===================  ===================
Figure                                   Release 5.1          Release 5.2
=======================================  ===================  ===================
Setup, slow corner (ns)                  +0.246, read         +0.262, read
                                         capture              capture
Hold, fast corner (ns)                   +0.091               +0.107
APB inputs, setup at the slow            +4.995               +6.288
corner (ns)
Register skew, ``core_clk``, slow (ns)   0.149                0.175
Mean register latency, slow (ns)         1.877                1.881
Captures after their SRAM, slow (ns)     0.278 to 0.321       0.294 to 0.348
Port registers' skew, slow (ns)          0.126                0.181
Product registers along x (um)           1,654 to 2,225       1,657 to 2,225
Synthesized cells                        28,293               28,256
Placed cells, no fill or taps            36,040               36,336
Logic and registers                      28,847               28,602
Repair buffers                           5,509                6,006
Hold buffers                             138                  170
Clock tree (by name)                     754                  749
Port buffers, antenna diodes             225, 39              225, 34
Spares                                   528 in 24 clusters   550 in 25 clusters
Register copies                          3                    3
Tree buffers and inverters (report)      770                  765
Cell area (um2)                          505,488              504,510
Utilization at the start, routed         67.9%, 71.2%         67.9%, 71.2%
Wire length (m)                          3.135                3.069
Metal2, Metal3, Metal4, Metal5 (m)       0.416, 1.005,        0.403, 1.013,
                                         0.619, 1.095         0.544, 1.110
Static IR drop, worst rail               0.115%               0.090%
Power (mW), per cycle (pJ)               50.62, 421.7         50.41, 419.9
=======================================  ===================  ===================

The worst read capture gains 0.016 ns, as much as the earliest first
capture moved with the later aim (0.278 to 0.294 ns), and the last captures
stay inside the window by 0.002 ns. The APB inputs gain 1.29 ns of setup
with their buffers at the pins. Hold at the fast corner rises to
+0.107 ns with 32 more hold buffers. The register skew is 0.026 ns higher
than in release 5.1 and 0.025 ns inside the limit. The wire is 2.1% shorter,
with 0.075 m less on Metal4.

The following table gives the power on the workload at the typical corner
by the sign-off's classes, against the sign-off run of release 5.1. Both
run at 8.33 ns, so the energy per cycle moves with the power.

===================  ===========  ===========  ========
Class                Release 5.1  Release 5.2  Change
                     (mW)         (mW)         (mW)
===================  ===========  ===========  ========
Clock network        5.310        5.220        -0.090
Sequential cells     10.355       10.565       +0.210
Combinational cells  12.896       12.566       -0.330
SRAMs                22.061       22.061       0.000
Total                50.623       50.413       -0.210
of which leakage     0.013        0.013        0.000
===================  ===========  ===========  ========

The total is 0.4% below that of release 5.1, or 419.9 pJ per cycle
against 421.7 pJ. The wire capacitance at the typical corner is 2.2% lower
(496.2 pF against 507.4 pF), and the switching power is 13.631 mW against
13.585 mW. The macro keeps 4.1 mW below the power goal of 54.5 mW.

The spare clusters were placed again with the layout. All 550 spare cells
in the 25 clusters are free, among them 50 flip-flops, of which 2 lie in
the one APB cluster. The grid gives 20 clusters as before, and the control
logic 5 more. The tie pairs of ``REVISION`` were placed again as well and
select 0x02.
