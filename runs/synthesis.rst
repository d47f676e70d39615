=======================================
Caminha-DBF beamformer: first synthesis
=======================================

1 Design and setup
==================

The RTL of ``dbf`` at commit 085ac34 (steering shared over a 4-cycle beat
interval) was synthesized flat at both lane counts against the functional
constraints, at the slow corner (1.08 V, 125 C) of the standard cells and the
SRAM. Registers keep their names and polarity, constant and equal registers
are kept, and the lane clock gates stay as instantiated. Wires come from
the technology LEF, so no wire-load model is used. The runs use 4 threads and
repeat exactly.

The netlists were made and counted with these commands.

=================================  ==========================================
Command                            Result
=================================  ==========================================
``make synth``                     netlist at ``LANES`` = 2, the main one
``make synth-lanes1``              netlist at ``LANES`` = 1
``make cell-count``                both counts, tie and hold cells apart
``make equiv-synth``             the main netlist proved equal to the RTL
=================================  ==========================================

2 Cell counts and area
======================

The following table gives both netlists. Synthesized cells are all standard
cells but tie cells and hold buffers, and their area leaves out the eight
SRAMs (2.112 mm2).

=================================  ============  ============
Figure                             ``LANES`` 2   ``LANES`` 1
=================================  ============  ============
Synthesized cells                  41,087        27,577
Flip-flops among them              3,831         3,058
Lane clock gates among them        2             1
Tie cells                          10            10
Hold buffers                       0             0
SRAMs                              8             8
Cell area (um2)                    539,214       379,463
Run time, wall (s)                 8             7
=================================  ============  ============

Synthesis shares a few tie cells over all constant pins. The trial layout of
section 5 gives every tied pin its own tie cell, 5,274 at ``LANES`` = 2: the
SRAMs' constant pins and the reset pins of the 3,522 flip-flops that have no
reset, because every flip-flop of the kit has a reset pin. That is about
3,500 more than the 1,736 SRAM ties that the plan (Caminha-DBF plan, section
9) adds for layout. Hold buffers appear only in layout.

3 Lane count
============

The plan (section 9) takes the lane count whose synthesized count lies nearest
33,000 cells. That is ``LANES`` = 1, at 5,423 cells from it, against 8,087 for
``LANES`` = 2, so ``LANES`` = 1 was chosen and made the default of ``dbf``.
The statement of work accepts one lane, with a pulse of 8,192 cycles plus
the fill and a gate latency of at most 112 cycles, which holds pulsing to
13 kHz. The specification's limits keep the two-lane figures (4,176 cycles a
pulse and 80 cycles of gate latency), so those two goals stay open as
pending items that misstate the requirements for one lane.

The following table compares the units with the plan's estimate. The counts
come from a build that keeps the module borders, about 1% larger than the
flat netlist.

=================================  ============  ============  ============
Unit                               Plan          ``LANES`` 2   ``LANES`` 1
=================================  ============  ============  ============
Update lanes                       24,000        27,699        14,079
Steering                           5,000         5,291         5,264
Window and beam output             2,500         5,143         5,122
Banks                              700           902           905
Sample input, sequencer            1,000         1,062         1,031
APB and crossings                  1,800         1,377         1,352
Top level and clock gates          none          36            53
Total                              35,000        41,510        27,806
=================================  ============  ============  ============

The twiddle multiply of each lane (``dbf_cmul``), four 33 x 16 products of
about 17,000 um2 each, makes up two thirds of the lane's cells. The window
and beam output are twice the estimate.

4 Timing
========

Synthesis timed the netlist at 9.43 ns with ideal clocks, wires estimated by
fan-out, and none of the repair that layout does. Its estimate of the laid
out block, which adds that repair, meets the clock with 0.20 ns to spare at
``LANES`` = 2 and 0.17 ns at ``LANES`` = 1. Without repair the worst slack is
-1.51 ns at ``LANES`` = 2 (total -354 ns) and -1.79 ns at ``LANES`` = 1.

The following table gives the slack in ns of the worst path of each stage at
``LANES`` = 2, without repair and in the trial layout of section 5 after
global placement and repair.

===================================================  ===========  ===========
Path (start to end register)                         Synthesis    Placed
===================================================  ===========  ===========
``u_lane.fetch_first`` to ``u_lane.scale_term_*``    -1.51        +1.41
``u_steer.phase`` to ``u_steer.turn_sine``           -1.41        +1.88
``u_steer.new_step`` to ``u_steer.new_step``         -1.35        over +1.98
``u_steer.sample_i`` to ``u_steer.rotated``          -1.19        +1.19
``u_lane.sum_*`` to ``u_cmul.product_*``             -1.09        +0.78
``u_cmul.product_*`` to ``u_cmul.result_*``          -1.08        +1.57
``u_window.trail_set`` to ``u_beam_out.entry``       -0.96        +1.82
``u_lane.input_word`` to ``u_lane.sum_*``            -0.33        +1.65
SRAM ``A_CLK`` to ``u_bank.read_data``               +1.26        +0.98
===================================================  ===========  ===========

The deepest path is the leaving-sample correction of the lane (plan, section
3.4). For the first beam of a gate, ``gen_lane[1].u_lane.fetch_first`` takes
the leaving sample straight from the steering unit in place of the lane's
held copy, and that choice fans out to all 34 operand bits of the two sums of
17 x 8 correction products ahead of their rounding. The path is 37 cells deep
and arrives at 10.40 ns against 8.89 ns before repair. The twiddle products
(``sum_twiddle_re`` to ``product_ri``) keep the least slack once placed. No
path has to change in the RTL for the clock at this stage. If clock skew takes
the placed margin, the first candidates are the correction operand (make the
choice one stage earlier into a register of its own, so that the products
start from a flip-flop) and the twiddle product stage.

The read path depends on the SRAM alone. With no wires the slow-corner timer
shows it as follows.

::

   Fanout   Delay    Time   Description
   ---------------------------------------------------------------
             0.00    0.00 ^ gen_bank[0].u_bank.u_sram.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
        1    7.64    7.64 ^ gen_bank[0].u_bank.u_sram.u_macro/A_DOUT[0] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
             0.00    7.64 ^ gen_bank[0].u_bank.read_data[0]$_DFF_P_/D (sg13g2_dfrbpq_1)
            -0.30    9.13   clock uncertainty
            -0.20    8.93   library setup time
                     1.29   slack (MET)

That leaves 1.29 ns for the wire from ``A_DOUT`` to the capture register and
for clock skew, close to the read margin of the plan (section 8.1).

5 Equivalence
=============

The main netlist was proved equal to the RTL in 19 s (about 50 s of CPU on 4
threads), with both clocks listed and registers matched freely. The proof
holds for every value of the one unknown constant that the reference holds.
A copy of the netlist with one NAND2 changed into a NOR2 (instance
``_38393_``) was refused after 66 s, with that gate named as the suspect, so
the check does fail on a wrong netlist.

A trial of the layout flow through placement, run on this netlist in a
scratch folder, gave the timing of section 4. Its netlist after global
placement, with the scan flip-flops swapped in, 5,274 tie cells and the repair
buffers, was proved equal to the RTL in 19 s with ``scan_en`` held low and
``scan_out`` taken off both designs::

   make equiv-netlist NETLIST=path/to/placed.v

6 Open points
=============

Hold
was not looked at, as synthesis does not time it. The trial layout ran with
ideal clocks, so the placed slacks hold no clock skew. The shift-mode
constraints were checked only on the early sign-off run of a stand-in
netlist, not on this one.

7 Two-lane derivative
=====================

The derivative ``dbf2`` was synthesized at commit fca8b56, with the lane
count set by the define of its design description, by ``make synth
LEVEL=dbf2``. The one-lane netlist of the same commit (``make synth``) is
byte for byte the one of release 1.0 and was proved equal to it (``make
equiv-release``). The following table gives both, from ``make cell-count``
and the synthesis log. Synthesized cells leave out tie cells and SRAMs, and
the area leaves out the SRAMs.

=====================================  ==================  ==================
Figure                                 ``dbf`` (1 lane)    ``dbf2`` (2 lanes)
=====================================  ==================  ==================
Synthesized cells                      27,490              41,133
Flip-flops                             3,061               3,833
Lane clock gates                       1                   2
Tie cells                              10                  10
Cell area (um2)                        378,236             538,900
Worst slack without repair (ns)        -1.65               -1.91
Total negative slack (ns)              -299                -592
Estimate with layout repair (ns)       +0.02               +0.08
Run time, wall (s)                     6                   9
=====================================  ==================  ==================

Without repair the latest path of ``dbf2`` runs from the window's trailing
beam (``u_window.trail[0]``) through the edge-beam select into the skid
buffer entry (``u_beam_out.entry[1][22]``), and in ``dbf`` from the steering
unit's gate index (``u_steer.capture_gate``) into the phase accumulator
(``u_steer.phase[9]``). With the repair that layout does, the estimate puts
the latest path of ``dbf2`` in the twiddle product of the second lane
(``gen_lane[1].u_lane.sum_twiddle_re[1]`` to ``u_cmul.product_ri[48]``) and
that of ``dbf`` in the window's path into the skid buffer. Placement met both
with margin (runs/dbf2-layout-1.rst, runs/placement-4.rst).

The two-lane netlist was proved equal to its RTL in 19 s (``make equiv-synth
LEVEL=dbf2``), and both netlists hold the lane count that their level names
(``make lane-check``: one lane gate and 789 lane registers in ``dbf``, two
gates and 781 registers a lane in ``dbf2``).
