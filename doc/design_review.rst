=============================================
Caminha-DBF Doppler beamformer: design review
=============================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets, the clock and
power plans, and the design's own hazards. Each finding below is a failing
case that was shown. The plan was corrected as stated, and the last column
names the test or run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The SRAM pins lie on the macro's bottom edge. With the north row
       mirrored and the south row at R0, every macro faces its pins to the
       core boundary, and the read capture registers cannot sit at
       ``A_DOUT``.
     - serious
     - North row R0, south row MX, pins facing the centre channel.
     - Floorplan script, floorplan check of macro orientation, placed
       layout picture.
   * - 2
     - The lane clock gate opened only for a pulse's updates while the
       banks are clocked behind it, so the 1,024 clear writes after a reset
       or restart reached no SRAM and pulse 0 read power-up contents.
     - serious
     - The gate is also open while the clear runs.
     - Testbench runs from a random SRAM state (gate-level simulation fills
       memories at random); first pulse checked against the model.
   * - 3
     - A core reset alone in mid-pulse left the upstream block at gate 50.
       The next beat was taken as gate 0, and every later pulse was shifted
       by 50 gates.
     - serious
     - After a core reset or restart, beats are discarded until one with
       ``sample_first``; while framed, a mismatch sets a sticky
       ``FRAME_ERROR``.
     - Testbench runs ``core_reset`` and ``framing``.
   * - 4
     - Enable and disable without a restart skipped pulses whose samples
       never left the window, so 64 pulses later a sample weighted W^63 was
       cancelled as if it had W^64.
     - serious
     - Setting ``ENABLE`` always restarts; disabling stops at a pulse
       boundary.
     - Testbench run ``restart``.
   * - 5
     - With gates back to back, pairs 30, 31 and 0 of a gate leave over
       three cycles while beams 0 to 3 of the next gate arrive and overwrite
       the single set of kept edge beams.
     - moderate
     - Two sets of kept edge beams (0 to 2 and 61 to 63), alternating by
       gate.
     - Testbench run ``workload`` (gates back to back).
   * - 6
     - Truncated twiddles have a magnitude of W_k below r, so W_k^64 differs from the
       leaving scale c. A tone on beam 8 held 30,000 pulses read 35.6 times
       its amplitude instead of 64, and still 28 times it 64 pulses after
       it stopped.
     - serious
     - Each lane subtracts the correction (C_k - c) x L before the loop.
     - Model accuracy test against floating point; its run without the
       correction fails.
   * - 7
     - With the window divided by 1,024 the largest output is about 5,800,
       so saturation never engages, and a tone of 3 LSB vanishes.
     - moderate
     - Division by 128, unity gain for a bin-centred tone.
     - Testbench run ``fullscale``.
   * - 8
     - The size budget left out the tie cells of 217 constant inputs per
       bank and the hold buffers of 68 live inputs per bank, about 2,300
       cells.
     - moderate
     - Added to the size table, counted apart from the synthesized cells.
     - Cell counts at the first synthesis and after placement.
   * - 9
     - The SRAM's ``VDD!`` pins reach only 38.8 um from the pin edge, so a
       Metal5 grid without a strap in that band leaves them unconnected.
     - moderate
     - A Metal5 strap inside that band on each row.
     - Unconnected-supply check after global placement; grid check at
       sign-off.
   * - 10
     - The read margin was stated as 1.2 ns. 9.43 - 0.30 - 1.05 x 7.35 -
       0.35 leaves 1.06 ns, and 0.82 ns at the worst access time, before
       clock skew.
     - moderate
     - The plan states the true margin.
     - Placed and routed timing of the capture registers at the slow
       corner.

2 Second review
===============

A second review read the plan and the requirements and worked three more
cases. Each held for the plan and is entered below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A steady tone of amplitude 200 on beam 8 with the difference rounded
       to whole LSBs: once new equals leaving, d is 0 and the correction
       (0.42 LSB) also rounds to 0, while W_8 shrinks the accumulator by
       about 0.8 LSB per pulse. The beam fades to about three quarters of
       its gain (0.17 of it after 30,000 pulses). The full-scale tone test does not show it.
     - serious
     - d and d_k carry 8 fraction bits into the twiddle multiply, and only
       its result is rounded (plan, section 3.5).
     - Model accuracy test at amplitude 200; its run with whole-LSB
       rounding fails.
   * - 12
     - A double error zeroes an accumulator holding about 64 times the
       amplitude, while the samples of the lost sum still leave the window.
       The beam and, through the window, its neighbours are wrong for about
       2^15 pulses.
     - serious
     - A double error sets the sticky ``ECC_FATAL`` flag and restarts the
       block at the next pulse boundary (plan, section 4.2).
     - Testbench run ``ecc``; model directed test of the restart.
   * - 13
     - An APB reset asserted as the core captures a restart command
       changes the APB registers asynchronously, so the core can load some
       old, some default and some metastable bits. The same holds for status
       data when the core alone is reset.
     - serious
     - Both directions send their data from holding registers without
       reset, loaded only while no request is outstanding; each reset's
       minimum length outlasts the receiver's synchronizer and capture
       (plan, section 7.3).
     - Register-file unit test with resets of each side at random moments
       of a transfer; testbench runs ``apb_reset`` and ``both_resets``.

3 Later findings
================

The following faults were found by the testbench after the design was
built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - An arming of ``ECC_INJECT`` that reaches the core within a cycle of
       the previous target's write-back was cleared by the report of that
       write-back, which arrived one cycle late, so the new arming was lost
       and its injection never fired.
     - moderate
     - The lane reports the match in the cycle it occurs, and an arming in
       the same cycle takes priority.
     - Testbench run ``ecc``, which re-arms at every distance from 0 to 23
       cycles behind the previous target.

4 Two-lane derivative
=====================

The following findings were made when the two-lane derivative ``dbf2`` was
set up from the RTL of release 1.0. Its plan is section 10 of the
Caminha-DBF plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The testbench passes at either lane count, and nothing else read the
       count, so a design description with the wrong define went unseen. A
       two-lane ``dbf`` meets the one-lane pulse and latency goals, and a
       one-lane ``dbf2`` shows only as missed throughput goals.
     - serious
     - Each level states the lane count it expects, apart from its define,
       and the count is read from the RTL and from the synthesized netlist
       (plan, section 10.1).
     - ``make lane-check`` at each level: the ``ID`` register in a short
       simulation and the lanes of the synthesized netlist, seen to fail on
       the wrong count. The ``dbf2`` pulse goal of 4,176 cycles, met at
       4,113 in ``make bench LEVEL=dbf2``.
   * - 16
     - The plan fixes the outline at RTL freeze, which had already happened
       for release 1.0 when the derivative was started. Every resynthesis
       of ``dbf2`` would have moved its die, pins and supply positions.
     - moderate
     - The outline is fixed at the first ``dbf2`` floorplan: core 4,572.48
       x 1,073.52 um, die 4,592.64 x 1,096.20 um, 54.0% at the start (plan,
       section 10.3).
     - ``make floorplan-check LEVEL=dbf2`` at 54%; the die-area goal of
       5,034,452 um2 in the ``dbf2`` sign-off configuration
       (``signoff/dbf2.toml``).
   * - 17
     - The size target of 33,000 cells is exceeded by 8,133 cells at two
       lanes before layout adds its tie cells and hold buffers, so a ceiling
       at the target fails ``dbf2`` and a level without one grows unchecked.
     - moderate
     - Both levels' limits cap the placed count at 66,000 cells, twice the
       target, and the plan gives the estimate and the measured counts for
       each lane count (plan, section 9).
     - The cell ceiling of 66,000 in both limits files; the measured placed
       count (33,804 for ``dbf`` in the release 1.0 sign-off run, 48,165
       for ``dbf2`` in the release 2.0 sign-off run).
   * - 18
     - ``dbf2`` shares its RTL with the released block. A change made in the
       common RTL for the derivative changes ``dbf`` without a new release.
     - serious
     - The RTL stays frozen, and the lane count comes only from the define
       of each level's design description.
     - ``make equiv-release``: the one-lane synthesized netlist proved
       equivalent to release 1.0's.
   * - 19
     - With two lanes, beams 2j and 2j+1 are read in the same cycle, so
       both lanes can report an ECC error at once. The interface did not
       say how the counters and ``ECC_LAST`` take two reports, and
       ``ECC_INJECT`` cannot place errors in both words of one read.
     - moderate
     - The interface states the RTL's outcome (interface, section 4.3).
       Every word counts, and ``ECC_LAST`` keeps lane 1's word, as one lane
       reading 2j before 2j+1 would.
     - Unit test run ``core-lanes2-ecc-pair``, with faults planted in the
       SRAM models (two singles, a double beside a single, two doubles),
       its one-lane twin, and ``core-lanes2-ecc-pair-lane0``, which must
       fail.

5 Spare cells and release 2.1
=============================

The following findings were made in the review of release 2.0 and while the
spare cells and the revision field of release 2.1 were added.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The plan counted 86 steering output bits that feed both lanes, and
       the shared-net report found 70 registers.
     - minor
     - The low 8 bits of dI and dQ are bits 8 to 1 of LI and LQ, so 70
       registers drive the 86 bits. The plan says so (plan, section 10.4),
       and the report names registers as the RTL does.
     - ``make shared-nets-report LEVEL=dbf2``, which lists the registers by
       name.
   * - 21
     - The flow read the fast-corner hold of ``dbf2`` 18 ps better than the
       sign-off (+0.048 against +0.030 ns), and the plan stated no hold
       margin.
     - moderate
     - The sign-off scales its capacitance by 0.88 at the fast corner and
       the flow does not. The plan states a margin of 0.05 ns (plan,
       section 8.2) and the hold repair aims at 0.13 ns.
     - ``make timing-correlation`` at both levels (runs/timing-correlation.rst).
   * - 22
     - Constraints and reports named registers with synthesis tags
       (``u_seq.restart_slope[7]$_DFFE_PP_``).
     - minor
     - Synthesis output is renamed to the RTL's register names, and the
       driven net becomes ``NAME_q``, since the sign-off's reader refuses a
       cell and a net of one name.
     - ``make equiv-release`` against releases 1.0 and 2.0, and the
       sign-off's ``equiv`` and ``rtl`` checks.
   * - 23
     - With the tags gone, the scan stitching no longer recognized the
       synchronizers, so a chain of ``dbf`` ended on a first stage, and the
       scan-shift check would not have noticed.
     - major
     - Both match the stage names with or without a tag, and both fail
       when they find no synchronizer at all.
     - The sign-off's ``crossings`` check, and ``make scan-sim``, which
       fails on the layout of that stitching.
   * - 24
     - Timing-driven placement removed the input buffer of
       ``sample_first``, and the sign-off's electrical check failed on a
       port that meets logic.
     - moderate
     - A port that lost its buffer gets a new one at its pin, and every
       port buffer is kept from timing repair.
     - The flow's placement log, which names each buffer added, and the
       sign-off's ``electrical`` check.
   * - 25
     - Neither build had a spare cell, so a fix after the first masks
       would have needed a new base.
     - major
     - Spare clusters and a metal-programmable revision field (plan,
       sections 8.3 to 8.5).
     - ``make spare-report``, ``make revision-check`` and its sign-off
       fault.
   * - 26
     - Found by reading the RTL while the mutants were answered: if a
       command that clears ``ENABLE`` reaches the core in the cycle in which
       a double error starts its restart at a pulse boundary, the restart
       stages the old ``ENABLE``, and the block runs again after the clear,
       against the Caminha-DBF interface, section 4.5. The bench run
       ``fatal_disable`` confirmed it on the release 2.1 RTL at both lane
       counts, in the staging cycle only.
     - major
     - Release 2.2: every command that arrives with ``ENABLE`` clear also
       clears the staged ``ENABLE`` (plan, section 8.6, item A), made in
       metal.
     - ``fatal_disable``, which sweeps the disable over 44 core cycles up
       to and including the staging, at both lane counts.
   * - 27
     - The reference model restarted after a double error read in gate 127
       at that gate's pulse boundary, while the block restarts at the next
       gate-127 beat, so a testbench that offered beats in between saw the
       model and the block disagree.
     - minor
     - The interface states the block's rule (section 4.5), and both
       reference models follow it since release 2.2.
     - The bench run ``late_fatal``, which offers beats in that gap for
       the late beams of gate 126 and for gate 127, at both lane counts.
   * - 28
     - The plan and the change's first draft put Metal1 to Metal5 and Via1
       to Via4 in the ``layers`` list of the sign-off's ``[frozen]``
       section. That list names the layers that must not change at all, so
       it failed on every new wire of the change.
     - minor
     - ``layers`` names TopVia1 to TopMetal2, and ``base_layers`` keeps
       every cell in place (plan, section 8.5).
     - The sign-off's ``frozen`` check, which failed with the first list
       and passes with the second.
   * - 29
     - The slow timing models of ``dbf`` 2.1 lay 0.106 ns above flat
       timing at ``beam_ready`` hold. The views were written with the
       timer's joint-input delay calculation on, which the sign-off and the
       flat timing of the model check do not use, and which shortened the
       early delay of one a221oi of the beam output's counter that
       ``beam_ready`` reaches on three inputs.
     - moderate
     - The views are written with that calculation off. The model then
       agrees with flat timing within 0.001 ns at that port.
     - ``make handoff-checks``, whose model check failed on release 2.1
       and passes at both levels since.
   * - 30
     - The release equivalence cannot hold across a functional change.
     - minor
     - ``make equiv-change`` compares the new synthesis with release 2.1's
       and requires the differing points and new registers to be exactly
       those listed, and the comparison to list every differing point it
       found.
     - The check's fault, a NAND turned into a NOR, which adds points that
       are not listed.
   * - 31
     - Bit 0 of the beam output's read pointer already drives 7 loads, so
       the change could add only one under the cells' fanout limit of 8.
     - minor
     - A spare ``buf_2`` takes that load and drives the change's two uses
       of the bit.
     - The mapping refuses any new load on a net with 8, and the
       sign-off's ``electrical`` check.

6 Release 3.0
=============

The following findings were made while the power measures of release 3.0
were built, laid out and checked.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
   * - 32
     - The beam output entries and the window's edge beams, each written
       under its own gated clock into one array, were read by the
       sign-off's RTL reading as a memory with several write clocks, which
       it could not map, so its RTL comparison stopped.
     - serious
     - Each entry and edge set is a register of its gate's generate block,
       and the comparison with release 2.2 gives them the released names
       again by a rename rule of ``formal/power_points.txt``.
     - The sign-off's ``rtl`` check, and ``make equiv-power``.
   * - 33
     - With the read captures behind their own gates, the earliest capture
       flip-flop of a bank came up to 0.035 ns ahead of its SRAM's clock at
       the slow corner, which eats into the read path.
     - moderate
     - After the tree, a bank whose earliest capture is less than 0.05 ns
       after its SRAM gets a buffer ahead of its capture gate.
     - The clock report, which fails on a capture clocked first, failed on
       the layout before the buffers and passes at both levels since.
   * - 34
     - The stand-alone SDC of ``dbf`` missed the sign-off by 5.0 ps at the
       typical corner on ``apb_clk``: with two of its register groups
       behind gates, no register lies within 4 ps of the budget reference
       at every corner.
     - minor
     - The reference script names a clock-tree buffer output where no
       register is near enough (2.9 ps at the worst corner).
     - ``make handoff-checks``, 6 of 6 constraint cases.
   * - 35
     - The timing-model check took the flat minimum period from setup
       paths alone, while the models also count reset release, so the
       ``apb_clk`` period of ``dbf2`` read 0.29 ns pessimistic.
     - minor
     - The flat figure takes recovery paths as well.
     - ``make handoff-checks``. The shift-mode fast model of ``dbf2``
       still lies 0.105 ns above flat timing, a listed miss.

7 Release 4.0
=============

The following findings were made while release 4.0 was laid out at
8.33 ns, and answer the review of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
   * - 36
     - The shift-mode fast timing model of ``dbf2`` in release 3.0 gave
       ``apb_clk`` a minimum period 0.105 ns above flat timing. The model
       writer sizes a clock's minimum period for the slowest edge that the
       clock pin accepts (its maximum transition, 2.5 ns). The clock gate
       ``u_regs.u_config_hold_gate`` hung on the ``apb_clk`` port's own
       net beside the root buffer, so that edge delayed the clock of
       ``u_regs.config_load`` through the tree but not the gate's clock
       pin, and the gating setup check set the period. Flat timing with an
       ideal port edge does not see it, and the mode's constants were
       applied alike in both.
     - minor
     - Each clock port drives one buffer alone, and every sink hangs below
       it, so the port's edge rate reaches every path alike.
     - ``make handoff-checks`` at both levels (the model check), and
       ``make model-period-probe``, which shows the writer's rule on a
       two-gate netlist.
   * - 37
     - The read captures of release 3.0 lay a median 90 um and up to
       445 um from their pins, with a repair buffer on every ``A_DOUT``,
       and were kept after their SRAM by buffers added after the tree. At
       8.33 ns every bank's read path failed, by up to 0.289 ns.
     - serious
     - Each capture is fixed at its own pin and driven by it alone, the
       SRAM and its captures share a branch buffer, and delay cells in the
       clock set a planned offset of 0.25 to 0.35 ns (plan, section 8.8).
     - The clock report, which fails on a bank below the floor at the slow
       corner and on a capture clocked first elsewhere (seen failing on
       the release 3.0 layout and on a trial layout), and the sign-off's
       slack check.
   * - 38
     - The ``core_clk`` registers' skew had risen to 0.293 and 0.309 ns,
       with the delayed read captures counted among them, and the tree
       builder balanced the gated branches only coarsely.
     - moderate
     - Gates at the centre of their flip-flops, the capture gates fixed
       there, a tree of inverters and buffers, and the captures reported
       apart from the other registers.
     - The clock report: 0.150 and 0.136 ns at the slow corner.
   * - 39
     - The flow's power recovery stopped in the two-corner session
       (STA-0103), so measure (d) of release 3.0 was not made. Its power
       report names no corner, which a session with two corners needs
       (tools notes).
     - minor
     - Not needed: both levels meet their power goals without sizing down
       (48.7 and 45.8 mW against 54.5 and 56.7 mW).
     - The sign-off's power check and goals.
   * - 40
     - The clock-gate wrapper's banner described the lane gate alone.
     - minor
     - It names the register group gate that it serves everywhere.
     - Reading.
   * - 41
     - The SRAM clock driver added after the tree had the same name as its
       net, so the extracted parasitics named some of that net's nodes as
       pins of the cell and the timer left them unread.
     - moderate
     - The driver and its net have different names.
     - The timer reads the sign-off's parasitics without a warning.
   * - 42
     - With the captures fixed at their pins, a capture region held only
       fixed cells, and the global placer stopped on it.
     - minor
     - The capture gate is a movable member of its region during global
       placement and is fixed at the middle of its captures afterwards.
     - The layout runs of both levels.

8 Compact derivative
====================

The plan of the compact derivative ``dbfc`` (Caminha-DBF plan, section 11)
was reviewed before its layout. That review's findings 27 to 30 are entered
below as findings 43 to 46, each with what closed it. Finding 47 was made
while the layout of outline A was closed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
   * - 43
     - Plan review, finding 27: the plan named the channel as the tight
       part, while the centre gap was over-full. The units placed in the
       gap in ``dbf`` take about 0.40 mm2, which in a gap of about 690 um
       would stand at 53 to 62%, and ``dbf``'s flow needed a placement
       density of 0.45 to route them.
     - serious
     - The gap is sized from its cells at a density of at most 0.5, the
       outline trades channel height for gap length, and the lane's stages
       next to the banks may stand in the channel (plan, section 11.2).
     - Area run 1: the gap's density is 0.417 at trial A. The release
       layout at commit d97db1a placed at a density of 0.45, and its
       sign-off run found 0 routing violations.
   * - 44
     - Plan review, finding 28: the west end blocked the lower channels.
       ``dbf``'s APB region is 150 um wide, so in a low channel its
       flip-flops cannot be placed legally, and the 103 west pins span
       257 um at their pitch, more than the opening between the SRAM rows
       below a channel of about 177 um.
     - serious
     - The APB region is sized by its area of 39,150 um2 and takes its
       width from the channel, and the west pins must fit the opening or
       take a tighter pitch in the same order (plan, section 11.3).
     - The west pins' check in ``flow/pins.tcl``, which stops the
       floorplan when the pins do not fit the opening. Area run 1 records
       trial C's route, which failed in the channel just east of the APB
       region.
   * - 45
     - Plan review, finding 29: the checks still held release 4.0's
       frame. The floorplan check held 54% at the start, the frame check
       held the pins and outline of the released base, and the abstract
       was compared with the base's, so each failed on a correct ``dbfc``
       layout.
     - serious
     - ``dbfc`` has checks of its own: the floorplan check holds its
       frozen outline and a utilization of 67.9% at the start, the pins
       are held by edge and order against ``dbf``'s release 4.0 layout,
       and the abstract is compared with ``dbfc``'s own routed layout. The
       checks of ``dbf`` and ``dbf2`` are unchanged.
     - Each check with its fault in ``signoff/dbfc_faults.toml``
       (Caminha-DBF test plan, section 7): in the release 5.0 sign-off
       the west pin moved north, the two west pins swapped, the die a
       site wider and the abstract pin moved each failed their check. The
       sign-off's frame check found 0 changes of pin order.
   * - 46
     - Plan review, finding 30: the held spare count was not assured. The
       released spare grid put one column in the narrower gap, so fewer
       than the 21 clusters and 462 cells held would be placed.
     - minor
     - The spare grid has fourteen columns, two of them in the centre gap
       (plan, section 11.3).
     - The spare report: trial A at twelve columns had 440 cells in 20
       clusters, the first trial at fourteen columns (A1) 484 in 22, and
       the release layout at commit d97db1a has 572 in 26, all free.
   * - 47
     - The flow's two-corner timing read the lane's long multiplier paths
       about 0.3 ns better than the sign-off. On trial A6 the flow gave
       +0.006 ns and the sign-off -0.267 ns. The sign-off sees about 10%
       more effective load on the long nets and clocks the launching
       register 0.17 ns later (Area run 2).
     - serious
     - A setup margin of 0.3 ns for the repair after the tree, and a setup
       and hold repair on the extracted routed layout aimed at 0.5 and
       0.13 ns (plan, section 11.3).
     - The sign-off's slack check: +0.040 ns of setup at the slow corner
       and +0.156 ns of hold at the fast corner on the release layout at
       commit d97db1a.

9 Closure of the compact derivative
===================================

The plan of release 5.1 of ``dbfc`` (Caminha-DBF plan, section 16) was
reviewed before its layout. That review's findings 31 to 35 are entered
below as findings 48 to 52, each with what closed it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
   * - 48
     - Plan review, finding 31: a correlated reading would not survive the
       repair. The routed repair re-extracted with the router's own
       extraction every round, so the buffers it added on the lane's long
       nets were timed wrongly again.
     - serious
     - The routed repair runs in rounds, each timed again by the
       sign-off's slack run on a fresh extraction, and the agreement is
       stated on release 5.1's final layout.
     - Correlation record 5.1, section 10: on the release 5.1 layout the
       flow's timer on the sign-off's parasitics reads the 100 worst
       ``core_clk`` setup and hold endpoints within 0.003 ns of the
       sign-off.
   * - 49
     - Plan review, finding 32: a repair session of the slow corner alone
       loses fast hold and shift.
     - serious
     - Setup is repaired at the slow corner and hold at the fast corner in
       both modes, one session each, and a session is kept only where no
       other corner or mode falls below its aim. The rounds end with a
       read of every corner and mode.
     - The rounds' table of the release layout (closure run 5.1,
       section 4) and the sign-off's hold and shift figures of the
       release runs.
   * - 50
     - Plan review, finding 33: the repair's aim could not reach the setup
       target.
     - serious
     - Setup is aimed at +0.20 ns, the target of 0.15 ns with the
       residual and the scatter of rerouting, below the read captures.
     - The sign-off's setup slack of the release layout, +0.246 ns at the
       slow corner, reached without a routed setup session.
   * - 51
     - Plan review, finding 34: the lane's split landed where captures
       were lost, under a tighter window.
     - serious
     - The multiplier cluster stays in the gap in a box at a density of
       0.49, the split was budgeted by unit area, and each bank's capture
       branch is set for the window and checked after the tree and on the
       routed layout, where the rounds narrow or centre a bank that
       leaves it.
     - Closure run 5.1: trials U4 and U14 stopped at the clock report
       after the tree with banks below 0.25 ns; the release layout
       captures every bank 0.278 to 0.321 ns after its SRAM.
   * - 52
     - Plan review, finding 35: no rule for a miss or for the base.
     - serious
     - A 5.1 layout is released only with SIGNOFF PASS, no check lost
       against 5.0 and better setup, ranked by setup, skew, capture
       window, hold buffers and power, and the release, hand-off views,
       README and ``make base`` name the same layout.
     - The candidate table and the base sums of the release record 5.1.

10 Release 5.2
==============

The case below was found on the RTL of release 4.0, which every level
carried, and is closed in release 5.2 at ``dbf``, ``dbf2`` and ``dbfc``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
   * - 53
     - A disable whose command reaches the core in the cycle in which the
       gate-0 beat of a framed stream, or the framing beat of an unframed
       block, is taken stopped the block after that one gate. The
       sequencer judged the pulse from ``framed`` and ``gate_count``,
       which still hold the count before that beat, so it cleared
       ``ENABLE`` at once and never held the disable pending. The gate's
       32 pairs were sent and gates 1 to 127 were never taken. The
       immediate restart of a pending double error read the framing state
       the same way, in a case that the ports cannot reach, because no
       bank is read while the block is unframed.
     - serious
     - Every decision of the sequencer on the pulse counts a beat taken
       in the same cycle. A disable then waits for the boundary of the
       pulse that the beat starts, and a pending double error waits for
       it too.
     - Runs ``framed_sweep`` and ``framing_sweep`` of the disable
       testbench sweep the command's arrival in quarter core periods
       across each beat. Both fail on release 4.0's sequencer at both
       lane counts, where the pulse runs one gate, and pass on release
       5.2 at every level. ``make equiv-disable`` lists the 64 register
       bits that differ from release 4.0.
