=====================================
Caminha-DBF Doppler beamformer: plan
=====================================

1 Design
========

The beamformer forms 64 Doppler beams for each of 128 range gates of a pulsed
radar altimeter. For every gate the range-compression block delivers one beat
per pulse, holding the newest sample of the gate and the sample that leaves
the 64-pulse window. The steering unit rotates both samples by the
Doppler-centroid phase of their own pulses and forms their damped difference.
The update lanes then run a damped recursive sliding DFT over the gate's 64
accumulators, which are held with SEC-DED protection in eight 1024x64
single-port SRAMs. The window unit applies a Hann kernel across adjacent
beams and sends two tagged beams per cycle to the stack builder. Configuration
and status are on an APB slave. Ports and registers are specified in the
interface datasheet (Caminha-DBF interface).

The block is hardened as one flat module on IHP SG13G2 at 120 MHz (8.33 ns)
at the slow corner (1.08 V, 125 C), and serves a chip that runs it at 106 MHz
(9.43 ns). The same RTL builds two levels. ``dbf`` has one update lane, the
count nearest the 33,000 cells of the size target (section 9), and is
released as release 1.0. Its pulse takes 8,192 core cycles plus at most 80
of fill, which limits pulsing to about 13 kHz at 106 MHz. The derivative
``dbf2`` has two lanes for pulsing at 18 kHz. Its pulse takes 4,096 cycles
plus at most 80 of fill, 39.4 us at 106 MHz against the 55.6 us pulse
interval (section 10).

2 Names and parameters
======================

The following names are fixed, because the limits, the constraints and the
floorplan scripts refer to them.

==========================  ==============================================
Item                        Name
==========================  ==============================================
Levels                      ``dbf`` (one lane), ``dbf2`` (two lanes)
Top module                  ``dbf`` at both levels
Core clock                  ``core_clk``, 8.33 ns
APB clock                   ``apb_clk``, 20 ns, asynchronous to ``core_clk``
Resets                      ``core_rst_n``, ``apb_rst_n``, active low
Modes                       ``func``; ``shift`` (both clocks 40 ns)
Port prefixes               ``sample_``, ``beam_``, ``apb_``, ``scan_``
Module prefix               ``dbf_``, one module per file under rtl/
Lane count                  ``LANES`` on ``dbf``, from ``DBF_LANES``
Scan chains                 ``SCAN_CHAINS`` = 8
==========================  ==============================================

3 Arithmetic
============

Every width and rounding below is bit-exact in the reference model and the
RTL. Two rounding operators are used. For an integer x and m > 0,
``rnd(x, m) = floor((x + 2^(m-1)) / 2^m)`` rounds half up, and
``sat(x, w)`` clips x to the signed range of w bits. All arithmetic is two's
complement, and ``floor`` of a negative value rounds toward minus infinity.

3.1 Phase
---------

Phases are 24-bit unsigned fractions of a turn. Pulse n counts from 0 at the
first beat framed after a restart. The block keeps ``A(n) = n * OFFSET`` and
``B(n) = n * SLOPE``, both modulo 2^24. Gate g of pulse n has the new-sample
phase ``P = A(n) + g * B(n)`` and the leaving-sample phase
``P - 64 * (OFFSET + g * SLOPE)``, both modulo 2^24. The leaving phase is
therefore the phase that the same gate had 64 pulses earlier.

3.2 Cosine and sine
-------------------

The phase is rounded to 10 bits, ``p = floor((P + 2^13) / 2^14) mod 1024``.
The quadrant is ``q = p div 256`` and the index ``i = p mod 256``. The
quarter-wave table has 256 entries, ``T[i] = round(32768 * sin(2 pi i /
1024))`` for i = 0 to 255, with T[0] = 0 and T[255] = 32767. The value
``T[256]`` is not stored and stands for the constant 32767.

The following table gives the Q1.15 cosine and sine for each quadrant.

=========  ===============  ===============
Quadrant   Cosine           Sine
=========  ===============  ===============
0          ``T[256-i]``     ``T[i]``
1          ``-T[i]``        ``T[256-i]``
2          ``-T[256-i]``    ``-T[i]``
3          ``T[i]``         ``-T[256-i]``
=========  ===============  ===============

3.3 Steering
------------

A sample x = I + jQ (16-bit I and Q) is rotated by exp(-j phase) into a
17-bit sample y:

* ``yI = rnd(I * cos + Q * sin, 15)``
* ``yQ = rnd(Q * cos - I * sin, 15)``

N is the rotated new sample and L the rotated leaving sample. For pulses
n < 64 after a restart, L is zero. The steering unit forms the difference d
per component with 8 fraction bits (Q.8, 26 bits signed):

* ``d = 256 * N - rnd(32704 * L, 7)``

32704 is c = r^64 = 1 - 2^-9 in Q1.15, with the damping r = 1 - 2^-15. The
steering unit passes d and L to the lanes.

3.4 Twiddles and leaving correction
-----------------------------------

The twiddle of beam k (k = 0 to 63) is ``W_k = trunc(32768 * r * cos(2 pi k /
64)) + j trunc(32768 * r * sin(2 pi k / 64))``, each component truncated toward
zero, computed in IEEE double precision. ``C_k`` is W_k^64, computed exactly
from the integer twiddle, scaled to Q1.15 and rounded half up per component,
that is ``C_k = rnd(Re/Im(W_k^64), 15 * 63)``. The correction
``D_k = C_k - 32704`` fits 8 bits signed per component: the largest magnitude
is 69 (beams 8, 24, 40 and 56). W_0 = 32767 and D_0 = 0.

Each lane forms the corrected difference d_k (27 bits signed, Q.8) per beam:

* ``dkI = dI - rnd(DkR * LI - DkI * LQ, 7)``
* ``dkQ = dQ - rnd(DkR * LQ + DkI * LI, 7)``

The correction is needed because truncation puts the magnitude of W_k below r, so W_k^64
differs from c by up to about 2e-3, and without it the leaving sample does
not cancel on 60 of the 64 beams.

3.5 Update
----------

The accumulator S of beam k (24-bit I and Q) becomes S' as follows:

* ``T = 256 * S + d_k`` (33 bits signed, Q.8)
* ``UI = WkR * TI - WkI * TQ`` and ``UQ = WkR * TQ + WkI * TI``
* ``S'I = sat(rnd(UI, 23), 24)`` and ``S'Q = sat(rnd(UQ, 23), 24)``

Carrying d and d_k with 8 fraction bits into the multiply, and rounding only
its result, keeps weak steady tones at their level. With d rounded to whole
LSBs, the difference of a steady tone of amplitude 200 rounds to zero once the
window is full, the sum decays as the n-th power of the magnitude of W_k, and the worst beam keeps only 0.17
of its gain after 30,000 pulses.
A twiddle magnitude below 1 bounds the rounding error. Saturation is never reached while the
leaving field carries the sample that was sent 64 pulses earlier. A
leaving field that disagrees with the stream can drive a sum to the limit.

3.6 Window
----------

With X_k the updated accumulator S' of beam k, beam k is sent as
``sat(floor((2 * X_k - X_(k-1) - X_(k+1) + 64) / 128), 16)`` per component,
with beam indices modulo 64. A bin-centred tone leaves with the gain of one
steered sample, and a full-scale input saturates the output.

3.7 Accuracy
------------

The reference model is tested against a floating-point recursion with the
ideal damping. A bin-centred tone on each beam, held for 30,000 pulses, must
come out within 1% of the ideal gain, and 64 pulses after the tone stops every
beam must be below 1% of that gain. This holds at the largest amplitude that
does not saturate. At amplitude 200 the same bounds apply with the half-LSB
rounding of the beam port added, because each update rounds the sum by up to
half an LSB and the damping keeps about 41 LSB rms of that error in the
accumulator, which is 0.6 LSB at the port against a 1% bound of 2 LSB.

4 Memories
==========

The 8,192 accumulators fill eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros,
one per word. Beam k of gate g lives in bank ``s = k mod 8`` at word
``8 * g + k div 8``. Bank s belongs to lane ``s mod LANES``.

The following table gives the layout of a word.

=======  ======================================
Bits     Content
=======  ======================================
23:0     I of S
47:24    Q of S
54:48    check bits of the (55,48) Hsiao SEC-DED code
63:55    written as zero, ignored on read
=======  ======================================

The SRAMs sit behind the wrapper ``dbf_sram``, which ties the byte mask high,
the BIST inputs inactive and ``A_DLY`` high. ``A_MEN`` is held low while
``scan_en`` is high, so shift does not disturb the contents.

4.1 Bank schedule
-----------------

With two lanes, lane 0 updates the even beams and lane 1 the odd beams of a
gate, one beam per cycle in ascending order. A lane therefore reads its four
banks in a fixed rotation, and every bank is read once in four cycles. The
write-back of a beam comes exactly 7 cycles after its read, to the bank after
the one being read in the rotation, so no bank sees a read and a write in the
same cycle. The rotation is kept by a free-running slot counter in each lane.
A gate starts only in rotation slot 0, so an idle gap between gates is a whole
number of rotations. A freeze stops the slot counter with the pipeline. With
one lane the rotation covers all eight banks, and 7 is not a multiple of 8
either.

4.2 Errors
----------

A single error is corrected, counted and written back corrected. A double
error is counted, the accumulator is taken as zero, and the result is written
back as a clean word. A double error also sets the sticky ``ECC_FATAL`` flag
and starts a restart at the next pulse boundary, because a lost sum corrupts
its beam for about 2^15 pulses and spreads through the window to the adjacent
beams. Both counters and the bank and word of the last error are readable.
The error-injection register flips chosen bits of one chosen write-back, so
both cases are reached through the ports.

4.3 Clear
---------

After a core reset, and at every restart, all banks are written with zero
words in 1,024 cycles. The zero word is a valid codeword. The lane clock
gates are open during the clear, and ``sample_ready`` is low.

5 Operation
===========

5.1 Framing
-----------

After a core reset or a restart, once the clear has finished and the block is
enabled, the block accepts and discards beats until one arrives with
``sample_first`` set. That beat is gate 0 of pulse 0. While the stream is
framed the gate count is kept inside the block, and gate 127 is followed by
gate 0 of the next pulse. A beat whose ``sample_first`` disagrees with the
count (set on a gate other than 0, or clear on gate 0) is processed as the
count says and sets the sticky ``FRAME_ERROR`` flag. Software recovers by a
restart.

5.2 Restart, enable and disable
-------------------------------

The sliding window is correct only if every pulse since the last restart was
processed under one phase law. ``OFFSET`` and ``SLOPE`` therefore take effect
only at a restart, and setting ``ENABLE`` always starts a restart. A restart
proceeds as follows:

1. ``sample_ready`` falls in the cycle after the command reaches the core.
2. Gates already accepted are completed, and their beams are sent. The
   clear waits until the last pair has been taken on the beam link.
3. The banks are cleared (4.3).
4. The core takes ``OFFSET``, ``SLOPE`` and ``ENABLE`` from the command, sets
   the pulse count to 0 and waits for framing.

Clearing ``ENABLE`` takes effect at the next pulse boundary: the beat of gate
127 is the last accepted, and beats are refused afterwards. A block that is
not framed stops at once.

5.3 Back-pressure
-----------------

``beam_ready`` is registered at the port. A three-entry skid buffer at the
beam output takes every pair produced before a freeze takes hold. The freeze
is one register, set from the skid buffer's occupancy, which stops the
steering unit, both lanes, the window and every SRAM request at once. The SRAM
holds ``A_DOUT`` until its next read, so a frozen read capture register takes
its data in the first cycle after the freeze. The freeze register fans out
over the whole strip and is duplicated after placement.

6 Pipeline and latency
======================

Each lane runs the update loop in the stages of the following table. Edge 0
is the clock edge at which the SRAM takes the read request.

=====  ========================  ==========================================
Edge   Register written          Work in the cycle before
=====  ========================  ==========================================
0      SRAM read                 request from the lane's issue stage
1      read capture, at bank     SRAM access (7.4 ns at the slow corner)
2      lane input                bank select and transport, up to 1.2 mm
3      sum S + d_k               syndrome, correction, add
4      partial products          twiddle multiply, carry-save reduction
5      result                    final add, rounding, saturation
6      write data                check-bit encode
7      SRAM write                transport to the bank
=====  ========================  ==========================================

The read-to-write-back latency is 7 cycles for every beam. No stage may leave
the loop. The results of both lanes reach the window two cycles after edge 5.
The window keeps beams 0 to 2 and 61 to 63 of each gate in two sets that
alternate by gate, so that pair 0 can be sent after pair 31 while the next
gate's first beams arrive. Pairs are sent in the order 1 to 31, then 0.

The sample link takes the next gate's beat only when the steering unit can
deliver its difference in time for the lane's next free rotation slot, so the
gate latency holds for every arrival pattern. The following table gives the
latency limits, counted without back-pressure.

=========================================  =============  =============
Figure                                     Two lanes      One lane
=========================================  =============  =============
Accumulator read to write-back (cycles)    7              7
Beat accepted to gate's last beam sent     at most 80     at most 112
First beat of a pulse to its last beam     at most 4,176  at most 8,272
=========================================  =============  =============

7 Clocks, resets, crossings and test
====================================

7.1 Clocks
----------

``core_clk`` enters on the west edge and runs on a buffered trunk along the
centre channel to a tap at the centre gap, from which balanced branches feed
lane 0, the centre logic and lane 1. Each lane's branch starts at its own
clock gate (``dbf_clock_gate``, a wrapper of ``sg13g2_slgcp_1``). It is open
while the clear runs and while the lane holds work, and is forced open by
``scan_en``. The lane's banks are clocked behind the same gate. ``apb_clk``
serves only the APB register file at the west end.

Since release 3.0, register groups that hold their value in most cycles
have clock gates of their own, of the same cell, placed beside them
(section 8.7). Every gate is forced open by ``scan_en``, so scan shift
clocks every flip-flop, and no gate's enable comes from a port.

7.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer (``dbf_reset_sync``), which ``scan_mode`` bypasses. The
following table gives what each reset does alone.

===============  ==========================================================
Reset            Effect
===============  ==========================================================
``core_rst_n``   Clears the pipeline, the framing, the pulse count, the
                 status and the error counters, then clears the banks. The
                 APB registers are kept, and the core reloads its copy of
                 the configuration through the normal handshake. If
                 ``ENABLE`` is set, the block then waits for framing.
``apb_rst_n``    Returns the APB registers to their defaults. The core keeps
                 running on its copy, and the defaults reach it at the next
                 restart.
===============  ==========================================================

Each reset must be held low for at least 4 periods of ``apb_clk`` and 4
periods of ``core_clk`` (80 ns with the functional clocks). That outlasts the
receiving side's two-stage synchronizer and its capture, so every handshake
between the domains returns to idle. No port accepts a transfer while the
logic behind it is in reset or its reset synchronizer has not released.

7.3 Crossings
-------------

Configuration crosses from ``apb_clk`` to ``core_clk``, and status back, by a
four-phase request/acknowledge handshake through ``dbf_sync`` two-flop
synchronizers. The data of each direction is sent from holding registers that
have no reset and are loaded only while no request is outstanding. The data is
therefore stable while the receiver may capture it, even if the sender's
domain is reset in mid-transfer, and the receiver takes either the old or the
new set.

7.4 Scan
--------

Full scan replaces every flip-flop. Chains are stitched by location after the
first global placement, one clock per chain. Chain 0 carries ``apb_clk``, and
chains 1 to 7 carry ``core_clk``. No chain ends on a synchronizer's first
stage. The scan ports exist in the RTL from the start, with the outputs tied
low until the chains are stitched.

The read captures of each bank form one unbroken run on one chain, in order
of their position along the bank's SRAM edge. Release 4.0 clocks the
captures 0.25 to 0.35 ns after their SRAM and about 0.2 ns after the mean of
the other ``core_clk`` registers (section 8.8), so shift hold is at risk
wherever a chain passes from another flip-flop into a bank's captures. With one run per bank, a hold
buffer is needed only at the run's first capture. A bank goes whole to the
chain that holds most of its captures when the strip is cut by count alone,
and that chain takes as many fewer of the other flip-flops, so the chain
lengths stay within one flip-flop of each other as before.

8 Floorplan
===========

The core is sized so that the synthesized cells and the eight SRAMs fill 54%
of it, at an aspect ratio of about 4:1. The SRAM is 784.48 x 336.46 um, so the
eight take 2.112 mm2. With 0.52 mm2 of cells this gives a core of about 4,410
x 1,105 um, which the first synthesis corrects. The outline of ``dbf2`` is
derived in section 10.3.

* The SRAMs stand in two rows along the north and south core edges, with their
  pin edges facing the centre channel. The macro's pins are on its bottom
  edge, so the north row is placed R0 and the south row mirrored (MX).
* Banks keep their places by index at either lane count: the even banks
  are the two west columns and the odd banks the two east columns. With two
  lanes these are lane 0's and lane 1's. With one lane, the lane sits in the
  centre gap and reads all eight banks, so the transport stage (edges 1 to
  2) and the write-back (edges 6 to 7) each span up to half the strip,
  about 2 mm, in a full cycle.
* A centre gap between the lane halves holds the sample input and steering
  unit (north), the sequencer and freeze, and the window and beam output
  (south), under the sample pins and over the beam pins.
* The west end holds the APB register file, the crossings and the clock and
  reset entries, beside the west-edge pins.
* Read capture registers are placed at their bank's ``A_DOUT`` pins.
* Power uses Metal5 horizontal straps, which cross the SRAMs' Metal4 supply
  pins, and TopMetal1 vertical straps as the block's supply pins. The SRAM's
  ``VDD!`` pins reach only 38.8 um in from its pin edge, so each row gets a
  Metal5 strap inside that band. Signals use Metal1 to Metal5. Nothing is
  drawn on TopMetal2.

8.1 Read margin
---------------

The read path sets the clock. The SRAM's clock to ``A_DOUT`` is 7.29 to
7.33 ns at the slow corner with a sharp clock and one flip-flop of load, and
7.65 to 7.70 ns with the 5% late derate. At 8.33 ns this leaves
8.33 - 0.30 - 7.70 = 0.33 ns for the capture register's setup, the wire on
``A_DOUT`` and the clock difference between the SRAM and its captures. The
capture is a scan flip-flop with 0.32 to 0.34 ns of setup, so the path
closes only because the captures are clocked a planned 0.25 to 0.35 ns
after their SRAM (section 8.8), which gives about +0.25 ns of slack at
0.30 ns. Each capture sits at its own ``A_DOUT`` pin and is driven by the
pin alone, so the wire adds about 0.005 ns.

8.2 Hold margin
---------------

The sign-off's worst hold slack must be at least 0.05 ns at every corner and
in both modes, on top of the 0.05 ns hold uncertainty of the constraints. The
flow's own timer reads the fast corner up to 0.08 ns more optimistic than the
sign-off, because its extraction keeps the nominal wire capacitance at every
corner while the sign-off takes 0.88 of it at the fast corner, so the flow's
hold repair aims at 0.13 ns (Timing correlation, section 2). At every level
the routed layout is then repaired in rounds on the sign-off's own
parasitics, which take hold to 0.06 ns, setup to 0.20 ns and every bank's
captures into their window wherever the routed layout falls short, each
round timed again by the sign-off (section 11.4). A round that gains but
takes another figure below its aim is kept only together with one round of
that figure's kind behind it, and only where the two lose nothing.

8.3 Spare cells
---------------

Both levels carry spare cells in their base layers, so that a fix found
after the first masks can be made in metal only. The likely late changes,
and the cells each needs, are these:

* Decode and status logic of the APB register file: a wrong field mask, a
  read-back bit or a sticky status condition, which takes NAND, NOR and
  AND-OR-INVERT gates, a multiplexer for a read-data bit and a flip-flop for
  a new flag.
* Control in the sequencer, the lanes and the beam output: a missing term in
  an enable, a handshake or a state condition, which takes NAND3, AOI21 and
  OAI21 gates, an XOR to turn a polarity and a flip-flop to delay a flag by
  one cycle.
* One bit of the window or steering datapath: a wrong carry or constant bit,
  which takes an XOR, a multiplexer and inverters.
* Timing of the changed path: a buffer of each of two strengths for drive
  and a delay cell for hold.

Each cluster holds the following cells, which make 22 with its ties.

========================  =====  ===========================================
Cell                      Count  Use
========================  =====  ===========================================
``sg13g2_sdfrbpq_1``      2      scan flip-flop with reset, as in the design
``sg13g2_nand2_1``        2      decode, enables
``sg13g2_nor2_1``         2      decode, enables
``sg13g2_nand3_1``        1      three-term conditions
``sg13g2_a21oi_1``        1      set and hold terms
``sg13g2_o21ai_1``        1      set and hold terms
``sg13g2_xor2_1``         1      polarity, one datapath bit
``sg13g2_mux2_1``         1      read-data or datapath select
``sg13g2_inv_2``          2      inversion, small drive
``sg13g2_buf_2``          1      drive
``sg13g2_buf_4``          1      drive of a long new net
``sg13g2_dlygate4sd3_1``  1      hold delay
``sg13g2_tiehi``          1      constant 1 for a changed input
``sg13g2_tielo``          5      the cluster's tied inputs, 8 at most each
========================  =====  ===========================================

Every input of a spare goes to one of the cluster's tie-low cells, which
drive at most 8 inputs each (the kit's fanout limit), and every output is left
open. The gates and ties are kept from repair and removal. The flip-flops
are not (the tree builder stops at a kept flip-flop). Their clock pin is
joined to the clock of their place when they are inserted, ``apb_clk`` in the
APB region and ``core_clk`` elsewhere, so that each is a sink of the clock
tree and a change that uses one needs no new clock wire. ``D``, ``SCD``,
``SCE`` and ``RESET_B`` are tied low, which holds each spare flip-flop in
reset, and none of them joins a scan chain, so the chains keep their lengths.
A change that uses a spare flip-flop connects its data and reset by metal and
leaves it outside the chains, which its test coverage then lacks.

The clusters lie on a grid over the standard-cell area. A column stands every
440 um along the strip, and each free stretch of a column gets clusters at
about 270 um spacing, at least one, so the channel between the SRAM rows
holds one row of clusters and the centre gap four. Over the registers of the
APB register file, the sequencer, the sample input and the beam output the
grid is laid again at half the pitch, because most late fixes land in that
control logic. Sites that touch an SRAM, its pin keep-out or a read capture
band are left out, so that neither the capture timing nor the routing at the
SRAM pins changes. The following table gives the counts of release 2.1,
whose layouts release 2.2 kept. Release 3.0, placed again, has 462 spare
cells in 21 clusters (16, 5) at ``dbf`` and 528 in 24 (19, 5) at ``dbf2``,
since its placement left two control-logic sites near grid clusters at each
level (Release 3.0: power recovery on a new layout, section 5).

==========================================  ============  ============
Figure                                      ``dbf``       ``dbf2``
==========================================  ============  ============
Clusters (on the grid, over control)        23 (16, 7)    26 (19, 7)
Spare cells                                 506           572
Share of the placed standard cells          1.5%          1.2%
Spare flip-flops (clock tree sinks)         46            52
Register to nearest cluster, median         154 um        156 um
Register to nearest cluster, worst          374 um        437 um
==========================================  ============  ============

The share lies within the 1 to 2% usual for a block of this kind. It is
lower at ``dbf2`` because its two lanes fill the same grid more densely. The
worst distances belong to read capture registers at the outer SRAMs, which
the grid keeps away from their bands.

A change that uses spare flip-flops adds no clock sink, because the 46 and
52 spare flip-flops already hang on the trees. At ``dbf`` they raise the
sinks of ``core_clk`` from 2,813 to 2,855 and those of ``apb_clk`` from 258
to 262. The two spare clusters in the APB region carry the only spare
flip-flops on ``apb_clk``.

The spares are inserted by the flow's stage after global placement, behind
the register copies and the scan stitching. The stage finds the SRAM keep-outs,
the capture bands and the APB region by query of the placed database, and
the control areas as the middle 80% of each unit's registers. The cells are
then legalized with the rest of the design. ``make spare-report`` lists the
spares by type, the place, size and clock of each cluster and the distance
from every register to its nearest cluster.

8.4 Revision field
------------------

Bits 15:8 of ``ID`` are the ``REVISION`` field (Caminha-DBF interface,
section 4.6), 0x01 in the base layers. Each bit is read from its own tie
cell inside ``dbf_revision``, which instantiates a tie-high and a tie-low
cell for every bit, as ``dbf_sram`` and ``dbf_clock_gate`` instantiate their
cells. The bit reads the cell that the value selects, and the other stands
beside it with its output open. Synthesis and the flow keep all 16 cells
under their names, ``u_regs.u_revision.gen_bit[b].u_high`` and ``.u_low``,
and the flow puts each pair side by side after global placement, so a
metal-only change moves one connection within the pair.

8.5 Metal-only changes
----------------------

A later fix on this base starts from the released routed database of its
level and changes only Metal1 to Metal5 and Via1 to Via4. The base layers,
from the wells to the contacts, stay as released, and so do TopVia1,
TopMetal1 and the block's pins.

The base is the routed database of the last release laid out from the RTL,
release 5.2 at every level (release 2.1 for release 2.2), built again by
``make base`` from the files of the release commit (e680d96) at 4 threads,
in a tree extracted from that commit and never from the current RTL. Every
rebuild is checked against the sums in ``flow/base.sha256`` of the routed
DEF without its date line and of the GDS with the times of its BGNLIB and
BGNSTR records set to zero. The sums of release 5.2 are those of one
rebuild of each level in an empty build folder, which equal those of the
release run's layout. ``make base-check-fault`` moves one cell of a copy by
a site and passes only when the check refuses it.

A layout built again from the RTL keeps the outline, pins and pin order of
the frame, the routed layout of release 4.0 (6c6f3f8) at ``dbf`` and
``dbf2``, which ``make frame`` rebuilds by the same recipe into the level's
``frame`` folder and checks against ``flow/frame.sha256`` (sums from two
rebuilds of each level that agreed with each other and with the release
runs). The sign-off's ``[frozen]`` section compares the final layout with
the frame's DEF, keeping ``pins``, ``pin_order`` and ``outline``, and ``make
handoff-lef-check`` compares the hand-off abstract with the frame's. The
frame is not the base: until a change is made, the layout of the tree is
the base's own, and the sign-off refuses a start that is the final layout
itself.

1. The changed RTL is synthesized, and ``make equiv-change`` compares the
   new netlist with release 2.1's, register by register. The points that
   differ and the new registers must be exactly those that
   ``flow/eco/points.txt`` lists.
2. The new logic is written as spare cells in ``flow/eco/change.tcl``, with
   each input named as a register's output, the net that fed a register's D
   pin in the base, or a base net found by its function
   (``flow/eco/functions.txt``). The functions are simulated on random
   patterns over the base netlist's registers and ports, so decode and
   handshake terms that synthesis already built are reused. Each gate goes
   onto a free spare of its type in the nearest cluster, or is built from
   NAND, NOR and inverter spares. A spare's inputs are taken off its tie,
   and the spares that the change leaves unused keep their places with their
   inputs tied. A new flip-flop is a spare flip-flop of its clock's region,
   already on its clock tree, with its data connected, its reset on the
   domain's reset tree where the RTL resets it and on a spare tie-high where
   it does not, and its name changed to the RTL's. It joins the scan chain
   of its clock after the nearest register. A load never goes onto a net
   that already has 8. A new revision value moves the bits concerned to
   the other cell of their pair.
3. The changed nets lose their wires and are routed again incrementally
   (global route with ``-start_incremental`` and ``-end_incremental``, then
   detailed route), and the result is written as the flow variant ``eco``
   before the flow's final report and GDS merge. No cell is added, moved or
   resized.
4. The sign-off runs with a ``[frozen]`` section whose ``start`` is the base
   DEF and whose ``keep`` holds ``base_layers``, ``pins``, ``pin_order`` and
   ``outline``. Its ``layers`` list names the layers that must not change at
   all, TopVia1 to TopMetal2, because a layer named there may not gain or
   lose a shape, which Metal1 to Metal5 must do for the change. Its
   ``equiv`` check then compares the final netlist with the new synthesis,
   and ``rtl`` with the new RTL.
5. The project's own checks run as for a release: the testbench and the
   unit tests on the new RTL, the latency, scan-shift and four-state checks
   on the routed netlist, the lane-count check, which also reads ``ID``, and
   the hand-off views and their checks, with the abstract compared with the
   base's (``make handoff-lef-check``). ``make change-report`` gives each
   used spare, the spares left, the new nets with their length and slack and
   the rerouted nets. Timing is read with the flow's timer on its own
   extraction, one corner a session, and the sign-off judges it.

8.6 Release 2.2
---------------

Release 2.2 is the first change made by the procedure of section 8.5, on the
base layers of release 2.1 at both levels. It holds the following items,
each with its outcome in the interface specification (Caminha-DBF interface,
sections 4.2, 4.5 and 4.6).

====  =====================================  ==========================================
Item  Change                                 Logic
====  =====================================  ==========================================
A     A command with ``ENABLE`` clear that   The staged ENABLE of a restart is
      reaches the core in the cycle in       cleared by every command that arrives
      which a double-error restart is        with ``ENABLE`` clear. Only the next
      staged disables the block              state of ``restart_enable`` changes.
B     Restart after a double error read      None. The interface states the rule and
      after the gate-127 beat                the reference model follows it.
C     ``STATUS`` bit 6, ``BEAM_STALL``,      Seven flip-flops: the expected read
      W1C                                    pointer bit and the flag at the beam
                                             output, the clear bit of the command
                                             at both ends and its pending bit, and
                                             the flag in the status holding
                                             register and its copy.
D     ``REVISION`` reads 0x02                Bits 0 and 1 move to the other cell
                                             of their tie pair.
====  =====================================  ==========================================

The stall is found without a new load on ``beam_ready``, whose net already
spans the block. The expected-pointer flip-flop loads bit 0 of the beam
output's read pointer, inverted when ``beam_valid`` is high, which is the
value that the bit takes if the pair is taken. At the next edge the pointer
differs from it exactly when the pair was held, and that sets the flag. The
flag therefore rises one edge later than a flag sampled at the port would.

The new flip-flops follow the registers of ``FRAME_ERROR`` and its clear,
so the crossings stay those of section 7.3. Four are on ``core_clk`` and
three on ``apb_clk``, and the base has 42 and 4 spare flip-flops on those
clocks at ``dbf``. The change took 35 spare cells at each level, 7
flip-flops, 25 gates and 3 tie-highs, and the placed cell count did not
move (Release 2.2: a functional change in metal only, section 5).

8.7 Release 3.0
---------------

Release 3.0 lowers the power of both levels on the workload and keeps the
function, the ports and the frame of release 2.2. It is a new base, laid
out again from the RTL. The measures were chosen from the breakdown of the
release 2.2 power (Release 2.2: power by class, unit and SRAM, section 6)
and made in the order of its table.

1. The data inputs of each SRAM are held low in every cycle in which the
   bank is not written (``A_DIN`` is ``write_data`` AND ``write``). Each
   toggle of an SRAM input costs input energy whether or not the macro is
   enabled, and the shared write bus toggled on every cycle.
2. Each bank's read capture is clocked only in the cycle after a read of
   that bank. The enable comes from the lane's fetch registers, which hold
   the slot of the last read. ``A_DOUT`` changes only at a read, so the
   capture holds exactly the word that a free-running capture would.
3. Register groups outside the lanes that hold their value in most cycles
   sit behind clock gates. Each gate is open in every cycle in which the
   group's next state can differ from its value, mostly the load condition
   that its registers already had, so the registers equal release 2.2's in
   every cycle.

The following table lists the clock gates. The counts are flip-flops at
``dbf``.

=============================================  ======  ==========================================
Gate                                           Flops   Enable
=============================================  ======  ==========================================
``gen_bank[s].u_bank.u_capture_gate``          55      bank s read at the last edge
``u_beam_out.gen_entry[i].u_gate``             76      a pair is pushed into entry i
``u_window.u_history_gate``                    144     a pair's arrival step
``u_window.gen_edge_set[e].u_first_gate``      96      pair 0 arrives into set e
``u_window.gen_edge_set[e].u_second_gate``     48      pair 1 arrives into set e
``u_window.u_last_gate``                       56      pair 31 arrives
``u_window.gen_one_lane.u_even_gate``          48      an even beam arrives (``dbf`` only)
``u_window.gen_one_lane.u_odd_gate``           48      an odd beam arrives (``dbf`` only)
``u_regs.u_config_hold_gate``                  81      ``config_load`` (``apb_clk``)
``u_regs.u_status_copy_gate``                  53      ``status_capture`` (``apb_clk``)
``u_regs.u_command_gate``                      81      ``config_capture``
``u_regs.u_status_hold_gate``                  53      ``status_load``
``u_seq.u_stage_gate``                         48      a restart command, or a fatal restart while running
``u_seq.u_config_gate``                        48      the end of a clear with a staged restart
``u_steer.u_sample_gate``                      32      edges 3 and 5 of a beat
``u_steer.u_out_gate``                         70      edges 5 to 8 of a beat
=============================================  ======  ==========================================

Three measures were left out. A clock gate for each SRAM and an ``A_REN``
that follows the read alone would save 0.30 and 0.28 mW by the Liberty's
idle-edge energy, because an access costs the same with or without them.
The sign-off's power analysis would report 13 to 14 mW less for either,
since it weighs the SRAM's clock energy by the pin duties taken as
independent of the clock, so the figure would fall without the silicon's
power following it. The steering unit's beat capture and phase law stay
ungated, because their enable is formed from ``sample_valid`` and the
capture registers are port registers. The lane stages stay behind the lane
gate alone, which is open on 8,192 of 8,209 cycles of a pulse at ``dbf``.

The new RTL is compared with release 2.2's by ``make equiv-power``, which
synthesizes release 2.2 from its commit and compares the two netlists
register by register, with each clock gate read as the enable of its
registers. Only the read captures and the SRAM data inputs may differ
(``formal/power_points.txt``), 880 points at each level. Registers that
moved into a gate's generate block are given their release 2.2 names for
the comparison. The gating checks of the test plan (section 9) compare
every gated group with an ungated copy in simulation and show every gate
open while ``scan_en`` is high.

8.8 Release 4.0
---------------

Release 4.0 runs both levels at 120 MHz (``core_clk`` 8.33 ns at the slow
corner) and keeps everything a user of the block can see. It is a new base,
laid out again from the RTL of release 3.0, which is unchanged. Every maximum
delay of both modes, the reset ports and the shift mode's crossings
included, is one core period. The timing of the release 3.0 layouts at
8.33 ns failed only at the read captures and a few paths of the update loop
and the steering unit (Speed run 1). The fixes are in the layout and the
clock tree, in this order.

1. Each read capture is placed at its own ``A_DOUT`` pin, in the two rows
   just outside the 40 um pin keep-out (even bits nearer the SRAM, because a
   scan flip-flop is wider than the pin pitch), fixed there, and driven by
   the pin alone. The read data nets are kept from repair buffers.
2. Each bank's capture gate is fixed at the middle of its captures, one row
   beyond them.
3. After the tree is built, a branch buffer (``sg13g2_buf_8``) is put ahead
   of each capture gate and the SRAM's ``A_CLK`` is moved onto it through a
   driver of its own (``sg13g2_buf_16``) beside the pin. The SRAM and its
   captures then share the tree down to that buffer, and ``A_CLK`` has a
   sharp edge.
4. Delay cells in the clock set each bank's offset: ahead of the SRAM driver
   or behind the capture gate, whichever lands the middle of the bank's
   captures nearest 0.30 ns at the slow corner. After repair a bank whose
   first capture lies within 0.02 ns of the floor is narrowed by resizing
   one cell of its capture tree at a time and then centred in its window by
   the sizes of its delay cells, SRAM driver and capture tree root, as the
   routed rounds do. No hold buffer sets an offset.
5. The tree is built from inverters and buffers of every size, which takes
   the register latency at the slow corner from about 2.07 to 1.60 ns at
   equal placement, and each clock port drives one buffer alone.
6. Each bank's captures form one run on one scan chain (section 7.4).

The clock network is planned as the following table gives, and its result
on the release 5.2 layouts is beside the plan. Times are late arrivals at
the slow corner with the late derate, from the clock report on the
sign-off's parasitics.

=====================================  =============================  ==========================  ==========================
Item                                   Plan                           ``dbf``                     ``dbf2``
=====================================  =============================  ==========================  ==========================
Trunk                                  port, one buffer, tree of      724 buffers and inverters   859 buffers and inverters
                                       inverters and buffers, fanout
                                       8 at most
Register group gates                   tree nodes at the centre of    see the clock report        see the clock report
                                       their flip-flops
Capture branch of a bank               branch buffer, SRAM driver,    8 branches                  8 branches
                                       gate, delay cells
Capture offset, every capture          0.25 to 0.35 ns                0.279 to 0.347 ns           0.286 to 0.350 ns
Register skew, captures apart          at most 0.20 ns                0.126 ns                    0.184 ns
Register insertion delay, mean         at most release 3.0's          1.699 ns (3.0: 2.009 ns     1.815 ns (3.0: 2.284 ns
                                                                      with the captures, on the   with the captures, on the
                                                                      flow's extraction)          flow's extraction)
Captures, mean                         offset after the SRAMs         1.949 ns                    2.070 ns
Clock-pin slew, worst corner           at most 0.15 ns (typical)      0.083 ns                    0.080 ns
=====================================  =============================  ==========================  ==========================

The sign-off counts the read captures among the port registers of
``core_clk``, which must lie within 0.5 ns of their mean. The captures of a
bank lie within 0.04 ns of one another, so the offset keeps them well inside
that window.

9 Size
======

The estimate in the following table is given for each lane count. The update
lanes scale with the count, and the other units are the same at both. The
multipliers map to gates, because the kit has no full-adder cell.

=============================  ==================================  =========  =========
Unit                           Modules                             One lane   Two lanes
=============================  ==================================  =========  =========
Update lanes                   ``dbf_lane``, ``dbf_cmul``,         12,000     24,000
                               ``dbf_secded_*``, ``dbf_twiddle``
Steering                       ``dbf_steer``, ``dbf_sincos``       5,000      5,000
Window and beam output         ``dbf_window``, ``dbf_beam_out``    2,500      2,500
Banks                          ``dbf_bank``, ``dbf_sram``          700        700
Sample input, sequencer        ``dbf_sample_in``, ``dbf_seq``      1,000      1,000
APB and crossings              ``dbf_regs``, ``dbf_sync``,         1,800      1,800
                               ``dbf_reset_sync``
Total                                                              23,000     35,000
=============================  ==================================  =========  =========

The layout adds tie cells for the 217 constant inputs of each bank and for
the reset pins of flip-flops without a reset (every flip-flop of the kit has
one), and one hold buffer on each of the 544 live SRAM inputs, whose hold
times reach 1.05 ns at the slow corner. These are counted apart from the
synthesized cells.

The following table sets the estimate beside the measured counts, at the
slow corner. Release 2.1 reads 16 tie cells of the revision field where
release 2.0 read constants, and a change of the RTL text draws the mapping
anew, so its synthesized counts differ a little from those of 2.0 while both
netlists are proved equal. Synthesized counts leave out the 10 tie cells that synthesis
places, while the sign-off counts them among the synthesized cells, so its
27,500 is the 27,490 of ``make cell-count`` plus 10, and its 41,143 the
41,133 plus 10.

================================  ==========  ==========  ================================
Figure                            One lane    Two lanes   Run
================================  ==========  ==========  ================================
Estimate (cells)                  23,000      35,000      estimate above
First synthesis (cells)           27,577      41,087      first synthesis, RTL 085ac34
Synthesized cells                 27,490      41,133      ``make cell-count``, frozen RTL
Cell area (um2)                   378,236     538,900     ``make cell-count``, frozen RTL
Synthesized cells, sign-off       27,500      41,143      release 1.0 sign-off run (one
                                                          lane), first dbf2 sign-off run
                                                          at 7194a26 (two lanes)
Placed cells                      33,804      48,165      the same two runs
Synthesized cells, sign-off       27,703      41,139      release 2.1 runs, revision
                                                          field and register names
Placed cells, spares included     34,413      48,623      release 2.1 runs
Spare cells                       506         572         release 2.1 runs (section 8.3)
Synthesized cells, sign-off       27,655      41,156      release 2.2 runs, the changed RTL
Spare cells used                  35          35          release 2.2 runs (section 8.6)
================================  ==========  ==========  ================================

Both levels' limits cap the placed and the synthesized count at 66,000
cells, twice the size target. For ``dbf`` the lane count is the one whose
synthesized count lies nearest 33,000 cells, so it has one lane, 5,510 cells below the target, and
its pulse takes 8,192 cycles plus at most 80 of fill (section 6). ``dbf2``
takes two lanes for the pulse rate of section 10, 8,133 cells above the
target.

10 Two-lane derivative
======================

``dbf2`` is the derivative of ``dbf`` with two update lanes, for pulsing at
18 kHz. Its RTL is that of release 1.0 without change and only ``LANES``
differs, so sections 1 to 9 hold for it with their two-lane figures.

10.1 Levels
-----------

The two levels are given in the following table.

=========================  ===========================  ===========================
Item                       ``dbf``                      ``dbf2``
=========================  ===========================  ===========================
Lanes                      1                            2
Design description         ``design.json``              ``designs/dbf2.json``
Define                     ``DBF_LANES=1``              ``DBF_LANES=2``
Make selection             ``LEVEL=dbf``, the default   ``LEVEL=dbf2``
Build folder               ``build/``                   ``build/dbf2/``
``ID`` register            0xDBF0_0101                  0xDBF0_0102
State                      release 1.0                  release 2.0
=========================  ===========================  ===========================

``LANES`` defaults to the define ``DBF_LANES``, so an RTL compile without
the define fails. Every compile of a level gets the define of its own design
description. Because the testbench passes at either lane count, the count is
checked apart from the define by ``make lane-check``, which reads ``ID`` in a
short simulation and counts the lanes of the synthesized netlist against the
count that the level expects.

10.2 Throughput
---------------

Each lane updates one beam per cycle, so two lanes finish a gate in 32 cycles
and a pulse in 4,096. The following table gives the pulse figures at the
chip's 9.43 ns.
The measured figures are those of the testbench at each level (``make
bench``), whose 11 runs all pass.

=========================================  ==========  ==========
Figure                                     ``dbf``     ``dbf2``
=========================================  ==========  ==========
Pulse without fill (cycles)                8,192       4,096
Pulse limit (cycles)                       8,272       4,176
Pulse limit (us)                           78.0        39.4
Highest pulse rate (kHz)                   12.8        25.4
Pulse measured (cycles)                    8,209       4,113
Gate latency limit (cycles)                112         80
Gate latency measured (cycles)             81          49
=========================================  ==========  ==========

At 18 kHz the pulse interval is 55.6 us, which ``dbf2`` meets with 16.2 us
(29%) to spare.

10.3 Outline
------------

``dbf`` fixed its outline at RTL freeze. The RTL was already frozen when the
derivative was started, so ``dbf2`` fixed its outline at its first floorplan
instead, and every later run keeps it. The core keeps the height of
``dbf``'s core (1,073.52 um) and is 277.92 um longer. At 54% of 539,203 um2
of cells and 2,111,569 um2 of SRAM it needs 4,908,837 um2, which at that
height takes a length of 4,572.67 um, or 4,572.48 um on the 0.48 um site
grid. The following table gives the outline.

==================================  ==========================
Figure                              ``dbf2``
==================================  ==========================
Core (um)                           4,572.48 x 1,073.52
Die (um)                            4,592.64 x 1,096.20
Die area (um2)                      5,034,452
Aspect ratio, core and die          4.26:1 and 4.19:1
Utilization at the start            54.0%
Centre gap between SRAM columns     1,394.56 um
Channel between the pin keep-outs   320.60 um
==================================  ==========================

The die area is held by a goal of at most 5,034,452 um2 in the ``dbf2``
sign-off configuration, and the floorplan check holds the utilization at the
start within one point of 54%.

10.4 Floorplan
--------------

The SRAM rows, orientations, keep-outs, supply straps and pins are those of
section 8. The banks keep their places by index, so each lane's banks stand
together: the even banks (0, 2, 4, 6) in the two west columns belong to lane
0, and the odd banks (1, 3, 5, 7) in the two east columns to lane 1.

* Each lane is placed in the centre gap beside its own banks, lane 0 on the
  west side and lane 1 on the east side. Its transport (edges 1 to 2) and
  write-back (edges 6 to 7) therefore reach only its own two columns.
* The steering unit, the sequencer with the freeze, and the window and beam
  output lie between the lanes, under the sample pins and over the beam pins.
  In the layout the configuration registers of the sequencer and of the
  steering unit (``config_*``, ``new_base``, ``new_step``, ``phase``) stand
  at the west end beside the APB crossings that load them.
* The steering unit's outputs, 86 bits (26 bits each of dI and dQ, 17 bits
  each of LI and LQ), go to the edge-1 stage of both lanes. Because
  d = 256 (N - L) + floor(L / 2), the low 8 bits of dI and dQ are bits 8 to 1
  of LI and LQ, and the steering unit stores only the upper 18 bits of each
  difference. The 86 bits therefore come from 70 registers (18 each for dI
  and dQ, 17 each for LI and LQ), and each of the 70 is driven to both sides
  of the gap, as the shared-net report of the layout lists.
* The beam link's registered ready sets the freeze, which stops the steering
  unit, both lanes and the window (section 5.3) and so spans both lanes.
  After global placement its loads are grouped along the strip, and each
  group gets its own copy of the register.

The first ``dbf2`` placement at the slow corner gave a worst setup slack of
+0.757 ns with no failing path (TNS 0). The freeze register, with a fanout of
403 over 3,018 um, was copied 3 times, so four registers drive its loads.

11 Compact derivative
=====================

``dbfc`` is the one-lane block of release 4.0 in a smaller outline, for a
chip whose strip between the range-compression block and the stack builder
is shorter and lower than ``dbf``'s. It is released as release 5.0. The
RTL, function, ``ID``, ports, registers, clocks, constraints and timing
limits are those of ``dbf`` in release 4.0, so sections 1 to 9 hold for it
and only the layout is new. ``dbf`` and ``dbf2`` keep their release 4.0
layouts.

11.1 Level
----------

The level is set up as the following table gives, beside ``dbf``.

=========================  ===========================  ===========================
Item                       ``dbf``                      ``dbfc``
=========================  ===========================  ===========================
Lanes                      1                            1
Design description         ``design.json``              ``designs/dbfc.json``
Layout settings            ``flow/config.mk``           ``flow/dbfc.mk``
Sign-off configuration     ``signoff/dbf.toml``         ``signoff/dbfc.toml``
Make selection             ``LEVEL=dbf``, the default   ``LEVEL=dbfc``
Build folder               ``build/``                   ``build/dbfc/``
``ID`` register            0xDBF0_0201                  0xDBF0_0201
Die area (um2)             4,729,796                    at most 3,783,800
=========================  ===========================  ===========================

The two levels differ only in their layout, so software cannot tell them
apart, and the hand-off names the level. The synthesized netlist of
``dbfc`` is compared register by register with ``dbf``'s release 4.0
synthesis, rebuilt from its commit (``make equiv-compact``), and no point
may differ.

11.2 Outline
------------

The die area is held at 80% of ``dbf``'s by a goal in the locked limits,
with an aspect ratio between 3.6:1 and 4.4:1. This goal takes the place of
the 54% utilization at the start that the other levels hold. Every pin
keeps its edge and its order: the sample link on the north edge, the beam
link on the south edge, and APB, clocks, resets and scan on the west edge.

The SRAM rows, orientations, keep-outs and data flow of section 8 are kept.
The core's length is the four SRAM columns (4 x 784.48 um), the two 20 um
gaps beside them and the centre gap, and its height is the two SRAM rows
(2 x 336.46 um), their 40 um pin keep-outs and the channel. The outline is
sized by these rules:

* The centre gap is sized from the cells that it holds at a placement
  density of at most 0.5, not from a utilization. The lane's stages next to
  the banks may stand in the channel beside the gap.
* The channel is sized from what it carries, the APB domain at its west end
  included. The APB region is sized by its area, because ``dbf``'s fixed
  width of 150 um leaves too little room in a lower channel.
* The 103 west pins must fit the opening between the SRAM rows (the channel
  and both keep-outs), or take a tighter pitch in the same order.
* At least three outlines within the goal and the aspect range are laid out
  to global route, each recorded with its densities, overflow, congestion
  map, channel track use and placed timing by class. The outline is chosen
  from them and then fixed.

The floorplan check of ``dbfc`` holds its own frozen outline and its
utilization at the start, its pins are held by edge and order against
``dbf``'s release 4.0 layout, and its abstract is compared with its own
routed layout. The checks of ``dbf`` and ``dbf2`` stay as released. The
spare grid's pitch is set so that two grid columns stand in the centre gap
and at least 21 clusters with 462 cells are placed. The TopMetal1 straps are
re-pitched to the outline, each SRAM row keeps a Metal5 strap inside its
``VDD!`` band, and the static drop stays within 2% on each rail. The read
path and the clock network keep the plan of section 8.8.

11.3 Result
-----------

The three trial outlines of the following table were laid out from the RTL
to the first global route at commit d890260, with ``dbf``'s release 4.0
settings (Area run 1). The densities are those of the centre gap and the
channel, and the overflow that of the first global route.

=====  =======  ================  ==========  ======  ======  ===============  ==========
Trial  Channel  Die (um)          Area (um2)  Aspect  Gap     Density, gap /   Overflow
       (um)                                           (um)    channel          (tracks)
=====  =======  ================  ==========  ======  ======  ===============  ==========
A      195.86   3894.72 x 971.46  3,783,565   4.01    696.64  0.417 / 0.354    1,863
B      165.62   4020.00 x 941.22  3,783,704   4.27    821.92  0.428 / 0.340    3,975
C      139.16   4024.80 x 914.76  3,681,706   4.40    826.72  0.474 / 0.338    11,166, failed
=====  =======  ================  ==========  ======  ======  ===============  ==========

In every trial the busiest place was the channel just east of the APB
region, where 760 to 920 nets cross one vertical line. Only the channel's
height sets how many tracks meet them, so the overflow rose as the channel
fell, and C's route failed there. Outline A was chosen because it has the
tallest channel and the most tracks at that place (933 against 789 for B),
while its die fills the goal at an aspect of 4.01. Its gap is the narrowest
of the three, so more of the lane stands in the channel beside it, and its
lane multiplier paths were the worst of the trials (-0.467 ns placed).

Outline A is fixed as the frozen outline of ``dbfc``. Its sizes are derived
as follows:

* Core height 2 x 336.46 + 2 x 40 + 195.86 = 948.78 um, which is 251 rows
  of 3.78 um.
* Core length 4 x 784.48 + 2 x 20 + 696.64 = 3,874.56 um, which is 8,072
  sites of 0.48 um.
* Die 3,894.72 x 971.46 um with 10.08 um on each side and 11.34 um at top
  and bottom. This gives 3,783,565 um2, 80.0% of ``dbf``'s die.
* Utilization at the start 67.9%, the synthesized cells and the SRAMs over
  the core area of 3,676,105 um2.

The APB region is sized by its area of 39,150 um2, which the ``apb_clk``
registers, the APB side of the crossings and their logic took in ``dbf``
(150 x 261 um), where they placed legally and met timing. Its
height is the channel between the capture bands (135.86 um), so its width
follows as 288.48 um on the site grid. The west pins keep ``dbf``'s pitch
of 2.52 um and span 257.04 um in the 275.86 um between the SRAM rows. The
spare grid has fourteen columns (pitch 276.75 um), two of them in the
centre gap. Trial A at twelve columns placed 440 spares in 20 clusters,
short of the 462 in 21 held. At fourteen columns the release layout places
572 spare cells in 26 clusters, 20 on the grid and 6 over control logic,
according to its spare report at commit d97db1a.

Area run 2 closed the routing and timing of outline A. The following table
gives the settings of ``flow/dbfc.mk`` that differ from ``dbf``'s, with the
reason for each.

==============================  =======================  =====================  ===============================================
Setting                         ``dbf``                  ``dbfc``               Reason
==============================  =======================  =====================  ===============================================
Router capacity reductions,     0.65, 0.50, 0.15, 0.15   0.50, 0.20, 0.10,      About 920 nets cross the channel past the APB
Metal2 to Metal5                                         0.05                   region on some 930 tracks, and every edge over
                                                                                the reduced capacity still had free tracks.
                                                                                The first route's overflow fell from 1,863 to
                                                                                91 tracks (trial A4).
Setup margin of the repair      none                     0.3 ns                 The sign-off reads the lane's long multiplier
after the tree                                                                  nets about 0.3 ns later than the flow's
                                                                                two-corner timing (trial A6).
Setup and hold repair on the    none                     aimed at 0.5 and       The repair on the extracted routed layout took
routed layout                                            0.13 ns                the lane's paths from -0.267 to +0.040 ns at
                                                                                the sign-off (trial A19). Aims of 0.35 and
                                                                                0.70 ns left -0.017 and -0.034 ns.
==============================  =======================  =====================  ===============================================

A placement density of 0.50, regions that held the lane's registers in the
channel or in the gap, and a bound on the tree's skew were also tried in
Area run 2. Each gave worse timing, stopped the flow or raised the latency,
so none of them was kept.

The following table sets the clock network of the release layout at commit
d97db1a beside the plan of section 8.8, as late arrivals at the slow corner
from its clock report. The typical slew is that of the sign-off run of the
same layout.

=================================  ===========================  ==============================
Item                               Plan                         ``dbfc``
=================================  ===========================  ==============================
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

The register skew of ``core_clk`` is 0.283 ns at the slow corner, above the
0.20 ns held for ``dbf``, and is listed as a miss of release 5.0. The
lane's registers and the spares at the channel's east end are clocked last
(up to 1.890 ns, against 1.607 ns for the earliest register). Bounding the tree
or evening out the routed trees lowered the skew only at the cost of mean
latency and setup slack (Area run 2). In the sign-off run the port registers
of ``core_clk`` lie within 0.251 ns of their mean at the slow corner,
against the limit of 0.5 ns. At the same corner the clock report counts three banks
(2, 4 and 6) whose last capture trails its SRAM by more than 0.35 ns, by up
to 0.356 ns, while every first capture lies inside the planned offset.

11.4 Closure, release 5.1
-------------------------

Release 5.1 lays ``dbfc`` out again in the frozen outline from the same RTL
and closes it at the two causes that release 5.0 left in place (closure run
5.1, correlation record 5.1). The flow's estimates now take the sign-off's
capacitance scale of each corner (1.12 slow, 0.88 fast), and the routed
layout is repaired in rounds on the sign-off's own extraction instead of
the router's, each round timed again by the sign-off's slack run. The
multiplier, its product registers and its input stage (sum, twiddle and
error registers), 117,606 um2 with their logic cones, stand in one box of
590 x 410 um in the centre gap, centred on the gap and the channel, at a
placement density of 0.49. The steering unit, the window and the rest of
the lane are placed freely around it. Boxes for the lane's read and write
sides in the channel beside the gap, or for the steering unit and window
above and below the multiplier, cost the capture window or the control
paths in the trials, so they were not kept.

The following table gives the settings of ``flow/dbfc.mk`` that differ from
release 5.0, with the reason for each.

==============================  =====================  =====================  ===============================================
Setting                         Release 5.0            Release 5.1            Reason
==============================  =====================  =====================  ===============================================
Unit box (UNIT_REGIONS_TCL)     none                   multiplier cluster,    The lane's update loop stays in the gap:
                                                       590 x 410 um           product registers within 571 um, against
                                                                              2,090 to 3,858 um in release 5.0.
Corner capacitance scale        none                   1.12 slow, 0.88 fast   91% of the flow's optimism on the lane's
(LAYER_PARASITICS_FILE)                                                       worst path (correlation record 5.1).
Tree cells (CTS_BUF_LIST)       drive 2 to 16          drive 4 to 16          x2 delay buffers ran 0.1 ns late on the
                                                                              sign-off's clock-net resistance. Skew fell
                                                                              from 0.261 to 0.149 ns (trials U5, U12).
Capture aim, midway             0.28 to 0.32 ns        0.26 to 0.29 ns        Keeps the last capture within 0.35 ns after
(CAPTURE_OFFSET_AIM)                                                          spread and routing. 0.25 to 0.28 ns put two
                                                                              banks below 0.25 ns (trial U14).
Routed repair                   router's own, aimed    rounds on the          Setup +0.20 ns, hold +0.06 ns and every
                                0.5 and 0.13 ns on     sign-off's             capture window, each on the sign-off's
                                its own extraction     extraction             parasitics (ROUTED_ROUNDS and its aims).
==============================  =====================  =====================  ===============================================

The capture session of the rounds narrows a bank's capture spread by
resizing the capture tree cell that narrows it most and then, if needed,
centres the window with the SRAM's delay cell and clock driver. In the
release layout it resized one cell of bank 3's capture tree, which took
that bank from 0.307 to 0.368 ns after its SRAM to a spread of 0.017 ns.

The following table sets the clock network of the release 5.1 layout
beside the plan, as late arrivals at the slow corner on the sign-off's
parasitics, with the flow's own extraction in brackets, the reading of
release 5.0's figures.

=================================  ===========================  ==============================
Item                               Plan                         ``dbfc`` 5.1
=================================  ===========================  ==============================
Tree cells                         inverters and buffers,       770 (release 5.0: 808)
                                   fanout 8 at most
Capture offset, every capture      0.25 to 0.35 ns              0.278 to 0.321 ns
Register skew, captures apart      at most 0.20 ns              0.149 ns (0.160 ns)
Register insertion delay, mean     at most ``dbf``'s 1.772 ns   1.877 ns (1.713 ns)
=================================  ===========================  ==============================

``dbf``'s 1.772 ns is a reading of the flow's extraction. On the sign-off's
parasitics ``dbf`` of release 4.0 reads 1.895 ns and 0.173 ns of skew, so
the mean of release 5.1 lies below ``dbf``'s in either reading.

11.5 Release 5.2
----------------

Release 5.2 mends the sequencer's disable (section 5.2, Caminha-DBF design
review, finding 53) and lays every level out again from that RTL, in the
outlines, pins and pin order of releases 4.0 and 5.1. The following table
gives the settings that differ from those releases, with the reason for
each.

=============================  =======================  =====================================================
Setting                        Levels                   Reason
=============================  =======================  =====================================================
Routed repair rounds           ``dbf``, ``dbf2``        The repair at global route left ``dbf``'s fast hold
(ROUTED_ROUNDS and its aims)                            at an SRAM data input at +0.042 ns on the sign-off's
                                                        parasitics, below the margin of 0.05 ns (section
                                                        8.2), and both levels' captures just outside their
                                                        window.
Capture narrowing and          every level              A bank with a capture spread of 0.068 ns could not
centring after repair                                   be set into its window by one delay cell, and its
(``flow/cts_repair.tcl``)                               first capture fell to 0.244 ns.
Capture aim, midway            ``dbfc``                 0.26 to 0.29 ns left a bank with 0.046 ns of spread
(CAPTURE_OFFSET_AIM)                                    at 0.249 ns after repair, so the aim is 0.285 to
                                                        0.315 ns.
APB input buffers at the pins  ``dbfc``                 The APB pins lie about 500 um from the register
(PORT_BUFFERS_AT_PINS)                                  block, and a pin wire of 0.1 pF made the timing
                                                        model's hold at ``apb_paddr[5]`` 0.011 ns optimistic
                                                        at the slow corner.
Clock trunk on Metal4 and      ``dbfc``                 The routed register skew read 0.258 ns on the
Metal5 (CLOCK_ROUTING_LAYERS)                           sign-off's parasitics against 0.168 ns on the tree's
                                                        estimate, with the trunk on Metal2 to Metal5.
Skew session of the rounds     ``dbfc``                 With the trunk on Metal4 and Metal5 the skew read
(ROUTED_SKEW_LIMIT, 0.20 ns;                            0.221 ns. The session resizes the tree's cells above
ROUTED_SKEW_MARGIN, 0.01 ns)                            the latest and earliest registers on the sign-off's
                                                        parasitics until the skew is 0.19 ns or less.
=============================  =======================  =====================================================
