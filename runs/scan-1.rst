==============================================
Scan run 1: chains stitched by location
==============================================

1 Chains
========

Every flip-flop is a scan flip-flop from the floorplan on. After global
placement and the register copies, a hook stitches all 3,065 of them into
eight chains, one clock to a chain. The ``apb_clk`` flops form chain 0. The
``core_clk`` flops, those behind the lane clock gate included, are sorted
along the strip and cut into seven slices of equal count. Each chain starts
at the western flop of its slice and goes on to the nearest free flop. The
hook printed the following lines, with the wire of each chain estimated from
the global placement.

::

   Scan: chain 0 on apb_clk, 258 flops, 3618 um
   Scan: chain 1 on core_clk, 401 flops, 8694 um
   Scan: chain 7 on core_clk, 401 flops, 14185 um
   Scan: 3065 flops in 8 chains, lengths 258, 401, 401, 401, 401, 401, 401, 401

The chains are given in the following table, as traced in the netlist of
the detailed placement.

=====  ==========  =====  ============  ===============================================
Chain  Clock       Flops  Wire (um)     Last flop
=====  ==========  =====  ============  ===============================================
0      apb_clk     258    3,618         ``u_regs.config_hold[34]``
1      core_clk    401    8,694         ``gen_bank[0].u_bank.read_data[0]``
2      core_clk    401    12,226        ``gen_lane[0].u_lane.write_slot[0]``
3      core_clk    401    12,908        ``u_steer.turn_sine[3]``
4      core_clk    401    13,427        ``gen_lane[0].u_lane.write_word[20]``
5      core_clk    401    14,422        ``gen_lane[0].u_lane.gate_diff_im[10]``
6      core_clk    401    13,672        ``gen_lane[0].u_lane.u_cmul.product_ii[1]``
7      core_clk    401    14,185        ``gen_lane[0].u_lane.gate_diff_re[21]``
=====  ==========  =====  ============  ===============================================

The seven core chains are exactly balanced (2,807 flops). The ports were
buffered at the start of global placement, before the chains existed, so
the hook puts a buffer of its own at each ``scan_in`` and ``scan_out`` pin.
The tie cells that held ``scan_out`` low were removed.

2 Synchronizers
===============

A chain that ends on a synchronizer's first stage, or passes it on to any
flop but its second stage, fails the crossing check. The hook therefore
treats the two stages of every ``dbf_sync`` and ``dbf_reset_sync`` as one
unit, found by the names ``stage1`` and ``stage2`` and confirmed by the
connection from the first stage's Q to the second stage's D. The first stage
then feeds its second stage alone, on both D and SCD, and can never be the
last flop of a chain. The following table gives where the seven pairs fell.

=====================================  =====  ==============
Synchronizer                           Chain  Stages at
=====================================  =====  ==============
``u_regs.u_status_request_sync``       0      161, 162
``u_apb_reset_sync``                   0      164, 165
``u_regs.u_reload_sync``               0      222, 223
``u_regs.u_config_ack_sync``           0      230, 231
``u_core_reset_sync``                  1      352, 353
``u_regs.u_status_ack_sync``           1      355, 356
``u_regs.u_config_request_sync``       1      357, 358
=====================================  =====  ==============

The simulation check repeats the rule on the netlist that it traces.

3 Scan enable
=============

The hook also requires every SCE to see ``scan_en`` through buffers and
inverters at even polarity. In the placed netlist, 3,066 SCE pins (the 3,065
flops and the lane clock gate) are reached through 540 buffers and inverters
that the placer's timing repair and the repair step built, with a fanout of
8 at most and up to 20 levels from the port. The SRAMs' ``A_MEN`` is held
low in shift by the RTL wrapper.

4 Shift simulation
==================

The netlist was written from the detailed placement and simulated with the
kit's cell and SRAM models, without their timing and from an unknown state.
Both clocks ran in phase at 40 ns, with ``scan_mode`` and ``scan_en`` high
and both resets high. Every chain took 417 alternating bits and then 417
random bits (834 in all, twice the longest chain and 32 more), and was then
flushed. A chain passes when the whole pattern comes out of its
``scan_out`` exactly as many cycles later as the netlist holds flops in it,
with no unknown value. The results are given in the following table, the
same for seeds 1 and 7.

=====  ======  ========  ==========  =======
Chain  Traced  Measured  Mismatches  Unknown
=====  ======  ========  ==========  =======
0      258     258       0           0
1..7   401     401       0           0
=====  ======  ========  ==========  =======

The target took 2 s, of which the simulation itself about 1 s.

::

   make place scan-sim

5 Checks on bad input
=====================

Each check was seen to fail on a copy of the placed netlist made bad on
purpose in the scratch build folder. The cut flop is the 200th of chain 3,
``u_window.last_beam_63[2]``. The following table gives each input and the
failure reported.

=========================================  =====================================================
Bad input                                  Failure reported
=========================================  =====================================================
SCD of the cut flop tied low               ``FAIL chain 3 has 0 scan inputs after 199 flops
                                           and reaches no scan_out[3]``, make exit 2
The same netlist, simulated with the       ``scan chain 3: measured -1, expected 401, 834
lengths of the good one                    bits, 418 mismatches``, simulator exit 1
SCE of the cut flop tied low, so the       ``chain 3: -1 cycles measured ... 834 unknown``,
chain is whole but does not shift          ``FAIL chain 3 fails; the simulator exited with
                                           1``, make exit 2
Second stage of ``u_regs.u_reload_sync``   ``FAIL chain 0: u_regs.u_reload_sync.stage1 is
renamed                                    not followed by its second stage``, exit 1
=========================================  =====================================================

6 Checks
========

The checks after global placement passed 7 of 7, and the floorplan check of
the placed DEF passed 7 of 7, with
``PASS scan flops (3065, chains 258, 401, 401, 401, 401, 401, 401, 401)``.
Placed setup slack at the slow corner is +0.759 ns (+0.758 ns before), with
no failing endpoint.

7 Open
======

* The functional constraints hold ``scan_en`` low, so the shift paths from
  Q to SCD get no hold repair in the flow. Hold in shift must be judged in
  the shift mode once the clock tree is built.
* Only the placed netlist was simulated, with ideal clocks. The routed one
  runs with ``SCAN_SIM_ODB`` set to the final database.
* Capture and the shift-mode timing were not checked by this run.
