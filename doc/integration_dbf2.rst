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
49,385 placed cells and the same eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
SRAMs, of which lane 0 owns the even banks and lane 1 the odd banks.
``core_clk`` runs at 8.33 ns at the slow corner, the 120 MHz speed grade of
release 4.0, against 9.43 ns (106 MHz) in release 3.0. It can also run at
106 MHz (section 8.1).

This datasheet follows the numbering of the datasheet of ``dbf``
(Caminha-DBF integration). Where a section of ``dbf`` holds for ``dbf2``
unchanged, it is cited and not repeated. The layout is that of release
5.2, which mends how the sequencer defers a disable that reaches the core
in the cycle of a gate-0 or framing beat (section 9.4) and was laid out
again from that RTL. Its outline, pins, pin order and supply grid are those
of release 4.0, but the cell placement, clock trees and wiring are new.
Every figure is taken from the release 5.2 layout of ``dbf2``, built from a
clean clone of commit e680d96 by ``make signoff LEVEL=dbf2``, and
from the sign-off runs of that layout, unless the text names another
source. The full sign-off run of that layout ends open rather than passed,
as in release 4.0. It passed 28 checks, two did not apply, and four (bench,
coverage, mutants and gate simulation) stay open on one run of the locked
testbench, described in section 8, so release 3.0 stays the signed-off
release of ``dbf2``. All 5 timing models pass the model check, including
the shift-mode fast model that missed it in release 3.0 (section 8).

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

The following table gives the drop in the sign-off run of the release 5.2
layout against the specification's limit of 2% of the 1.20 V supply on
each rail.

=======  ==================  ================  ==========================
Net      Worst drop          Average drop      Left for the chip's grid
=======  ==================  ================  ==========================
``VDD``  0.619 mV (0.052%)   0.159 mV          23.38 mV (1.948%)
``VSS``  0.495 mV (0.041%)   0.159 mV          23.51 mV (1.959%)
=======  ==================  ================  ==========================

The worst drop of ``VDD`` lies at about (1,456, 431) um and that of ``VSS``
at about (3,728, 450) um, both in the centre channel between the SRAM
rows, against 0.562 and 0.532 mV in release 4.0.

4 Clocks and crossings
======================

4.1 Insertion delay
-------------------

Both clocks enter on the west edge, and each clock port drives one cell
alone, as in ``dbf``. ``core_clk`` has a branch behind each lane's clock
gate, the branches of the gates of section 4.3 and an ungated part for the
rest of the strip. The trees are built of inverters and buffers, 859 in all
against 826 in release 4.0.

The following table gives the insertion delay from each clock port to the
sinks in the clock report of the routed release 5.2 layout, which reads the
sign-off's own parasitics of each corner, as in section 4.1 of Caminha-DBF
integration. The times are late arrivals of the rising edge and include the
late derate of 1.05. The read captures are listed apart from the other
registers, and the report gives the slow and fast corners only.

============  ===============  =====  ======  =====  =====  =====  =====
Clock         Sinks            Count  Corner  Min    Mean   Max    Skew
                                              (ns)   (ns)   (ns)   (ns)
============  ===============  =====  ======  =====  =====  =====  =====
``core_clk``  registers, all   3,186  slow    1.717  1.815  1.901  0.184
``core_clk``  registers, all   3,186  fast    0.785  0.825  0.876  0.091
``core_clk``  lane 0 gate      781    slow    1.782  1.814  1.845  0.064
``core_clk``  lane 0 gate      781    fast    0.794  0.822  0.841  0.047
``core_clk``  lane 1 gate      781    slow    1.802  1.856  1.901  0.100
``core_clk``  lane 1 gate      781    fast    0.821  0.847  0.876  0.055
``core_clk``  ungated          500    slow    1.717  1.797  1.889  0.172
``core_clk``  ungated          500    fast    0.785  0.809  0.847  0.062
``core_clk``  read captures    440    slow    2.043  2.070  2.102  0.058
``core_clk``  read captures    440    fast    0.915  0.943  0.969  0.053
``core_clk``  SRAMs, all       8      slow    1.734  1.751  1.780  0.046
``core_clk``  SRAMs, all       8      fast    0.786  0.800  0.813  0.027
``core_clk``  SRAMs, lane 0    4      slow    1.738  1.747  1.769  0.032
``core_clk``  SRAMs, lane 0    4      fast    0.790  0.795  0.798  0.008
``core_clk``  SRAMs, lane 1    4      slow    1.734  1.755  1.780  0.046
``core_clk``  SRAMs, lane 1    4      fast    0.786  0.805  0.813  0.027
``apb_clk``   registers        265    slow    0.736  0.752  0.760  0.024
``apb_clk``   registers        265    fast    0.307  0.318  0.328  0.022
============  ===============  =====  ======  =====  =====  =====  =====

The remaining 1,124 registers of ``core_clk`` stand behind the gates of
section 4.3. The register counts include the 48 spare flip-flops of section
9, 44 on ``core_clk`` and 4 on ``apb_clk``, all free and all on the ungated
part of each tree. The worst clock-pin slew over both corners is 0.080 ns
in the same report. The SRAM clocks spread by 0.046 ns at the slow corner,
and each bank's captures follow their own SRAM (section 4.3).

The register skew of ``core_clk`` is 0.184 ns at the slow corner, within
the 0.20 ns of the plan. The earliest registers, at 1.717 ns, are on the
ungated part of the tree, and the latest, at 1.901 ns, behind the lane 1
gate. At the tree stage, on the estimate from the placement, the registers
read a mean of 1.809 ns and a skew of 0.098 ns. Release 4.0 gave 1.719 ns
and 0.136 ns on the flow's own extraction, which reads the tree earlier,
and its layout was not read on the sign-off's parasitics.

The following table sets the result of the clock network's plan
(Caminha-DBF plan, section 8.8) beside the plan, as late arrivals at the
slow corner on the sign-off's parasitics.

=================================  ===========================  ==============================
Item                               Plan                         Release 5.2
=================================  ===========================  ==============================
Clock port                         one buffer alone             one cell on each port
Tree cells                         inverters and buffers,       859 (release 4.0: 826)
                                   fanout 8 at most
Capture branch of a bank           branch buffer, SRAM driver,  8 branches
                                   capture gate, delay cells
Capture offset, every capture      0.25 to 0.35 ns              0.286 to 0.350 ns
Register skew, captures apart      at most 0.20 ns              0.184 ns
Register insertion delay, mean     at most release 3.0's        1.815 ns
                                   (2.284 ns with the captures
                                   on the flow's extraction)
Read captures, mean                offset after the SRAMs       2.070 ns
Clock-pin slew                     at most 0.15 ns (typical)    0.052 ns typical, 0.080 ns
                                                                over both corners
=================================  ===========================  ==============================

The port budgets count from the mean clock arrival at the registers, as in
``dbf``. The sign-off puts that mean at 1.758 ns (slow), 1.144 ns (typical)
and 0.799 ns (fast) for ``core_clk`` and at 0.716, 0.452 and 0.303 ns for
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
``core_clk``  slow    0.218       ``gen_bank[2].u_bank.read_data[0]``     0.282
``core_clk``  typ     0.146       ``gen_bank[2].u_bank.read_data[0]``     0.354
``core_clk``  fast    0.106       ``gen_bank[2].u_bank.read_data[0]``     0.394
``apb_clk``   slow    0.008       ``u_regs.read_error``                   0.592
``apb_clk``   typ     0.007       ``u_regs.config_hold[36]``              0.593
``apb_clk``   fast    0.009       ``u_regs.config_hold[36]``              0.591
============  ======  ==========  ======================================  ======

The latest read captures set the ``core_clk`` figure. In release 4.0 the
port registers lay within 0.250 ns (``core_clk``) and 0.042 ns
(``apb_clk``) of the mean at the slow corner.

4.2 Lane clock gates
--------------------

Each lane's branch of ``core_clk`` starts at its own clock gate, one
``sg13g2_slgcp_1`` cell. The following table gives the sinks behind each
gate, from the clock report of the routed release 5.2 layout, and the lane
that owns each bank.

==============================  ==========  ==========================
Gate                            Registers   SRAM clock pins
==============================  ==========  ==========================
``gen_lane[0].u_clock_gate``    1,001       banks 0, 2, 4 and 6
``gen_lane[1].u_clock_gate``    1,001       banks 1, 3, 5 and 7
==============================  ==========  ==========================

The registers of each gate are the lane's own 781 and the read captures of
its four banks, 55 each, which share a branch with their SRAM and have a
second gate of their own (section 4.3). Both gates open and close together,
under the conditions of section 4.2 of Caminha-DBF integration, and
``scan_en`` forces both open. The lane 0 gate lies 366 um and the lane 1
gate 148 um from the centre of its sinks.

The gates' own clock pins are clocked well ahead of the registers. The
clock report puts the lane 0 gate's pin at 0.587 ns at the slow corner,
against a mean of 1.814 ns at its registers.

A skew report that pairs a gate with the registers therefore shows a large
skew. In the clock report of the routed layout it pairs the lane 0 gate with
``u_seq.freeze_copy1`` at both corners, and shows 1.516 ns (slow) and
0.802 ns (fast), the 0.30 ns setup uncertainty included. That check lies
inside the macro and is part of its sign-off timing.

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
report lie between 1.728 and 1.851 ns on ``core_clk`` and at 0.741 and
0.754 ns on ``apb_clk``. Each gate stands 18 to 292 um from the centre of
its flip-flops, and each capture gate 6 um. On ``apb_clk`` the skew report
pairs ``u_regs.u_status_copy_gate`` with ``u_regs.status_seen`` and shows
0.857 ns (slow) and 0.536 ns (fast). These checks lie inside the macro and
are part of its sign-off timing.

Each bank's read captures sit at their own ``A_DOUT`` pins and are clocked a
planned 0.25 to 0.35 ns after their SRAM at the slow corner, with the
branch buffer, SRAM driver and delay cells of section 4.3 of Caminha-DBF
integration, and are narrowed and centred after repair in the same way.
The following table gives the delay cells of each bank as they stand in the
routed DEF.

====  ======================  ======================
Bank  Ahead of SRAM driver    Behind capture gate
====  ======================  ======================
0     ``sg13g2_buf_4``        ``sg13g2_buf_2``
1     ``sg13g2_buf_4``        ``sg13g2_buf_2``
2     ``sg13g2_buf_4``        ``sg13g2_buf_2``
3     ``sg13g2_buf_4``        none
4     ``sg13g2_buf_4``        ``sg13g2_buf_2``
5     ``sg13g2_buf_4``        ``sg13g2_buf_2``
6     ``sg13g2_buf_1``        ``sg13g2_buf_2``
7     ``sg13g2_buf_1``        ``sg13g2_buf_2``
====  ======================  ======================

The tree builder gave every bank an ``sg13g2_buf_4`` ahead of its SRAM
driver and every bank but bank 3 an ``sg13g2_buf_2`` behind its capture
gate. After the repair at the tree stage, bank 3 was narrowed from 0.036 to
0.014 ns of spread by one leaf inverter of its capture tree, taken to an
``sg13g2_inv_8``, and centred with an ``sg13g2_buf_4`` as its SRAM driver
and an ``sg13g2_inv_8`` at the root of its capture tree. Every other SRAM
driver is an ``sg13g2_buf_16``. The routed repair's capture session then
took one leaf inverter of bank 2 and one of bank 6 to ``sg13g2_inv_8`` and
a second one of bank 6 to ``sg13g2_inv_16``, which narrowed the two banks
from 0.031 and 0.030 ns of spread to 0.012 ns or less. It also took the
cells ahead of the SRAM drivers of banks 6 and 7 down to ``sg13g2_buf_1``,
which centred those banks in their window.

The following table gives the late arrivals at each SRAM's clock pin and at
the first and last capture flip-flop of its bank, with the offset of the
first capture after the SRAM, in the clock report of the routed layout on
the sign-off's parasitics.

====  ======  =====  =====  =====  ======
Bank  Corner  SRAM   First  Last   Offset
              (ns)   (ns)   (ns)   (ns)
====  ======  =====  =====  =====  ======
0     slow    1.738  2.052  2.067  +0.314
0     fast    0.795  0.933  0.944  +0.138
1     slow    1.752  2.070  2.097  +0.318
1     fast    0.812  0.950  0.966  +0.138
2     slow    1.740  2.067  2.079  +0.327
2     fast    0.798  0.940  0.950  +0.142
3     slow    1.734  2.043  2.055  +0.309
3     fast    0.786  0.924  0.933  +0.138
4     slow    1.741  2.064  2.080  +0.323
4     fast    0.798  0.938  0.953  +0.140
5     slow    1.752  2.075  2.102  +0.323
5     fast    0.813  0.953  0.969  +0.141
6     slow    1.769  2.055  2.065  +0.286
6     fast    0.790  0.915  0.928  +0.125
7     slow    1.780  2.070  2.079  +0.290
7     fast    0.808  0.935  0.942  +0.127
====  ======  =====  =====  =====  ======

Every bank's first capture is clocked 0.286 to 0.327 ns after its SRAM at
the slow corner and 0.125 to 0.142 ns after it at the fast corner, and the
captures of a bank spread by at most 0.027 ns. The last capture of every
bank trails its SRAM by at most 0.350 ns (bank 5), so every capture lies
inside the planned window. Release 4.0 gave 0.296 to 0.312 ns for the
first captures on the flow's own extraction. The sign-off's worst setup
path lies in the update loop (``gen_lane[1].u_lane.sum_re[2]`` to
``gen_lane[1].u_lane.u_cmul.product_rr[46]``, +0.203 ns at the slow
corner), not at a read capture. The worst read capture of each bank keeps
+0.248 to +0.294 ns, the least at banks 6 and 7.

4.4 Crossings
-------------

The crossings are those of ``dbf``, with the same structures and
constraints (Caminha-DBF integration, section 4.4). The chip must treat
``core_clk`` and ``apb_clk`` as asynchronous at the macro's ports, and
every maximum delay of the crossings and reset ports is 8.33 ns. In the
sign-off run the crossing check found 143 crossings, as in ``dbf`` (4 of
the core reset, 5 through the request synchronizers and 134 of qualified
data from the holding registers), and no crossing without an entry.

5 Resets
========

The resets behave as in ``dbf`` (Caminha-DBF integration, section 5). The
core reset clears all eight SRAMs in the same 1,024 cycles, because both
lanes' banks are cleared at once.

6 Scan
======

Every flip-flop of the design is a scan flip-flop, stitched by location into
eight chains of one clock each, as in ``dbf``. The following table gives
the chains of the release 5.2 layout as the stitch placed them, with the
lengths of release 4.0 beside them.

=====  ============  =====  ===========
Chain  Clock         Flops  Release 4.0
=====  ============  =====  ===========
0      ``apb_clk``   261    261
1      ``core_clk``  512    512
2      ``core_clk``  511    512
3      ``core_clk``  512    512
4      ``core_clk``  512    511
5      ``core_clk``  512    512
6      ``core_clk``  511    512
7      ``core_clk``  512    512
=====  ============  =====  ===========

The chains hold 3,843 flops in all, against 3,844 in release 4.0. The
layout's register duplication made three copies of ``u_seq.freeze`` and,
unlike release 4.0, none of ``u_steer.stage[2]``, and the copies are
stitched like the other flip-flops. The 48 spare flip-flops are in no
chain and have their inputs tied low, as in ``dbf``.

The read captures of each bank form one unbroken run on one chain, as in
``dbf``. The following table gives the runs, with places counted from 1 at
``scan_in``.

====  =====  ==========
Bank  Chain  Places
====  =====  ==========
0     1      1 to 55
1     7      152 to 206
2     2      457 to 511
3     7      1 to 55
4     1      235 to 289
5     7      97 to 151
6     2      1 to 55
7     7      458 to 512
====  =====  ==========

With the shift clocks at 40 ns, a load of the longest chain takes 20.48 us.
The shift simulation of the routed netlist passed 1,056 bits through every
chain with no mismatch and no unknown value. In the sign-off run the shift
mode kept +6.938 ns of setup slack at the slow corner and +0.117 ns of hold
slack at the fast corner, on a scan path within the window
(``u_window.last_beam_63[5]`` into ``u_window.history_odd_before[4]``). The
scan inputs keep at least +0.154 ns, and ``scan_in[2]``, which enters the
run of bank 6 at the start of its chain, +0.160 ns.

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
``dbf``. The three SPEF files of ``dbf2``, each extracted in a run of its
own, differ on 4 to 5 of their 49,500 nets, in the last digits of a few
values (at most 0.005% of a value).

7.2 Checks
----------

The views' check (``make handoff-check LEVEL=dbf2``) was run on the
``dbf2`` views of release 5.2, and all 19 checks passed. The following
table gives its figures for the models.

=============================  ==========================  ==================  ==================
Model                          Clock-to-output (ns)        Min. period,        Min. period,
                                                           ``core_clk`` (ns)   ``apb_clk`` (ns)
=============================  ==========================  ==================  ==================
``dbf_slow.lib``               1.232 to 4.333              8.091               3.454
``dbf_typ.lib``                0.779 to 2.777              5.185               2.254
``dbf_fast.lib``               0.519 to 1.850              3.507               1.564
``dbf_shift_slow.lib``         1.232 to 4.333              8.091               3.454
``dbf_shift_fast.lib``         0.519 to 1.850              3.507               1.564
=============================  ==========================  ==================  ==================

The abstract measures 4,592.640 x 1,096.200 um, equal to the die, and has a
pin for each of the netlist's 248 port bits. Its signal pins and supply
shapes equal those of the release 4.0 abstract.

The stand-alone constraints of ``dbf2`` are kept apart from those of
``dbf``, because their reference registers are those of the ``dbf2``
layout, and are otherwise written as section 7.2 of Caminha-DBF
integration gives. The following table gives the reference registers of
the release 5.2 layout, as ``make handoff-reference LEVEL=dbf2`` finds them,
with the distance of each from the mean at each corner.

============  ================================================  ==================
Clock         Reference register                                Distance (ps),
                                                                slow, fast, typ
============  ================================================  ==================
``core_clk``  ``gen_lane[1].u_lane.gate_diff_im[16]``           1.1, 0.4, 0.9
``apb_clk``   ``u_regs.slope[9]``                               0.9, 0.7, 0.7
============  ================================================  ==================

The hand-off checks of the constraints passed all 6 cases. The largest
endpoint difference from the sign-off was 0.0011 ns, and the largest group
difference with the views' parasitics 0.171 ns (``scan_*`` output setup at
the slow corner), against the 0.005 and 0.300 ns that the checks allow.

8 Chip assembly
===============

The macro's own sign-off state is given in the following table.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Setup slack, slow, typical, fast   +0.203, +2.329, +3.042 ns at 8.33 ns
Hold slack, slow, typical, fast    +0.368, +0.216, +0.117 ns
Power on the workload, typical     46.7 mW at 8.33 ns, of which the SRAMs
                                   17.1 mW
DRC, the kit's deck                0 markers from 862 rules, density rules
                                   not run, SRAMs as black boxes
LVS                                pass, 200,757 instances, 49,999 nets and
                                   250 ports, SRAMs as black boxes
Antenna rules                      0 nets over a limit
Routing                            0 violations, no wire above Metal5
GDS                                no shape on TopMetal2, in the GDS check
                                   of the layout run
Goals                              pulse 4,113 cycles (at most 4,176), gate
                                   latency 49 cycles (at most 80), die area
                                   5,034,452 um2 (at most 5,034,500 um2),
                                   power 46.7 mW (at most 56.7 mW)
Record of figures                  17 of 17 items passed against the
                                   figures recorded for this layout
Testbench                          every run passes except ``beam_stall``,
                                   open in four checks
=================================  ==========================================

The timing models of ``dbf2`` pass the model check of section 8 of
Caminha-DBF integration at every corner and mode, all 5 of them, and no
arc or minimum period lies more than 0.010 ns from the flat timing (the
``apb_*`` setup arcs are up to 0.0097 ns pessimistic, at ``apb_paddr[10]``).
The shift-mode fast model, which missed the check in release 3.0, gives
``apb_clk`` a minimum period of 1.564 ns, within 0.001 ns of the flat
timing. In release 3.0 a clock gate hung on the ``apb_clk`` port's own net,
and the model writer sizes a clock's minimum period for the slowest edge
that the clock pin accepts, so that edge delayed the clock of the gate's
enable register (``u_regs.config_load``) through the tree but not the
gate's own clock pin (Caminha-DBF design review, finding 36). Each clock
port now drives one cell alone, below which every sink hangs.

The ``beam_stall`` run of the locked testbench expects ``STATUS.BEAM_STALL``
to read 0 at least once among 12 reads right after an APB reset, before the
status refresh shows the core's flag again. At 8.33 ns the refresh, which
arrives within 7 ``apb_clk`` plus 9 ``core_clk`` cycles (Caminha-DBF
interface, section 4.2), reaches the register before the first read at the
default seed, while 1 read of 12 returned 0 at 9.43 ns. The run therefore
fails in the testbench, coverage, mutant and gate-level checks, which the
sign-off leaves open because the run is listed as pending. The status path
is that of release 3.0 in every cycle, since release 5.2 changes only the
sequencer's disable (section 9.4).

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

8.1 Use at 106 MHz
------------------

The macro of ``dbf2`` serves a chip that runs ``core_clk`` at 106 MHz
(9.43 ns) for the reasons that section 8.1 of Caminha-DBF integration gives
for ``dbf``. At 9.43 ns the setup and recovery slack on ``core_clk`` grows
by 1.10 ns, to an estimated +1.30 ns at the slow corner, hold and the port
budgets are the same, and the maximum delay of 8.33 ns is tighter than the
crossings need. The slow model's ``core_clk`` minimum period of 8.091 ns
lies below both periods, and a chip at 9.43 ns may use the models and the
stand-alone constraints as they are.

The workload's energy per cycle does not depend on the period, so at
9.43 ns the macro takes an estimated 46.7 x 8.33 / 9.43 = 41.3 mW, leakage
(0.015 mW) aside, against 47.2 mW for release 3.0 (section 9.3). The
sign-off was not run at 9.43 ns on the release 5.2 layout.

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

9.3 Release 4.0
---------------

Release 4.0 changes ``dbf2`` as it changes ``dbf`` (Caminha-DBF
integration, section 9.3). It is a new base, laid out again from the
unchanged RTL of release 3.0 so that ``core_clk`` closes at 8.33 ns, and
nothing changes at the ports. The function, the registers, the pins and
their order and the outline are those of release 3.0. The synthesis at
8.33 ns was proved equal to the RTL of release 3.0 at every port, over
2,492 compare points (Release 4.0 synthesis against release 3.0, section
3). ``REVISION`` still reads 0x02, so ``ID`` reads 0xDBF0_0202 as in
releases 2.2 and 3.0, and software cannot tell the releases apart by
``ID``. The chip must therefore take every view of the macro from the
release 4.0 hand-off. The read capture clocks are those of section 4.3, the
clock trees those of section 4.1 and the scan runs those of section 6.

The following table gives the power on the workload at the typical corner
by the sign-off's classes, against the sign-off run of release 3.0. Each
release is given at its own period, in mW and in energy per cycle (the
power times the period).

===================  ===========  ===========  ===========  ===========  ========
Class                Release 3.0  Release 4.0  Release 3.0  Release 4.0  Change
                     (mW)         (mW)         (pJ)         (pJ)         (pJ)
===================  ===========  ===========  ===========  ===========  ========
Clock network        4.722        5.010        44.53        41.74        -2.79
Sequential cells     11.874       12.272       111.97       102.22       -9.75
Combinational cells  11.740       11.480       110.71       95.63        -15.08
SRAMs                18.899       17.058       178.22       142.09       -36.13
Total                47.236       45.820       445.44       381.68       -63.76
of which leakage     0.015        0.015        0.14         0.12         -0.02
===================  ===========  ===========  ===========  ===========  ========

Release 3.0 ran at 9.43 ns and release 4.0 at 8.33 ns. The energy per cycle
is 14.3% below that of release 3.0, and more than half of the fall lies in
the SRAM class. The workload keeps its pulse interval of 55.56 us (18 kHz)
in time, so at 8.33 ns the SRAMs make the same accesses a second as in
release 3.0 (18.37 million reads and 18.92 million writes a bank) and the
lanes idle in more cycles. The power analysis weighs each SRAM's clock
energy by the share of cycles in which it is enabled, which fell from
0.351 to 0.311, so its SRAM figure falls without a change in the accesses,
as its figures at ``dbf2`` already lay below what the accesses cost
(section 9.2). At ``dbf`` the energy per cycle moved by 0.8%. The power
goal of release 4.0 is 56.7 mW at 8.33 ns (472.3 pJ per cycle), and the
macro keeps 10.9 mW below it.

The spare clusters were placed again with the layout, in 29 clusters
against 24 in release 3.0, and all 638 spare cells are free, among them 58
flip-flops, of which 4 lie in the two APB clusters (section 9). The tie
pairs of ``REVISION`` were placed again as well and select 0x02.

9.4 Release 5.2
---------------

Release 5.2 changes ``dbf2`` as it changes ``dbf`` (Caminha-DBF
integration, section 9.4). It mends the sequencer's disable in the cycle of
a gate-0 or framing beat (Caminha-DBF design review, finding 53) and is a
new base, laid out again from that RTL. The two runs of the disable
testbench pass at ``dbf2`` as well, as the sign-off's mutant check runs them
with no mutant on, and each of the 64 points of either run refuses the
pulse whole (30) or runs it to gate 127 (34). Nothing else changes at the ports. The
registers, the pins and their order and the outline are those of release
4.0, and the sign-off's frame check found no change in them. ``REVISION``
still reads 0x02, so ``ID`` reads 0xDBF0_0202 as in releases 2.2 to 4.0,
and software cannot tell release 5.2 from release 4.0 by ``ID``. The chip
must therefore take every view of the macro from the release 5.2 hand-off.

The new synthesis was compared with release 4.0's RTL, synthesized by the
same script (``make equiv-disable LEVEL=dbf2``). Of the 14,012 points
compared, only the 64 register bits that ``formal/disable_points.txt``
names differ, as at ``dbf``, and the new synthesis was proved equal to the
release 5.2 RTL at every output.

The routed layout was repaired in rounds on the sign-off's own parasitics,
as at ``dbf`` (Caminha-DBF plan, section 8.2). On the router's layout the
setup at the slow corner stood at +0.055 ns and the captures just outside
their window. A setup session took the setup to +0.203 ns. A capture
session then brought every capture inside the window but took the fast
hold from +0.073 to +0.058 ns, below the aim of 0.06 ns, so it was kept
only together with the hold session behind it, which took the fast hold to
+0.117 ns.

The following table gives the power on the workload at the typical corner
by the sign-off's classes, against the sign-off run of release 4.0. Both
releases run at 8.33 ns, and the workload keeps its pulse interval of
55.56 us (18 kHz) in time, as in release 4.0.

===================  ===========  ===========  ========
Class                Release 4.0  Release 5.2  Change
                     (mW)         (mW)         (mW)
===================  ===========  ===========  ========
Clock network        5.010        5.665        +0.655
Sequential cells     12.272       12.247       -0.025
Combinational cells  11.480       11.773       +0.293
SRAMs                17.058       17.058       0.000
Total                45.820       46.743       +0.923
of which leakage     0.015        0.015        0.000
===================  ===========  ===========  ========

The total is 2.0% above that of release 4.0, or 389.4 pJ per cycle against
381.7 pJ. Most of the rise lies in the clock network, whose tree has 33
more cells, and the rest in the combinational cells. The power goal of
56.7 mW at 8.33 ns holds with 10.0 mW to spare.

The spare clusters were placed again with the layout, in 24 clusters
against 29 in release 4.0, and all 528 spare cells are free, among them 48
flip-flops, of which 4 lie in the two APB clusters (section 9). The tie
pairs of ``REVISION`` were placed again as well and select 0x02.
