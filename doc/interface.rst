=========================================
Caminha-DBF Doppler beamformer: interface
=========================================

1 Ports
=======

The block ``dbf`` has the ports in the following table. Directions are seen
from the block. All buses are little-endian.

=====================  =====  ======  =========  ==================================
Port                   Dir    Width   Clock      Function
=====================  =====  ======  =========  ==================================
``core_clk``           in     1       .          core clock, 8.33 ns
``core_rst_n``         in     1       async      core reset, active low
``apb_clk``            in     1       .          APB clock, 20 ns
``apb_rst_n``          in     1       async      APB reset, active low
``sample_valid``       in     1       core_clk   beat offered
``sample_ready``       out    1       core_clk   beat taken when both high
``sample_first``       in     1       core_clk   beat is gate 0 of a pulse
``sample_data``        in     64      core_clk   new and leaving sample
``beam_valid``         out    1       core_clk   pair offered
``beam_ready``         in     1       core_clk   pair taken when both high
``beam_data``          out    64      core_clk   two beams
``beam_gate``          out    7       core_clk   gate of the pair
``beam_pair``          out    5       core_clk   pair index p (beams 2p, 2p+1)
``apb_psel``           in     1       apb_clk    APB select
``apb_penable``        in     1       apb_clk    APB access phase
``apb_pwrite``         in     1       apb_clk    APB write
``apb_paddr``          in     12      apb_clk    byte address
``apb_pwdata``         in     32      apb_clk    write data
``apb_prdata``         out    32      apb_clk    read data
``apb_pready``         out    1       apb_clk    transfer completes
``apb_pslverr``        out    1       apb_clk    transfer error
``scan_en``            in     1       .          scan shift enable
``scan_mode``          in     1       .          scan test mode
``scan_in``            in     8       .          chain inputs
``scan_out``           out    8       .          chain outputs
=====================  =====  ======  =========  ==================================

Either clock may run slower than its nominal period, and the two have no
fixed ratio. Bounds given below in cycles of a clock hold at any such
periods. In functional operation ``scan_en`` and ``scan_mode`` are held low. Until the
chains are stitched, ``scan_out`` is tied low.

2 Sample link
=============

A beat is taken at a rising edge of ``core_clk`` at which ``sample_valid``
and ``sample_ready`` are both high. The data fields are given in the
following table, all two's complement.

==========  =================================
Bits        Field
==========  =================================
15:0        I of the new sample
31:16       Q of the new sample
47:32       I of the leaving sample
63:48       Q of the leaving sample
==========  =================================

``sample_ready`` does not depend combinationally on ``sample_valid``. It is
low during a core reset and until the reset synchronizer has released, during
a clear, while the block is disabled, and while the steering unit cannot yet
deliver the next gate in time. It is high in one cycle of each rotation of
8 / ``LANES`` cycles in which the next gate can start. The sender may
withdraw or change a beat that has not been taken. The following table gives the outcome where a beat meets
another event.

====================================  ========================================
Case                                  Outcome
====================================  ========================================
Beat offered during the clear         Not taken: ``sample_ready`` is low.
Beat before framing, first clear      Taken and discarded.
Beat before framing, first set        Taken as gate 0 of pulse 0.
Framed beat, first set on gate != 0   Processed as the count says;
                                      ``FRAME_ERROR`` is set.
Framed beat, first clear on gate 0    Processed as gate 0; ``FRAME_ERROR``
                                      is set.
Beat while disabled                   Not taken.
Restart while a pulse is in flight    ``sample_ready`` falls in the cycle
                                      after the command reaches the core;
                                      gates already taken are completed and
                                      sent; then the clear runs.
====================================  ========================================

3 Beam link
===========

A pair is taken at a rising edge of ``core_clk`` at which ``beam_valid`` and
``beam_ready`` are both high. Once ``beam_valid`` is high, it stays high and
``beam_data``, ``beam_gate`` and ``beam_pair`` hold until the pair is taken.
``beam_valid`` is low during a core reset. The data fields are given in the
following table.

==========  =================================
Bits        Field
==========  =================================
15:0        I of beam 2p
31:16       Q of beam 2p
47:32       I of beam 2p+1
63:48       Q of beam 2p+1
==========  =================================

The pairs of a gate are sent in the order 1, 2, ..., 31, 0, and gates in the
order in which their beats were taken. ``beam_ready`` may fall in any cycle,
including every cycle of a gate: no pair is lost, duplicated or reordered,
and the block stalls its pipeline until the link drains. Each framed beat
gives exactly one gate of 32 pairs.

4 APB slave
===========

The slave follows APB (AMBA 3): the setup phase has ``apb_psel`` high and
``apb_penable`` low, and the access phase completes at the first rising edge
of ``apb_clk`` with ``apb_psel``, ``apb_penable`` and ``apb_pready`` high.
``apb_pready`` is high in every access phase, except while ``apb_rst_n`` is
low or its synchronizer has not released, when the transfer waits. Bits 1:0
of ``apb_paddr`` are ignored. An access to an offset that the map does not
list completes with ``apb_pslverr`` high, reads as zero and changes nothing.
A write to a read-only register is ignored without error.

4.1 Register map
----------------

The registers are listed in the following table. Fields that the table does
not give read as zero.

=======  ==============  ======  ===========  ==================================
Offset   Name            Access  Reset        Content
=======  ==============  ======  ===========  ==================================
0x000    ``ID``          RO      0xDBF0_02LL  see 4.6
0x004    ``CTRL``        RW      0x0000_0000  bit 0 ``ENABLE``; bit 1
                                              ``RESTART`` (write 1, reads 0)
0x008    ``STATUS``      RO/W1C  0x0000_0000  see 4.2
0x00C    ``OFFSET``      RW      0x0000_0000  bits 23:0, phase step per pulse
0x010    ``SLOPE``       RW      0x0000_0000  bits 23:0, step per pulse and gate
0x014    ``ECC_SINGLE``  RO      0x0000_0000  bits 15:0, corrected errors
0x018    ``ECC_DOUBLE``  RO      0x0000_0000  bits 15:0, uncorrectable errors
0x01C    ``ECC_LAST``    RO      0x0000_0000  see 4.3
0x020    ``ECC_INJECT``  RW      0x0000_0000  see 4.4
=======  ==============  ======  ===========  ==================================

4.2 STATUS
----------

The fields of ``STATUS`` are given in the following table. W1C bits are
cleared by writing 1, and a write of 1 to ``COUNT_CLEAR`` clears both error
counters. The flags, the error counters and ``ECC_LAST`` are copies of the
core's state, refreshed through the status handshake within 7 cycles of
``apb_clk`` plus 9 cycles of ``core_clk``. A flag that is set in the cycle
in which its clear is applied in the core stays set, and an error counted in
the cycle in which ``COUNT_CLEAR`` is applied counts after the clear.

=====  ================  =======  ============================================================================
Bit    Name              Access   Meaning
=====  ================  =======  ============================================================================
0      ``RUNNING``       RO       enabled, no restart under way
1      ``CLEARING``      RO       the bank clear is running
2      ``FRAMED``        RO       the stream is framed, kept while disabled and cleared when a restart starts
3      ``FRAME_ERROR``   W1C      a framed beat disagreed with the count
4      ``ECC_FATAL``     W1C      a double error forced a restart
5      ``INJECT_ARMED``  RO       the core holds an armed injection
6      ``BEAM_STALL``    W1C      the beam link held a pair
8      ``CONFIG_BUSY``   RO       a configuration transfer is outstanding
16     ``COUNT_CLEAR``   W        write 1 to clear both error counters
=====  ================  =======  ============================================================================

``BEAM_STALL`` is set by every rising edge of ``core_clk`` at which
``beam_valid`` is high and ``beam_ready`` low. The core's flag rises at the
next edge after that one, and ``STATUS`` shows it after the next status
refresh. The flag is taken from the beam output's read pointer and an
expected-pointer flip-flop, so ``beam_ready`` gains no load. It is cleared as
``FRAME_ERROR`` is, by a W1C write whose command reaches the core, and reads 0
after a core reset. The following table gives its outcome where it meets
other events.

===========================================  ==================================
Case                                         Outcome
===========================================  ==================================
Stall at the edge before the one at which    Set wins: the flag is set after
the W1C command is applied in the core, or   the clear, since a stall sets it
later                                        one edge late.
Stall that ended two or more edges before    Cleared.
that edge
Core reset                                   The core's flag clears at once,
                                             and ``STATUS`` reads 0 after the
                                             next refresh.
APB reset                                    ``STATUS`` reads 0 until the next
                                             refresh shows the core's flag,
                                             which the APB reset leaves as it
                                             is. A W1C write not yet sent is
                                             lost.
Core or APB reset during the W1C transfer    As for any command (section 4.5).
===========================================  ==================================

4.3 ECC_LAST
------------

Both error counters saturate at 0xFFFF. ``ECC_LAST`` holds the place of the
last single or double error: the word in bits 9:0, the bank in bits 12:10,
and in bit 16 a 1 for a double error. ``COUNT_CLEAR`` does not clear it.
Only a core reset does.

With two lanes, lane 0 reads beam 2j and lane 1 beam 2j+1 of the same gate in
the same cycle, from banks 2j mod 8 and 2j+1 mod 8 at the same word, so both
lanes can report an error at once. Each counter then counts every word that
held its kind of error, and ``ECC_LAST`` keeps lane 1's word, the higher
beam. This is the outcome that one lane gives, which reads beam 2j just
before beam 2j+1. The following table gives the outcome for each pair of
errors in one cycle.

===============  ===============  ==============  ==============  ===========================
Lane 0, 2j       Lane 1, 2j+1     ``ECC_SINGLE``  ``ECC_DOUBLE``  ``ECC_LAST``
===============  ===============  ==============  ==============  ===========================
single           single           plus 2          unchanged       lane 1's word, bit 16 = 0
double           single           plus 1          plus 1          lane 1's word, bit 16 = 0
single           double           plus 1          plus 1          lane 1's word, bit 16 = 1
double           double           unchanged       plus 2          lane 1's word, bit 16 = 1
===============  ===============  ==============  ==============  ===========================

Note that bit 16 of ``ECC_LAST`` shows only lane 1's kind of error, so after
a double error on lane 0 beside a single on lane 1 it reads 0 while
``ECC_FATAL`` is set. A double error on either lane or both sets
``ECC_FATAL`` and starts one restart. A counter at 0xFFFE that gains 2 reads
0xFFFF.

``ECC_INJECT`` cannot produce this case. An injection flips bits of one
write-back of one lane (section 4.4), and beam 2j+1 of a gate is written
back in the same cycle as beam 2j. An arming that follows therefore fires at
the partner word's next write-back at the earliest, which comes after the
faulty word has been read and written back clean, so two injected errors are
always read in different pulses. Errors on both lanes in one cycle arise
only from faults in the SRAMs.

4.4 ECC_INJECT
--------------

A write to ``ECC_INJECT`` with ``ARM`` set arms one injection in the core.
The injection flips bit ``BIT_A`` of the data written to the SRAM, and also
bit ``BIT_B`` if ``BOTH`` is set, at the next update write-back of beam
``BEAM`` of gate ``GATE``. That write-back belongs to lane ``BEAM`` mod
``LANES``, and no other lane's write is changed. Bit indices 0 to 54 lie in
the codeword, so one flip reads back as a single error and two distinct flips
as a double error.
Indices 55 to 63 lie in the unused bits and have no effect. The flips form one
mask, so equal indices flip one bit. A flip of a check bit (48 to 54) reads
back as a corrected single error and is counted. The clear's writes
are never injected. An armed injection survives a restart and is dropped by a
core reset. A new arming replaces one that has not yet fired.

======  ==========  ============================================
Bits    Field       Meaning
======  ==========  ============================================
5:0     ``BIT_A``   first bit to flip
13:8    ``BIT_B``   second bit to flip
14      ``BOTH``    flip ``BIT_B`` as well
15      ``ARM``     arm the injection (reads as ``INJECT_ARMED``)
22:16   ``GATE``    target gate
29:24   ``BEAM``    target beam
======  ==========  ============================================

4.5 Configuration transfers
---------------------------

A write to ``CTRL``, ``STATUS`` (with a W1C or ``COUNT_CLEAR`` bit set) or
``ECC_INJECT`` (with ``ARM`` set) sends a command to the core through the
configuration handshake. The command carries the current ``ENABLE``,
``OFFSET`` and ``SLOPE``, a restart flag (set by ``RESTART``, or by a write
that changes ``ENABLE`` from 0 to 1), the clear bits and the injection. While a
transfer is outstanding, ``CONFIG_BUSY`` reads 1 and further commands are
merged into the next transfer, in write order. A transfer takes at most 12
cycles of ``apb_clk`` plus 6 cycles of ``core_clk``. The following table gives
the outcome where requests meet.

=========================================  ====================================
Case                                       Outcome
=========================================  ====================================
Write to ``OFFSET`` or ``SLOPE`` while     Read back at once; no effect on the
running                                    core until the next restart command.
``ENABLE`` written 1 while 1               No restart; ``RESTART`` restarts.
Any command with ``ENABLE`` clear and      Disables the block at the next pulse
without the restart flag                   boundary. After an APB reset the
                                           first command of any kind therefore
                                           disables the block.
``ENABLE`` cleared while framed            Beats refused after gate 127 of
                                           the current pulse, or at once if
                                           the next beat is gate 0.
Injection armed while idle                 Stays armed until the target
                                           write-back occurs.
Double error                               ``ECC_FATAL`` set; a restart starts
                                           at the next pulse boundary with the
                                           ``OFFSET`` and ``SLOPE`` that the
                                           session runs on, not values written
                                           since. A software restart before
                                           then takes its place.
Double error read after the pulse's        The restart starts at the first
gate-127 beat was taken (late beams of     gate-127 beat taken 12 + k div
gate 126 and gate 127)                     ``LANES`` or more cycles of
                                           ``core_clk`` after the beat of the
                                           faulty word's gate, where k is the
                                           word's beam and frozen cycles are
                                           not counted, so the next pulse is
                                           processed whole first. A block that
                                           is unframed or disabled restarts at
                                           once.
Command with ``ENABLE`` clear that         The restart runs with ``ENABLE``
reaches the core before or in the cycle    clear, and the block ends disabled.
in which a double-error restart is staged  ``ECC_FATAL`` stays set until
                                           cleared.
Restart command that reaches the core      Taken into it. The clear ends with
during a restart's drain or clear, or      that command's ``OFFSET``, ``SLOPE``
during the clear after a core reset        and ``ENABLE``, and no second clear
                                           runs.
Command without the restart flag during a  Changes only the ``ENABLE`` that the
restart                                    restart ends with.
Two commands while one is outstanding      Merged: the later values, restart
                                           and clear flags OR-ed.
W1C write to a status flag                 The flag reads 1 until the core's
                                           clear returns through the status
                                           handshake.
Core reset during a transfer               The command may still be applied
                                           after the reset ends.
APB reset during a transfer                The command arrives whole or not at
                                           all.
=========================================  ====================================

4.6 ID
------

The fields of ``ID`` are given in the following table. ``REVISION`` is set
in metal. Each of its bits is read from its own tie-high or tie-low cell,
and the other cell of the pair stands beside it unconnected, so a metal-only
change of the block can set any value, which software then reads here.
Release 2.1 reads 0x01, the value of its base layers. Release 2.2, a change in
metal only, reads 0x02 and adds ``BEAM_STALL`` (section 4.2). Release 3.0, a
new base with the function of release 2.2, reads 0x02 from its base layers,
so software cannot tell it from release 2.2.

=====  ============  ======  ======  ==============================================
Bits   Name          Access  Value   Meaning
=====  ============  ======  ======  ==============================================
31:16  ``PART``      RO      0xDBF0  block identifier
15:8   ``REVISION``  RO      0x02    metal revision, 0x02 in the base layers
7:0    ``LANES``     RO      LL      lane count, 0x01 for ``dbf`` and 0x02 for
                                     ``dbf2``
=====  ============  ======  ======  ==============================================

5 Resets
========

Each reset is asserted asynchronously and released synchronously to its own
clock after two edges. Each must be held low for at least 4 periods of
``apb_clk`` and 4 periods of ``core_clk``. The effect of each reset alone is
given in the plan (Caminha-DBF plan, section 7.2). The following table gives
what the ports do after each reset ends.

==================================  ==========================================
Case                                Outcome
==================================  ==========================================
APB access in the first cycle       Waits with ``apb_pready`` low until the
after ``apb_rst_n`` rises           synchronizer releases, then completes.
Beat offered in the first cycle     Not taken: ``sample_ready`` is low until
after ``core_rst_n`` rises          the clear has finished.
APB reset alone in mid-traffic      Core keeps streaming on its own copy.
Core reset alone in mid-traffic     Pairs in flight are lost; after the clear
                                    the block frames on the next
                                    ``sample_first``.
==================================  ==========================================
