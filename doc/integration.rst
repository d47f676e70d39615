===========================================
Caminha-DBF Doppler beamformer: integration
===========================================

1 Design
========

``dbf`` is the Doppler beamformer of the radar altimeter, delivered as a flat
hard macro on IHP SG13G2. It takes one beat per range gate and pulse on the
sample link, forms 64 Doppler beams per gate and sends them in pairs on the
beam link, with configuration and status on an APB slave. The macro holds
34,896 placed cells and eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs.
``core_clk`` runs at 120 MHz (8.33 ns at the slow corner), the speed grade
of release 4.0, against 106 MHz (9.43 ns) in release 3.0, and ``apb_clk``
at 50 MHz (20 ns). The two clocks are asynchronous. A chip that runs
``core_clk`` at 106 MHz can use the macro as it is (section 8.1).
Function, ports and registers are specified in the Caminha-DBF plan and the
Caminha-DBF interface. The two-lane derivative ``dbf2`` has its own
datasheet, Caminha-DBF integration of dbf2.

The macro is released as release 5.2. It mends how the sequencer defers a
disable that reaches the core in the cycle of a gate-0 or framing beat
(section 9.4) and was laid out again from that RTL. Its outline, pins, pin
order and supply grid are those of release 4.0, but the cell placement,
clock trees and wiring are new. Every figure in this datasheet is taken
from the release 5.2 layout, built from a clean clone of commit
e680d96 by ``make signoff``, and from the sign-off runs of that
layout, unless the text names another source. The full sign-off run of
that layout passed 32 checks, and two did not apply.

2 Outline and pins
==================

2.1 Outline
-----------

The macro is a rectangle of 4,314.72 x 1,096.20 um (4.730 mm2) with its origin
at the lower left corner, ``FOREIGN dbf 0 0`` and ``CLASS BLOCK``. The core
of 4,294.56 x 1,073.52 um starts at (10.08, 11.34) um. The SRAMs stand in two
rows of four along the north and south core edges, and the centre channel
between them runs east to west at y = 347.80 to 748.40 um.

The pin and supply positions below hold for placement in R0, with the sample
link on the north edge and the beam link on the south edge. In any other
orientation the chip's supply straps of section 3 move with the macro.

2.2 Pins and obstructions
-------------------------

.. include:: integration_pins.rst

The whole outline is blocked on Metal1 to Metal5, which the macro uses for
its signals, so the chip reaches each pin from outside the outline. TopMetal1
carries only the supply straps of section 3, and nothing is drawn on
TopMetal2. The chip can therefore route over the macro on TopMetal2 and
between the straps on TopMetal1. The pins carry the antenna areas of their
nets inside the macro, for the chip's own antenna check.

3 Supplies
==========

3.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps of the
grid. Inside the macro they feed the Metal1 rails (0.44 um) of the cells and
the Metal5 straps (4.0 um wide at 40.0 um pitch) over the SRAMs, which reach
the SRAMs' Metal4 supply pins. The straps start 13.60 um from the core's west
edge, at 37.80 um pitch per net, with ``VSS`` half a pitch (18.90 um) east of
``VDD``. The pitch is half the kit's usual one, because the rails between the
straps carried most of the drop in the dense lane clusters.

The following table gives the straps of each net, as shapes of the abstract
and of the routed layout.

=======  ======  =====  ==============================  ==========  ==========================
Net      Straps  Width  Centres in x (um)               Pitch (um)  Extent in y (um)
=======  ======  =====  ==============================  ==========  ==========================
``VDD``  114     2.20   23.68 to 4,295.08               37.80       11.12 to 1,085.08
``VDD``  2 x 2   2.20   806.30 and 3,508.10             --          11.12 to 355.95 and
                                                                    740.25 to 1,085.08
``VSS``  113     2.20   42.58 to 4,276.18               37.80       11.12 to 1,085.08 (1)
``VSS``  1 x 2   2.20   3,512.66                        --          10.71 to 355.54 and
                                                                    740.66 to 1,085.49
=======  ======  =====  ==============================  ==========  ==========================

(1) The 30 ``VSS`` straps at x = 798.58 um and from 1,630.18 to 2,688.58 um
run from 10.71 to 1,085.49 um.

The short straps stand in the gaps between SRAM columns and stop at the edge
of the centre channel. In all, ``VDD`` has 118 shapes and ``VSS`` 115.

3.2 Chip supply straps
----------------------

The block's static drop was computed with the supplies fed from horizontal
TopMetal2 straps of the chip, one quarter of the die height (274.05 um) apart
and alternating between the nets. The following table gives their centre
lines.

=======  =================  ==================  ==============
Net      Centre in y (um)   Fraction of height  Feed points
=======  =================  ==================  ==============
``VDD``  137.025            1/8                 116
``VSS``  411.075            3/8                 113
``VDD``  685.125            5/8                 114
``VSS``  959.175            7/8                 114
=======  =================  ==================  ==============

A feed point is each crossing of a chip strap with a TopMetal1 strap of the
same net, 230 for ``VDD`` and 227 for ``VSS``. The sign-off fed each of them
as an ideal source, so the figure assumes no strap width, via array or grid
resistance of the chip. The chip must connect its straps to the macro's by
TopVia2 at each of these crossings.

The following table gives the drop on the release 5.2 layout against the
specification's limit of 2% of the 1.20 V supply on each rail.

=======  ==================  ================  ==========================
Net      Worst drop          Average drop      Left for the chip's grid
=======  ==================  ================  ==========================
``VDD``  1.033 mV (0.086%)   0.185 mV          22.97 mV (1.914%)
``VSS``  0.675 mV (0.056%)   0.173 mV          23.33 mV (1.944%)
=======  ==================  ================  ==========================

The worst drop of ``VDD`` lies at about (2,226, 431) um and that of ``VSS``
at about (2,073, 684) um, both in the centre gap between the SRAM columns,
against 0.756 and 0.702 mV in release 4.0.

4 Clocks and crossings
======================

4.1 Insertion delay
-------------------

Both clocks enter on the west edge, and each clock port drives one cell
alone (an ``sg13g2_inv_8`` on ``core_clk`` and an ``sg13g2_buf_16`` on
``apb_clk``), below which every sink of its tree hangs. ``apb_clk`` serves
only the register file at the west end, and ``core_clk`` the rest of the
strip. The trees are built of inverters and buffers, 724 in all against 670
in release 4.0.

The following table gives the insertion delay from each clock port to the
sinks in the clock report of the routed layout. Since release 5.2 the
report reads the sign-off's own parasitics of each corner, which carry
about twice the resistance of the flow's own extraction on clock nets and
so read the tree later. Release 4.0 gave its figures on the flow's
extraction. The times are late arrivals of the rising edge, and include the
functional constraints' late derate of 1.05, so the delay without derate
is the figure divided by 1.05. The read captures are listed apart from the
other registers, because they are clocked a planned offset after their
SRAM (section 4.3). The report gives the slow and fast corners only.

============  =============  =====  ======  =====  =====  =====  =====
Clock         Sinks          Count  Corner  Min    Mean   Max    Skew
                                            (ns)   (ns)   (ns)   (ns)
============  =============  =====  ======  =====  =====  =====  =====
``core_clk``  registers      2,409  slow    1.630  1.699  1.755  0.126
``core_clk``  registers      2,409  fast    0.717  0.753  0.783  0.066
``core_clk``  read captures  440    slow    1.890  1.949  2.025  0.135
``core_clk``  read captures  440    fast    0.867  0.890  0.913  0.046
``core_clk``  SRAMs          8      slow    1.556  1.621  1.683  0.127
``core_clk``  SRAMs          8      fast    0.723  0.743  0.766  0.043
``apb_clk``   registers      265    slow    0.680  0.709  0.736  0.057
``apb_clk``   registers      265    fast    0.284  0.298  0.310  0.026
============  =============  =====  ======  =====  =====  =====  =====

The register counts include the 42 spare flip-flops of section 9, 38 on
``core_clk`` and 4 on ``apb_clk``, all free and all on the ungated part of
each tree. The skew of each clock includes the registers behind the clock
gates of section 4.3. The worst clock-pin slew over both corners is
0.083 ns. On the same parasitics the ``core_clk`` registers of release 4.0
had a mean of 1.895 ns and a skew of 0.173 ns at the slow corner (1.772
and 0.150 ns on the flow's extraction), and its read captures trailed their
SRAM by 0.292 to 0.352 ns (release record 5.1, section 4). At the tree
stage, on the estimate from the placement, the registers of release 5.2
read a mean of 1.688 ns and a skew of 0.096 ns.

The clock network was planned in the Caminha-DBF plan, section 8.8. The
following table sets its result on this layout beside the plan, as late
arrivals at the slow corner on the sign-off's parasitics.

=================================  ===========================  ==============================
Item                               Plan                         Release 5.2
=================================  ===========================  ==============================
Clock port                         one buffer alone             one cell on each port
Tree cells                         inverters and buffers,       724 (release 4.0: 670)
                                   fanout 8 at most
Capture branch of a bank           branch buffer, SRAM driver,  8 branches
                                   capture gate, delay cells
Capture offset, every capture      0.25 to 0.35 ns              0.279 to 0.347 ns
                                                                (release 4.0: 0.292 to
                                                                0.352 ns)
Register skew, captures apart      at most 0.20 ns              0.126 ns (release 4.0:
                                                                0.173 ns)
Register insertion delay, mean     at most release 3.0's        1.699 ns (release 4.0:
                                   (2.009 ns with the captures  1.895 ns)
                                   on the flow's extraction)
Read captures, mean                offset after the SRAMs       1.949 ns
Clock-pin slew                     at most 0.15 ns (typical)    0.054 ns typical, 0.083 ns
                                                                over both corners
=================================  ===========================  ==============================

The port budgets of the constraints count from the mean clock arrival at the
registers, midway between early and late arrival. The sign-off's timer, with
its own extraction, puts that mean at 1.654 ns (slow), 1.067 ns (typical)
and 0.737 ns (fast) for ``core_clk`` and at 0.675, 0.425 and 0.284 ns for
``apb_clk``. The chip's tree must therefore deliver each clock to the
macro's port that much ahead of the chip registers that exchange data with
the macro. The Liberty models also carry minimum and maximum
clock-tree-path arcs of both clocks for the chip's clock tree synthesis.

The sign-off counts the read captures among the 569 port registers of
``core_clk``, and every port register must lie within 0.5 ns of the mean
(0.6 ns for the 119 of ``apb_clk``). The following table gives the port
register farthest from the mean at each corner.

============  ======  ==========  ======================================  ======
Clock         Corner  Skew (ns)   Register                                Margin
                                                                          (ns)
============  ======  ==========  ======================================  ======
``core_clk``  slow    0.243       ``gen_bank[2].u_bank.read_data[0]``     0.257
``core_clk``  typ     0.152       ``gen_bank[2].u_bank.read_data[0]``     0.348
``core_clk``  fast    0.106       ``gen_bank[4].u_bank.read_data[0]``     0.394
``apb_clk``   slow    0.028       ``u_regs.read_data[19]``                0.572
``apb_clk``   typ     0.019       ``u_regs.read_data[19]``                0.581
``apb_clk``   fast    0.013       ``u_regs.read_data[19]``                0.587
============  ======  ==========  ======================================  ======

The latest read captures set the ``core_clk`` figure, and the captures of a
bank lie within 0.028 ns of one another, so the planned offset keeps them
inside the window. ``u_regs.read_data[19]`` sets the ``apb_clk`` figure,
clocked ahead of the mean. In release 4.0 the port registers lay within
0.219 ns (``core_clk``) and 0.022 ns (``apb_clk``) of the mean at the slow
corner.

The following table gives the port budgets of the functional constraints,
which hold with a ``sg13g2_buf_4`` driving each input and 20 fF on each
output. Every minimum delay is 0 ns. The budgets are unchanged since
release 3.0.

===========================================  ============  ============================
Ports                                        Clock         Input and output delay, max
===========================================  ============  ============================
``sample_*``                                 ``core_clk``  3.5 ns
``beam_*``                                   ``core_clk``  3.8 ns
``apb_*``                                    ``apb_clk``   9.0 ns
``scan_en``, ``scan_mode``, chains 1 to 7    ``core_clk``  3.5 ns
``scan_in[0]``, ``scan_out[0]``              ``apb_clk``   3.5 ns
===========================================  ============  ============================

4.2 Lane clock gate
-------------------

The lane's branch of ``core_clk`` starts at ``gen_lane[0].u_clock_gate``, one
``sg13g2_slgcp_1`` cell. Behind it are 1,229 registers and the clock pins of
all eight SRAMs. Of the registers, 789 belong to the lane, and 440 are the
read captures of the eight banks, which share a branch with their SRAM and
have a second gate of their own (section 4.3). The gate is open while a
gate is issued or the lane holds work, and while the bank clear runs, and it
closes while the pipeline is frozen by back-pressure. ``scan_en`` drives its
test enable and forces it open. The gate lies 347 um from the centre of its
sinks, which spread along the whole strip, and its farthest sink is
2,527 um away.

The gate's own clock pin sits at 0.387 ns (slow) and 0.186 ns (fast) on the
tree, well ahead of the registers. A skew report that pairs the gate with a
register therefore shows a large skew. The clock report pairs it with
``u_seq.work_count[5]`` and shows 1.600 ns (slow) and 0.850 ns (fast), the
0.30 ns setup uncertainty included. That check lies inside the macro and is
part of its sign-off timing.

4.3 Clock gates of release 3.0
------------------------------

Release 3.0 puts register groups that hold their value in most cycles behind
clock gates of their own. Each is one ``sg13g2_slgcp_1`` cell in a
``dbf_clock_gate`` wrapper, placed beside its group. A gate is open in every
cycle in which the next state of its group can differ from its value, so the
registers hold the values of release 2.2 in every cycle. ``scan_en`` forces
every gate open, so shift clocks every flip-flop, and no gate's enable comes
from a port. The following table gives the 28 gates with the flip-flops
behind each in the routed netlist. An index in a name stands for each of its
values.

=============================================  ============  ==========  =========================================
Gate                                           Clock         Flip-flops  Enable
=============================================  ============  ==========  =========================================
``gen_bank[s].u_bank.u_capture_gate``          ``core_clk``  8 x 55      bank s was read at the last edge
``u_beam_out.gen_entry[i].u_gate``             ``core_clk``  4 x 76      a pair is pushed into entry i
``u_window.u_history_gate``                    ``core_clk``  144         a pair's arrival step
``u_window.gen_edge_set[e].u_first_gate``      ``core_clk``  2 x 96      pair 0 arrives into set e
``u_window.gen_edge_set[e].u_second_gate``     ``core_clk``  2 x 48      pair 1 arrives into set e
``u_window.u_last_gate``                       ``core_clk``  56          pair 31 arrives
``u_window.gen_one_lane.u_even_gate``          ``core_clk``  48          an even beam arrives
``u_window.gen_one_lane.u_odd_gate``           ``core_clk``  48          an odd beam arrives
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

Of the 3,114 flip-flops, 1,794 (57.6%) stand behind a gate of this table,
1,660 on ``core_clk`` and 134 on ``apb_clk``. The capture gates stand behind
the lane gate, and another 789 flip-flops stand behind the lane gate alone,
so 2,583 (82.9%) are gated in all. The 531 ungated flip-flops include the 42
spares.

The clock report lists the registers of each gate as a branch of its own,
and the read captures by their capture gate. At the slow corner the mean
arrivals of the branches lie between 1.669 and 1.751 ns on ``core_clk`` and
at 0.715 and 0.731 ns on ``apb_clk``. Each gate stands 2 to 93 um from the
centre of its flip-flops, and each capture gate 6 um. As with the lane
gate, each gate's own clock pin is clocked ahead of its registers. On
``apb_clk`` the skew report pairs ``u_regs.u_status_copy_gate`` with
``u_regs.u_status_request_sync.stage2`` and shows 0.779 ns (slow) and
0.506 ns (fast). These checks lie inside the macro and are part of its
sign-off timing.

The read data leaves ``A_DOUT`` after the SRAM's own clock edge, and at
8.33 ns the read path leaves only about 0.33 ns for the capture's setup,
the wire and the clock difference between the SRAM and its captures
(Caminha-DBF plan, section 8.1). The path closes because each bank's
captures are clocked a planned 0.25 to 0.35 ns after their SRAM at the slow
corner. Each bank's clock is built as follows:

* Each of the 55 read captures is placed at its own ``A_DOUT`` pin, in two
  rows just outside the SRAM's 40 um pin keep-out, and is driven by the pin
  alone.
* The bank's SRAM and capture gate hang on one branch buffer
  (``bankN_clock*``, ``sg13g2_buf_8``) below the lane gate, and ``A_CLK``
  has a driver of its own beside the pin (``bankN_sram_driver``,
  ``sg13g2_buf_16``).
* The capture gate is fixed at the middle of its captures, one row beyond
  them.
* Delay cells in the clock set the offset, ahead of the SRAM driver
  (``bankN_sram_delay*``) or behind the capture gate
  (``bankN_capture_delay*``). No hold buffer sets an offset.
* After repair, a bank whose captures spread too far is narrowed by
  resizing cells of its capture tree and centred in its window by the sizes
  of its delay cells and SRAM driver, at the tree stage and again in the
  capture session of the routed repair (Caminha-DBF plan, section 8.8).

The following table gives the delay cells of each bank as they stand in the
routed DEF.

====  ======================  ======================
Bank  Ahead of SRAM driver    Behind capture gate
====  ======================  ======================
0     ``sg13g2_buf_4``        ``sg13g2_buf_2``
1     ``sg13g2_buf_4``        ``sg13g2_buf_2``
2     ``sg13g2_buf_4``        ``sg13g2_buf_2``
3     ``sg13g2_buf_1``        ``sg13g2_buf_2``
4     ``sg13g2_buf_4``        ``sg13g2_buf_2``
5     ``sg13g2_buf_4``        ``sg13g2_buf_2``
6     ``sg13g2_buf_4``        ``sg13g2_buf_2``
7     ``sg13g2_buf_4``        ``sg13g2_buf_2``
====  ======================  ======================

The tree builder gave every bank an ``sg13g2_buf_4`` ahead of its SRAM
driver and an ``sg13g2_buf_2`` behind its capture gate. The routed repair's
capture session then resized one leaf inverter of the capture trees of
banks 2, 3, 5, 6 and 7 from ``sg13g2_inv_4`` to ``sg13g2_inv_8``, and a
second one of bank 5 to ``sg13g2_inv_16``, which narrowed these banks from
0.028 to 0.031 ns of spread to 0.009 to 0.013 ns. It also took bank 3's cell
ahead of the SRAM driver down to an ``sg13g2_buf_1``, which centred that
bank in its window.

The following table gives the late arrivals at each SRAM's clock pin and at
the first and last capture flip-flop of its bank, with the offset of the
first capture after the SRAM, in the clock report of the routed layout on
the sign-off's parasitics.

====  ======  =====  =====  =====  ======
Bank  Corner  SRAM   First  Last   Offset
              (ns)   (ns)   (ns)   (ns)
====  ======  =====  =====  =====  ======
0     slow    1.633  1.954  1.969  +0.321
0     fast    0.737  0.877  0.888  +0.140
1     slow    1.576  1.894  1.923  +0.318
1     fast    0.757  0.896  0.912  +0.139
2     slow    1.656  1.988  2.001  +0.333
2     fast    0.726  0.869  0.881  +0.143
3     slow    1.654  1.933  1.944  +0.279
3     fast    0.766  0.890  0.900  +0.124
4     slow    1.635  1.953  1.968  +0.318
4     fast    0.738  0.877  0.888  +0.139
5     slow    1.574  1.906  1.915  +0.332
5     fast    0.757  0.902  0.913  +0.145
6     slow    1.683  2.014  2.025  +0.331
6     fast    0.739  0.882  0.893  +0.144
7     slow    1.556  1.890  1.903  +0.334
7     fast    0.723  0.867  0.878  +0.143
====  ======  =====  =====  =====  ======

Every bank's first capture is clocked 0.279 to 0.334 ns after its SRAM at
the slow corner and 0.124 to 0.145 ns after it at the fast corner, and the
captures of a bank spread by at most 0.028 ns. The last capture of every
bank trails its SRAM by at most 0.347 ns, so every capture lies inside the
planned window, where on the same parasitics the last captures of release
4.0 reached 0.352 ns. The clock report fails a layout with a bank whose
first capture trails its SRAM by less than 0.25 ns at the slow corner, or
with a capture clocked ahead of its SRAM at the other corner, and it counts
the banks with a capture more than 0.35 ns after their SRAM, none here. The
sign-off's worst setup path is a read capture
(``gen_bank[3].u_bank.u_sram.u_macro/A_DOUT[29]`` to
``gen_bank[3].u_bank.read_data[29]``, +0.243 ns at the slow corner), and
the worst read capture of each other bank keeps +0.283 to +0.298 ns.

4.4 Crossings
-------------

The two clocks have no fixed ratio, and either may run slower than its
nominal period. Every crossing is closed inside the macro, so the chip must
treat ``core_clk`` and ``apb_clk`` as asynchronous at the macro's ports. The
following table gives the crossings and their constraints.

=========================  =====================  ================================  ==================================
Crossing                   Direction              Structure                         Constraint
=========================  =====================  ================================  ==================================
Configuration              ``apb_clk`` to         four-phase request and            data bounded to 8.33 ns without
                           ``core_clk``           acknowledge through ``dbf_sync``  clock latency, no hold check
                                                  two-flop synchronizers, data
                                                  from holding registers
                                                  ``u_regs.config_hold``
Status                     ``core_clk`` to        the same, data from               the same
                           ``apb_clk``            ``u_regs.status_hold``
Reload after a core reset  ``core_clk`` to        ``u_regs.u_reload_sync``          the same
                           ``apb_clk``
Reset release              port to each domain    ``dbf_reset_sync``, two stages    8.33 ns from the port without
                                                                                    clock latency, no hold check
=========================  =====================  ================================  ==================================

The holding registers have no reset and are loaded only while no request is
outstanding, so their data is stable whenever the receiver can capture it,
even if the sending domain is reset in mid-transfer. The sign-off's crossing
check lists the synchronizers, the holding registers as qualified data and
the two resets.

5 Resets
========

``core_rst_n`` and ``apb_rst_n`` are active low. Each is asserted
asynchronously and released through its own two-stage synchronizer, so the
chip can drive them from any source. Each reset must be held low for at least
4 periods of ``apb_clk`` and 4 periods of ``core_clk``, which is 80 ns with
the functional clocks. Both clocks must run while a reset is held, because
the handshakes between the domains return to idle only on clock edges.

The following table gives what each reset does when it is asserted alone.

================  =============================================================
Reset             Effect
================  =============================================================
``core_rst_n``    Clears the pipeline, framing, pulse count, status and error
                  counters, then clears the SRAMs in 1,024 cycles with
                  ``sample_ready`` low. The APB registers are kept, and the
                  core reloads its configuration from them. Pairs in flight are
                  lost. If ``ENABLE`` is set, the block frames on the next
                  ``sample_first``.
``apb_rst_n``     Returns the APB registers to their defaults. The core keeps
                  streaming on its own copy, and the defaults reach it at the
                  next restart. An APB access waits with ``apb_pready`` low
                  until the synchronizer releases.
================  =============================================================

6 Scan
======

Every flip-flop of the design is a scan flip-flop, stitched by location into
eight chains of one clock each. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The following table gives the chains of the release 5.2
layout as the stitch placed them, with the lengths of release 4.0 beside
them. The chains hold 3,072 flip-flops, one more than in release 4.0,
because the layout's register duplication made two copies each of
``u_seq.freeze`` and ``u_steer.stage[2]``, where release 4.0 had two copies
of ``u_seq.freeze`` and one of ``u_steer.phase[7]``.

=====  ============  =====  ===========
Chain  Clock         Flops  Release 4.0
=====  ============  =====  ===========
0      ``apb_clk``   261    261
1      ``core_clk``  402    401
2      ``core_clk``  401    402
3      ``core_clk``  402    401
4      ``core_clk``  401    402
5      ``core_clk``  402    401
6      ``core_clk``  401    402
7      ``core_clk``  402    401
=====  ============  =====  ===========

The read captures of each bank form one unbroken run on one chain, because
they are clocked after the other registers (section 4.3) and shift hold is
then at risk only where a chain enters a run. The following table gives the
runs, with places counted from 1 at ``scan_in``.

====  =====  ==========
Bank  Chain  Places
====  =====  ==========
0     1      1 to 55
1     7      128 to 182
2     2      347 to 401
3     7      73 to 127
4     1      348 to 402
5     7      183 to 237
6     2      215 to 269
7     7      238 to 292
====  =====  ==========

The 42 spare flip-flops are scan flip-flops as well, but they are in no
chain. Their data, scan data, scan enable and reset inputs are tied low
until a metal change connects them.

In shift, ``scan_mode`` and ``scan_en`` are high, both resets are held high,
and both clocks run in phase at 40 ns (25 MHz), as in the shift constraints
(``dbf_shift.sdc``), so a load of the longest chain takes 16.08 us. The
controls act as follows:

* ``scan_en`` selects the scan input of every flip-flop, forces every clock
  gate open (sections 4.2 and 4.3) and holds the SRAMs' ``A_MEN`` low, so
  shift leaves the SRAM contents unchanged.
* ``scan_mode`` bypasses both reset synchronizers, so the reset ports reach
  the flip-flops' asynchronous resets directly.

In functional operation the chip must hold ``scan_en`` and ``scan_mode`` low.
No synchronizer's first stage ends a chain. The shift simulation of the routed
netlist passed 836 bits through every chain with no mismatch and no unknown
value. In sign-off the shift mode kept +6.671 ns of setup slack at the slow
corner and +0.127 ns of hold slack at the fast corner.

The SRAMs are not in the chains, and their BIST ports are tied inactive inside
the macro, so the chip has no test access to the memories. Capture timing
(``scan_mode`` high, ``scan_en`` low) is not constrained, and no test
patterns were generated.

7 Hand-off views
================

7.1 Views
---------

``make handoff`` writes the views of the following table into
``build/handoff/`` from the final layout, without running the layout flow
again.

========================  ======================================================
File                      Content and origin
========================  ======================================================
``dbf.gds``               The final GDS, copied from the layout
``dbf.lef``               Abstract, written by ``write_abstract_lef`` with the
                          occupied layers blocked, after the TopMetal1 straps
                          and their vias are taken out of the database so that
                          TopMetal1 shows the supply pins only
``dbf.v``                 The routed netlist, fill cells included
``dbf_slow.lib``          Timing model at 1.08 V and 125 C
``dbf_typ.lib``           Timing model at 1.20 V and 25 C
``dbf_fast.lib``          Timing model at 1.32 V and -40 C (the SRAM's view at
                          -55 C)
``dbf_slow.spef``,        Parasitics, extracted with the platform's rules for
``dbf_typ.spef``,         each corner
``dbf_fast.spef``
``dbf_shift_slow.lib``,   Shift-mode timing models at the slow and fast
``dbf_shift_fast.lib``    corners, written from the shift constraints
``dbf_func.sdc``          Stand-alone functional constraints at 8.33 ns, copied
                          from the repository (section 7.2)
``dbf_shift.sdc``         Stand-alone scan shift constraints, copied in the same
                          way
========================  ======================================================

The functional timing models are written by ``write_timing_model``, one corner
to a run of the layout tool with only that corner's libraries loaded and its
own extraction, because a model written with several corners loaded can take
some of the slow corner's figures. They hold the functional mode and are
written from a copy of the functional constraints without
``set_driving_cell``, which would otherwise add the port driver's delay to
every arc from an input. Their clock-to-output delays are measured from the
clock port, with the insertion delay inside.

.. Shift-mode models: adjust this paragraph if their hand-off changes.

The shift-mode models ``dbf_shift_slow.lib`` and ``dbf_shift_fast.lib`` are
timing models at the slow and fast corners, written in the same way from the
shift constraints, on the parasitics that the functional run of the same
corner extracted. They have no arcs on the two resets, which shift holds
high, and none on ``apb_pready``.

The platform's extraction rules hold a single, nominal RC model, so the three
SPEF files carry the same parasitics, and the timing models differ by their
cell libraries alone. Each corner is extracted in a run of its own, and the
three files of release 5.2 are identical, with 35,067 nets each. The spread
of the RC corners is therefore in no view, and paths dominated by wire delay
are not timed at maximum or minimum RC. The block's sign-off only
approximated that spread, with the nominal capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one.

7.2 Checks
----------

The target ends with the views' check. It fails on a missing or empty view,
an abstract size that differs from the die by more than 0.001 um, a netlist
port that the abstract lacks, a model whose pins or names disagree with the
netlist, a signal pin or obstruction off Metal1 to Metal5, a supply pin off
TopMetal1, an arc on a port that the model's mode holds, a scan port without
its arcs in a shift model, or a fast model whose clock-to-output or minimum
period is not below the slow model's. The following table gives its result
on the release 5.2 views, where all 19 checks passed.

=============================  ==========================  ==================  ==================
Model                          Clock-to-output (ns)        Min. period,        Min. period,
                                                           ``core_clk`` (ns)   ``apb_clk`` (ns)
=============================  ==========================  ==================  ==================
``dbf_slow.lib``               1.113 to 4.113              8.096               3.537
``dbf_typ.lib``                0.701 to 2.622              5.110               2.320
``dbf_fast.lib``               0.472 to 1.748              3.465               1.627
``dbf_shift_slow.lib``         1.113 to 4.113              8.096               3.537
``dbf_shift_fast.lib``         0.472 to 1.748              3.465               1.627
=============================  ==========================  ==================  ==================

The slow model's ``core_clk`` minimum period of 8.096 ns lies below the
8.33 ns of the speed grade. The abstract measures 4,314.720 x 1,096.200 um,
equal to the die, and has a pin for each of the netlist's 248 port bits.
Its signal pins and its 233 supply shapes equal those of the release 4.0
abstract.

The stand-alone constraints ``dbf_func.sdc`` and ``dbf_shift.sdc`` are kept
in the repository for each layout and copied into the views. They clock
``core_clk`` at 8.33 ns and bound every crossing and reset port to 8.33 ns,
as the block's own constraints do. Each port budget counts from the
propagated clock at one register's clock pin (``-reference_pin``), the
register whose arrival lies nearest the mean arrival of the port budgets
(section 4.1) at all three corners, as ``make handoff-reference`` finds it
on the routed netlist and the sign-off's parasitics. The following table
gives the reference registers of the release 5.2 layout, with the distance
of each from the mean at each corner.

============  ================================================  ==================
Clock         Reference register                                Distance (ps),
                                                                slow, fast, typ
============  ================================================  ==================
``core_clk``  ``u_window.gen_edge_set[0].beam_1[9]``              2.4, 4.6, 4.3
``apb_clk``   ``u_regs.status_copy[12]``                        0.7, 0.3, 0.7
============  ================================================  ==================

The hand-off checks time the routed netlist with these constraints in both
modes at every corner. With the sign-off's parasitics every endpoint must
agree with the sign-off within 0.005 ns, and with the views' parasitics
each port group and clock domain must agree within 0.300 ns. All 6 cases
passed. The largest endpoint difference was 0.0046 ns (``beam_data[63]``
output setup at the fast corner), and the largest group difference
0.249 ns (``scan_*`` input setup at the slow corner, where the views'
parasitics give the larger slack).

8 Chip assembly
===============

The macro's own sign-off state is given in the following table.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Setup slack, slow, typical, fast   +0.243, +2.393, +3.089 ns at 8.33 ns
Hold slack, slow, typical, fast    +0.393, +0.228, +0.127 ns
Power on the workload, typical     48.3 mW at 8.33 ns, of which the SRAMs
                                   22.1 mW
DRC, the kit's deck                0 markers from 862 rules, density rules
                                   not run, SRAMs as black boxes
LVS                                pass, 171,157 instances, 35,514 nets and
                                   250 ports, SRAMs as black boxes
Antenna rules                      0 nets over a limit
Routing                            0 violations, no wire above Metal5
GDS                                no shape on TopMetal2
=================================  ==========================================

The timing models were compared with a flat timing of the routed netlist at
each corner and mode. The project's model check allows a model arc or minimum
period to be pessimistic by up to 0.100 ns and optimistic by up to 0.010 ns,
and all 5 models pass it. No arc lies more than 0.007 ns from the flat
timing, and the models' ``apb_clk`` minimum periods lie 0.012 to 0.018 ns
above it, on the pessimistic side. The models are written with the layout
tool's joint-input delay calculation off, as the sign-off times gates. With
it on, the slow models of release 2.1 lay 0.106 ns above the flat timing at
the hold arc of ``beam_ready`` (Caminha-DBF design review, finding 29).

The following remains for the chip:

* Metal fill and the density rules. The macro contains filler cells but no
  metal fill, and the density rules of the kit's deck were not run on it. The
  chip's fill must bring every layer inside the macro within the density
  rules.
* The chip's antenna check, with the antenna areas that the abstract gives on
  the pins.
* The chip's supply straps on TopMetal2 at the crossings of section 3.2, and
  the drop of the chip's own grid within the share left in that section.
* Timing of the ports with the chip's real drivers and loads. The models and
  budgets assume an ``sg13g2_buf_4`` driver and a 20 fF load.

The SRAM's ``A_DLY`` input is tied high and its byte mask, BIST inputs and
BIST clock are tied inside the macro, so no SRAM pin reaches the macro's
ports. The single-port macro has no ``B_DLY`` input.

The following were not run on the macro: the kit's density rules, DRC and LVS
inside the SRAMs, timing at extracted RC corners, capture-mode timing, test
pattern generation and fault grading, a memory test, dynamic voltage drop
and electromigration. The layout tool leaves exceptions given with
``-through`` or ``-to`` out of the models, so the models can be tighter than
the constraints on the crossings between the clocks.

8.1 Use at 106 MHz
------------------

The macro also serves a chip that runs ``core_clk`` at 106 MHz (9.43 ns),
as release 3.0 did. Every check of its sign-off is the same or
looser at the longer period, so no check needs to be run again. The
following table gives each check at 9.43 ns against the 8.33 ns of the
sign-off, and why it holds.

==============================  ==========================  ===========================================
Check                           At 9.43 ns                  Reason
==============================  ==========================  ===========================================
Setup and recovery on           slack 1.10 ns larger,       The capturing edge comes 1.10 ns later,
``core_clk``, clock gate        worst setup +1.34 ns        and the uncertainty and derates do not
enables                                                     depend on the period.
Hold and removal                the same                    Both compare a launch with the capture at
                                                            the same edge, whatever the period.
Minimum pulse width             0.55 ns larger              Each phase of the clock is half the period.
Port budgets                    the same                    The budgets are set in ns (3.5, 3.8 and
                                                            9.0 ns), not as shares of the period, and
                                                            the macro's side of each port path gains
                                                            the 1.10 ns.
Crossings and reset ports       tighter than needed         The maximum delay of 8.33 ns is shorter
                                                            than the 9.43 ns that one core period
                                                            allows.
``apb_clk`` and scan shift      the same                    Their periods (20 ns and 40 ns) are those
                                                            of both releases.
Reset pulse                     the same, 80 ns             Four ``apb_clk`` periods set it.
==============================  ==========================  ===========================================

The timing models carry no clock period of their own, and the slow
model's ``core_clk`` minimum period of 8.096 ns lies below both periods.
The models and the stand-alone constraints are written at 8.33 ns, and a
chip at 9.43 ns may use them as they are, which times the macro at
120 MHz. It may instead set the
``core_clk`` period of the stand-alone constraints to 9.43 ns and keep
their maximum delays of 8.33 ns, which the macro meets.

The workload's energy per cycle does not depend on the period, so its
power scales with the clock. At 9.43 ns the macro takes an estimated
48.3 x 8.33 / 9.43 = 42.7 mW, leakage (0.013 mW) aside, against 42.7 mW
for release 3.0 (section 9.3). The sign-off was not run at 9.43 ns on the
release 5.2 layout, and the figures of this section are derived from its
run at 8.33 ns.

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

.. include:: integration_spares.rst

A metal-only change that the chip makes to the macro must also move the
``REVISION`` bits to a new value, by reconnecting each changed bit to the
open cell of its pair, so that software can tell the revisions apart. The
macro's views must then be written again from the changed layout.

9.1 Release 2.2
---------------

Release 2.2 is the first metal-only change of the macro. It changes Metal1 to
Metal5 and Via1 to Via4 of the release 2.1 layout and nothing else, so the
abstract, the outline, the pins and the supply straps are those of release
2.1, and the abstract written from the changed layout equals the one written
from the base. The following table gives the changes against release 2.1,
which the Caminha-DBF interface specifies.

=========================  ==================================================
Change                     Effect at the ports
=========================  ==================================================
``ID``                     ``REVISION`` reads 0x02, so ``ID`` reads
                           0xDBF0_0201
``STATUS`` bit 6           ``BEAM_STALL``, W1C, set when the beam link holds
                           a pair (interface, section 4.2)
Disable against a double   A command that clears ``ENABLE`` and reaches the
error restart              core in the cycle in which a double error stages
                           its restart now leaves the block disabled
                           (interface, section 4.5)
Double error read after    No change of logic; the interface states the
the gate-127 beat          restart point (section 4.5)
=========================  ==================================================

The change uses 35 spare cells: 7 flip-flops, which take the names of the
registers they implement, 25 gates and 3 tie-high cells that hold the reset
pins of the flip-flops without a reset. The new flip-flops joined the scan
chains of their clocks. The change report (``runs/change-dbf.rst``) gives
each used spare with its cluster and what it implements, the new nets with
their length and slack, and the 94 nets whose wiring changed. The release
2.2 layout kept 471 free spare cells, among them 39 flip-flops, of which 1
lay in the APB clusters.

9.2 Release 3.0
---------------

Release 3.0 is a new base, laid out again from the RTL of release 2.2 with
the power measures of the Caminha-DBF plan, section 8.7. Nothing changes at
the ports. The function, the registers, the ports, the pins and their order
and the outline are those of release 2.2. The sign-off's frame check found
no change in the pins, the pin order or the outline, and the abstract equals
that of release 2.2 in outline and pins. ``REVISION``
still reads 0x02, so ``ID`` reads 0xDBF0_0201 as in release 2.2, and
software cannot tell the two releases apart by ``ID``. The chip must
therefore take every view of the macro from the release 3.0 hand-off. The
measures are these:

* The data inputs of each SRAM are held low in every cycle in which its bank
  is not written.
* Each bank's read capture is clocked only in the cycle after a read of that
  bank.
* Register groups outside the lane sit behind the clock gates of section
  4.3.

The new synthesis was compared with that of release 2.2 register by
register, with each clock gate read as the enable of its registers. Of the
11,615 points compared, only the 440 read capture registers and the 440 SRAM
data inputs differ, as the first two measures intend, and the 28 clock
gates are new.

The following table gives the power on the workload at the typical corner
by the sign-off's classes, against the sign-off run of release 2.2.

===================  ===========  ===========  ========
Class                Release 2.2  Release 3.0  Change
                     (mW)         (mW)         (mW)
===================  ===========  ===========  ========
Clock network        6.291        4.020        -2.271
Sequential cells     14.326       8.947        -5.379
Combinational cells  10.824       10.225       -0.599
SRAMs                22.181       19.487       -2.694
Total                53.622       42.679       -10.943
of which leakage     0.013        0.013        0.000
===================  ===========  ===========  ========

The total is 20.4% below that of release 2.2.

The spare clusters were placed again with the layout, and all 462 spare
cells in the 21 clusters are free, among them 42 flip-flops, of which 4
lie in the two APB clusters (section 9). The tie pairs of ``REVISION``
were placed again as well and select 0x02.

9.3 Release 4.0
---------------

Release 4.0 is a new base, laid out again from the RTL of release 3.0, which
is unchanged, so that ``core_clk`` closes at 8.33 ns (Caminha-DBF plan,
section 8.8). Nothing changes at the ports. The function, the registers,
the ports, the pins and their order and the outline are those of release
3.0. The synthesis at 8.33 ns was proved equal to the RTL of release 3.0
at every port, over 2,495 compare points (Release 4.0 synthesis against
release 3.0, section 3). ``REVISION`` still reads 0x02, so ``ID`` reads
0xDBF0_0201 as in releases 2.2 and 3.0, and software cannot tell the
releases apart by ``ID``. The chip must therefore take every view of the macro from the
release 4.0 hand-off. The layout changes are these:

* Each read capture sits at its own ``A_DOUT`` pin, driven by the pin
  alone, and each bank's clock branch sets a planned capture offset
  (section 4.3).
* The clock trees are built of inverters and buffers, and each clock port
  drives one buffer alone (section 4.1).
* Each bank's read captures form one run on one scan chain (section 6).

The following table gives the power on the workload at the typical corner
by the sign-off's classes, against the sign-off run of release 3.0. Each
release is given at its own period, in mW and in energy per cycle (the
power times the period).

===================  ===========  ===========  ===========  ===========  ========
Class                Release 3.0  Release 4.0  Release 3.0  Release 4.0  Change
                     (mW)         (mW)         (pJ)         (pJ)         (pJ)
===================  ===========  ===========  ===========  ===========  ========
Clock network        4.020        5.118        37.91        42.63        +4.73
Sequential cells     8.947        10.065       84.37        83.84        -0.53
Combinational cells  10.225       11.442       96.42        95.31        -1.11
SRAMs                19.487       22.061       183.76       183.77       +0.01
Total                42.679       48.687       402.46       405.56       +3.10
of which leakage     0.013        0.013        0.12         0.10         -0.02
===================  ===========  ===========  ===========  ===========  ========

Release 3.0 ran at 9.43 ns and release 4.0 at 8.33 ns. The energy per cycle
is 0.8% above that of release 3.0. The clock network, which holds more
tree cells and the capture branches, takes 4.73 pJ more, and the other
classes take 1.63 pJ less. The power goal of
release 4.0 is 54.5 mW at 8.33 ns (454.0 pJ per cycle), and the macro
keeps 5.8 mW below it.

The spare clusters were placed again with the layout, and the 462 spare
cells in the 21 clusters are all free, among them 42 flip-flops, of which 4
lie in the two APB clusters (section 9). The tie pairs of ``REVISION``
were placed again as well and select 0x02.

9.4 Release 5.2
---------------

Release 5.2 changes the sequencer and is a new base, laid out again from
that RTL (Caminha-DBF plan, section 11.5). In release 4.0 a command that
clears ``ENABLE`` and reaches the core in the cycle in which the gate-0
beat of a framed stream, or the framing beat of an unframed block, is
taken stopped the block after that one gate. Its 32 pairs were sent, and
gates 1 to 127 of the pulse were never taken (Caminha-DBF design review,
finding 53). In release 5.2 every decision of the sequencer on the pulse
counts a beat taken in the same cycle, so such a disable waits for the
boundary of the pulse that the beat starts, as the Caminha-DBF interface
specifies (section 4.5). The disable testbench sweeps the command's arrival
in quarter core periods from 7.875 periods before to 7.875 after each of
the two beats. In both runs, as the sign-off's coverage runs them, every
one of the 64 points refuses the pulse whole (30) or runs it to gate 127
(34).

Nothing else changes at the ports. The registers, the ports, the pins and
their order and the outline are those of release 4.0, and the sign-off's
frame check found no change in the pins, the pin order or the outline
against the release 4.0 layout. ``REVISION`` still reads 0x02, so ``ID``
reads 0xDBF0_0201 as in releases 2.2 to 4.0, and software cannot tell
release 5.2 from release 4.0 by ``ID``. The chip must therefore take every
view of the macro from the release 5.2 hand-off.

The new synthesis was compared with release 4.0's RTL, synthesized by the
same script, register by register with each clock gate read as an enable
(``make equiv-disable``). Of the 11,699 points compared, only the 64
register bits that ``formal/disable_points.txt`` names differ, all in the
sequencer apart from ``u_sample_in.sample_ready``, and the new synthesis
was proved equal to the release 5.2 RTL at every output.

The layout keeps the measures of releases 3.0 and 4.0 and adds these:

* The routed layout is repaired in rounds on the sign-off's own
  parasitics, each round timed again by the sign-off, until hold reaches
  +0.06 ns, setup +0.20 ns and every capture its window
  (Caminha-DBF plan, section 8.2). On the router's layout the fast hold at
  an SRAM data input stood at +0.042 ns and the captures just outside
  their window. A hold session took the fast hold to +0.127 ns, and a
  capture session brought every capture inside the window, which took the
  setup from +0.283 to +0.243 ns.
* After the tree is built and in the routed rounds, a bank whose captures
  spread too far is narrowed and centred by its capture tree and delay
  cells (section 4.3).

The following table gives the power on the workload at the typical corner
by the sign-off's classes, against the sign-off run of release 4.0. Both
releases run at 8.33 ns.

===================  ===========  ===========  ========
Class                Release 4.0  Release 5.2  Change
                     (mW)         (mW)         (mW)
===================  ===========  ===========  ========
Clock network        5.118        4.797        -0.321
Sequential cells     10.065       10.016       -0.049
Combinational cells  11.442       11.453       +0.011
SRAMs                22.061       22.061       0.000
Total                48.687       48.326       -0.361
of which leakage     0.013        0.013        0.000
===================  ===========  ===========  ========

The total is 0.7% below that of release 4.0, or 402.6 pJ per cycle against
405.6 pJ, and almost all of the fall lies in the clock network. The power
goal of 54.5 mW at 8.33 ns holds with 6.2 mW to spare.

The spare clusters were placed again with the layout, and the 462 spare
cells in the 21 clusters are all free, among them 42 flip-flops, of which 4
lie in the two APB clusters (section 9). The tie pairs of ``REVISION``
were placed again as well and select 0x02.
