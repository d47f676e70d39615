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
corner) and ``apb_clk`` at 50 MHz (20 ns). The macro holds 36,452 placed
cells and the same eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs.
``dbfc`` is released as release 5.0. It can also run at 106 MHz (section
8.1).

The synthesized netlist of ``dbfc`` was proved equal to ``dbf``'s release
4.0 synthesis, rebuilt from commit 6c6f3f8, register by register. None of
the 11,699 points compared differs (``make equiv-compact``).

This datasheet follows the numbering of the datasheet of ``dbf``
(Caminha-DBF integration). Where a section of ``dbf`` holds for ``dbfc``
unchanged, it is cited and not repeated. Every figure is taken from the
layout built at commit d97db1a, from its clock and spare reports, its
hand-off views and their checks, and the release 5.0 sign-off of the same
layout (commit 2bafe1b, whose routed DEF equals that of d97db1a), unless
the text names another source. That sign-off ended in SIGNOFF PASS with 32
checks passing and two not applicable (section 8).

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
``VDD``  0.829 mV (0.069%)   0.223 mV          23.17 mV (1.931%)
``VSS``  0.909 mV (0.076%)   0.217 mV          23.09 mV (1.924%)
=======  ==================  ================  ==========================

The worst drop of both rails lies in the channel at about x = 3,019 um,
against 0.756 and 0.702 mV in ``dbf``.

4 Clocks and crossings
======================

4.1 Insertion delay
-------------------

Both clocks enter on the west edge, and each clock port drives one cell
alone (an ``sg13g2_inv_8`` on ``core_clk`` and an ``sg13g2_buf_16`` on
``apb_clk``), below which every sink of its tree hangs. The trees are built
of inverters and buffers, 808 in all against 670 in ``dbf``.

The following table gives the insertion delay from each clock port to the
sinks in the clock report of the routed layout, with the parasitics
extracted from that layout. The times are late arrivals of the rising edge
and include the late derate of 1.05, as in section 4.1 of Caminha-DBF
integration. The report gives the slow and fast corners only.

============  =============  =====  ======  =====  =====  =====  =====
Clock         Sinks          Count  Corner  Min    Mean   Max    Skew
                                            (ns)   (ns)   (ns)   (ns)
============  =============  =====  ======  =====  =====  =====  =====
``core_clk``  registers      2,432  slow    1.607  1.706  1.890  0.283
``core_clk``  registers      2,432  fast    0.710  0.760  0.848  0.137
``core_clk``  read captures  440    slow    1.899  1.924  1.987  0.088
``core_clk``  read captures  440    fast    0.832  0.862  0.911  0.080
``core_clk``  SRAMs          8      slow    1.564  1.618  1.643  0.079
``core_clk``  SRAMs          8      fast    0.693  0.733  0.764  0.071
``apb_clk``   registers      263    slow    0.779  0.817  0.849  0.070
``apb_clk``   registers      263    fast    0.334  0.351  0.370  0.036
============  =============  =====  ======  =====  =====  =====  =====

The register counts include the 52 spare flip-flops of section 9, 50 on
``core_clk`` and 2 on ``apb_clk``, all free and all on the ungated part of
each tree. The worst clock-pin slew over both corners is 0.104 ns.

The register skew of ``core_clk`` is 0.283 ns at the slow corner. This is
above the 0.20 ns held for ``dbf``, whose release 4.0 layout has 0.150 ns,
and is listed as a miss of release 5.0. The lane spreads along the channel
beside the narrow centre gap, and its registers and the spares at the
channel's east end are clocked last (Area run 2). The ungated registers
reach 1.890 ns and those behind the lane gate 1.859 ns. Bounding the tree
or evening out the routed trees lowered the skew only at the cost of mean
latency and setup slack, as Area run 2 records. The skew lies inside the
macro and is part of its sign-off timing, which passes at every corner
(section 8).

The following table sets the result beside the clock network's plan
(Caminha-DBF plan, section 8.8), as late arrivals at the slow corner.

=================================  ===========================  ==============================
Item                               Plan                         ``dbfc``
=================================  ===========================  ==============================
Clock port                         one buffer alone             one cell on each port
Tree cells                         inverters and buffers,       808 (``dbf``: 670)
                                   fanout 8 at most
Capture branch of a bank           branch buffer, SRAM driver,  8 branches
                                   capture gate, delay cells
Capture offset, first capture      0.25 to 0.35 ns              0.280 to 0.335 ns
Register skew, captures apart      at most 0.20 ns              0.283 ns, a miss
Register insertion delay, mean     at most ``dbf``'s 1.772 ns   1.706 ns
Read captures, mean                offset after the SRAMs       1.924 ns
Clock-pin slew                     at most 0.15 ns (typical)    0.075 ns typical, 0.104 ns
                                                                over both corners
=================================  ===========================  ==============================

The port budgets count from the mean clock arrival at the registers, as in
``dbf``. The sign-off puts that mean at 1.795 ns (slow), 1.156 ns (typical)
and 0.794 ns (fast) for ``core_clk`` and at 0.818, 0.514 and 0.339 ns for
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
``core_clk``  slow    0.251       ``gen_bank[7].u_bank.read_data[0]``     0.249
``core_clk``  typ     0.176       ``gen_bank[7].u_bank.read_data[0]``     0.324
``core_clk``  fast    0.129       ``gen_bank[7].u_bank.read_data[0]``     0.371
``apb_clk``   slow    0.041       ``u_regs.slope[21]``                    0.559
``apb_clk``   typ     0.026       ``u_regs.slope[21]``                    0.574
``apb_clk``   fast    0.017       ``u_regs.slope[21]``                    0.583
============  ======  ==========  ======================================  ======

The latest read captures set the ``core_clk`` figure, as in ``dbf``, where
they lay within 0.219 ns of the mean at the slow corner.

4.2 Lane clock gate
-------------------

The lane's branch of ``core_clk`` starts at ``gen_lane[0].u_clock_gate``,
as in ``dbf`` (Caminha-DBF integration, section 4.2). Behind it are 1,243
registers and the clock pins of all eight SRAMs. Of the registers, 803
belong to the lane, the 789 of ``dbf`` and 14 copies that the layout's
register duplication made (section 6), and 440 are the read captures. The
gate lies 706 um from the centre of its sinks (499 um in ``dbf``), and its
farthest sink is 2,273 um away.

The gate's own clock pin sits at 0.379 ns (slow) and 0.181 ns (fast) on
the tree. The clock report pairs it with ``u_seq.state[1]`` and shows a
skew of 1.620 ns (slow) and 0.860 ns (fast), the 0.30 ns setup uncertainty
included. That check lies inside the macro and is part of its sign-off
timing.

4.3 Clock gates of release 3.0
------------------------------

The register groups of ``dbfc`` sit behind the 28 clock gates of ``dbf``,
with the same cell, enables, forcing by ``scan_en`` and flip-flop counts
(Caminha-DBF integration, section 4.3). Of the 3,135 flip-flops, 1,794
(57.2%) stand behind a gate of that table, 1,660 on ``core_clk`` and 134 on
``apb_clk``. Another 803 stand behind the lane gate alone, so 2,597 (82.8%)
are gated in all. The 538 ungated flip-flops include the 52 spares.

At the slow corner the mean arrivals of the gates' branches in the clock
report lie between 1.608 and 1.750 ns on ``core_clk`` and at 0.829 and
0.844 ns on ``apb_clk``. Each gate stands 22 to 346 um from the centre of
its flip-flops, and each capture gate 6 um. On ``apb_clk`` the skew report
pairs ``u_regs.u_config_hold_gate`` with ``u_regs.config_load`` at the slow
corner and shows 0.821 ns, and it pairs ``u_regs.u_status_copy_gate`` with
``u_regs.status_seen`` at the fast corner and shows 0.525 ns. These checks
lie inside the macro and are part of its sign-off timing.

Each bank's read captures sit at their own ``A_DOUT`` pins and are clocked
a planned 0.25 to 0.35 ns after their SRAM at the slow corner, with the
branch buffer, SRAM driver and delay cells of section 4.3 of Caminha-DBF
integration. Every bank of ``dbfc`` sets its offset with one cell ahead of
its SRAM driver, and no bank has a delay cell behind its capture gate. The
following table gives these cells.

====  ======================
Bank  Ahead of SRAM driver
====  ======================
0     ``sg13g2_buf_4``
1     ``sg13g2_buf_2``
2     ``sg13g2_buf_2``
3     ``sg13g2_buf_4``
4     ``sg13g2_buf_8``
5     ``sg13g2_buf_4``
6     ``sg13g2_buf_2``
7     ``sg13g2_buf_2``
====  ======================

The following table gives the late arrivals at each SRAM's clock pin and
at the first and last capture flip-flop of its bank, with the offset of the
first capture after the SRAM, in the clock report of the routed layout.

====  ======  =====  =====  =====  ======
Bank  Corner  SRAM   First  Last   Offset
              (ns)   (ns)   (ns)   (ns)
====  ======  =====  =====  =====  ======
0     slow    1.609  1.899  1.948  +0.289
0     fast    0.711  0.832  0.856  +0.121
1     slow    1.643  1.931  1.987  +0.288
1     fast    0.764  0.884  0.911  +0.120
2     slow    1.614  1.911  1.968  +0.296
2     fast    0.714  0.837  0.864  +0.123
3     slow    1.635  1.937  1.942  +0.302
3     fast    0.756  0.881  0.886  +0.126
4     slow    1.564  1.899  1.920  +0.335
4     fast    0.693  0.833  0.843  +0.140
5     slow    1.638  1.918  1.923  +0.280
5     fast    0.763  0.880  0.885  +0.117
6     slow    1.608  1.909  1.964  +0.301
6     fast    0.712  0.837  0.864  +0.125
7     slow    1.634  1.927  1.983  +0.293
7     fast    0.754  0.876  0.904  +0.122
====  ======  =====  =====  =====  ======

Every bank's first capture is clocked 0.280 to 0.335 ns after its SRAM at
the slow corner and 0.117 to 0.140 ns after it at the fast corner, and the
captures of a bank spread by at most 0.058 ns. The last captures of banks
2, 4 and 6 trail their SRAM by 0.354 to 0.356 ns at the slow corner, which
the clock report counts as over 0.35 ns. The offset is planned for the
first capture, and the sign-off's read paths pass. The sign-off's worst
setup path lies in the update loop
(``gen_lane[0].u_lane.sum_twiddle_re[1]`` to
``gen_lane[0].u_lane.u_cmul.product_rr[38]``, +0.040 ns at the slow
corner), not at a read capture.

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
1      ``core_clk``  403    401
2      ``core_clk``  403    402
3      ``core_clk``  403    401
4      ``core_clk``  404    402
5      ``core_clk``  403    401
6      ``core_clk``  403    402
7      ``core_clk``  403    401
=====  ============  =====  ===========

The chains hold 3,083 flops, against 3,071 in ``dbf``. The layout's
register duplication made 15 copies, one of ``u_seq.freeze`` and one each
of 14 lane registers (``sum_re``, ``sum_im``, ``sum_twiddle_re`` and
``sum_twiddle_im`` bits) whose loads spread over 1 to 1.4 mm of the
channel. The copies are stitched like the other flip-flops. The 52 spare
flip-flops are in no chain and have their inputs tied low, as in ``dbf``.

The read captures of each bank form one unbroken run on one chain, as in
``dbf``. The following table gives the runs, with places counted from 1 at
``scan_in``.

====  =====  ==========
Bank  Chain  Places
====  =====  ==========
0     1      1 to 55
1     7      244 to 298
2     2      349 to 403
3     7      1 to 55
4     1      349 to 403
5     7      77 to 131
6     2      58 to 112
7     7      349 to 403
====  =====  ==========

With the shift clocks at 40 ns, a load of the longest chain takes 16.16 us.
In the sign-off run the shift mode kept +5.409 ns of setup slack at the
slow corner and +0.156 ns of hold slack at the fast corner. The shift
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
written on them. On the first hand-off of this layout, with the layout
tool's own extraction, the ``scan_*`` output setup slack of the views lay
0.305 ns above the sign-off's at the slow corner in both modes, beyond the
0.300 ns that the constraint check allows. That path runs from a read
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
``dbfc`` views, and all 19 checks passed. The following table gives its
figures for the models.

=============================  ==========================  ==================  ==================
Model                          Clock-to-output (ns)        Min. period,        Min. period,
                                                           ``core_clk`` (ns)   ``apb_clk`` (ns)
=============================  ==========================  ==================  ==================
``dbf_slow.lib``               1.518 to 4.640              8.291               4.681
``dbf_typ.lib``                0.929 to 2.861              5.231               2.907
``dbf_fast.lib``               0.607 to 1.844              3.540               1.889
``dbf_shift_slow.lib``         1.517 to 4.640              8.291               4.681
``dbf_shift_fast.lib``         0.607 to 1.844              3.540               1.889
=============================  ==========================  ==================  ==================

The slow model's ``core_clk`` minimum period of 8.291 ns lies 0.039 ns
below the 8.33 ns of the speed grade. All 5 models pass the model check of
section 8 of Caminha-DBF integration, and no arc or minimum period lies
more than 0.018 ns from the flat timing (the ``apb_clk`` minimum period of
the slow models, on the pessimistic side).

``dbfc`` has no released base, so its abstract is checked against its own
routed layout (``make handoff-lef-check LEVEL=dbfc``). The check passed.
The abstract measures 3,894.720 x 971.460 um, equal to the die, with its
origin at 0 0, and its 248 signal pins have the names, directions, order
and port shapes of the routed DEF. Its 212 supply shapes are the TopMetal1
straps of section 3.1.

The stand-alone constraints of ``dbfc`` are kept apart from those of
``dbf``, because their reference registers are those of the ``dbfc``
layout, and are otherwise written as section 7.2 of Caminha-DBF
integration gives. The following table gives the reference registers, with
the distance of each from the mean at each corner.

============  ================================================  ==================
Clock         Reference register                                Distance (ps),
                                                                slow, fast, typ
============  ================================================  ==================
``core_clk``  ``u_seq.restart_offset[23]``                      0.2, 0.7, 0.8
``apb_clk``   ``u_regs.status_copy[11]``                        1.3, 1.6, 2.0
============  ================================================  ==================

The hand-off checks of the constraints passed all 6 cases. The largest
endpoint difference from the sign-off was 0.0020 ns, against the 0.005 ns
allowed. Because the views carry the sign-off's parasitics, the port groups
and clock domains also agree within 0.0020 ns, against 0.300 ns allowed.

8 Chip assembly
===============

The macro's own sign-off state is given in the following table.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Setup slack, slow, typical, fast   +0.040, +2.348, +3.142 ns at 8.33 ns
Hold slack, slow, typical, fast    +0.459, +0.267, +0.156 ns
Power on the workload, typical     50.8 mW at 8.33 ns, of which the SRAMs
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
                                   power 50.8 mW (at most 54.5 mW)
Testbench                          16 of 16 bench items pass, gate-level
                                   runs 24 of 24
Coverage, mutants                  99.6% lines, 96.8% branches; 93.3% and
                                   75.0% caught
Faults of the own checks           15 of 15 fail their check
=================================  ==========================================

``make signoff LEVEL=dbfc`` and the release run of commit 2bafe1b both
ended in SIGNOFF PASS (Release 5.0 record).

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
by 1.10 ns, to an estimated +1.14 ns at the slow corner. Hold and the port
budgets are the same, and the maximum delay of 8.33 ns is tighter than the
crossings need. The slow model's ``core_clk`` minimum period of 8.291 ns
lies below both periods, and a chip at 9.43 ns may use the models and the
stand-alone constraints as they are.

The workload's energy per cycle does not depend on the period, so at
9.43 ns the macro takes an estimated 50.8 x 8.33 / 9.43 = 44.9 mW, leakage
(0.013 mW) aside, against 43.0 mW for ``dbf``. The sign-off was not run at
9.43 ns.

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
