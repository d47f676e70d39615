===================================================
Sign-off run 1: the frozen design, routed to GDS
===================================================

1 Input
=======

The frozen RTL (a637b50) was synthesized with one lane and taken through the
layout flow to GDS with the frozen outline, at commit e64ee2f, by
``make final``. The whole sign-off then ran on the result with
``signoff run signoff/dbf.toml --record``, on 10 cores, in 31 minutes, of
which the DRC deck took 1,863 s. The supplies were fed at the 457 points where
the chip's TopMetal2 straps would cross the block's TopMetal1 straps
(``signoff/power_sources.toml``).

2 Verdict
=========

The run closed with these lines::

   SIGNOFF OPEN dbf (not signed off): 28 passed; open: goals; not applicable:
   frozen, rebuilt, levels, faults, record
   fail bench_pulse_cycles: 8209 (at most 4176) [open: ...]
   fail bench_gate_latency: 81 (at most 80) [open: ...]

Every check passed but the two goals, which stand in ``signoff/pending``.
They hold the two-lane figures, and the one lane that the first synthesis
chose meets the one-lane figures of the statement of work (8,272 and 112
cycles). The design is therefore not signed off.

An earlier run of the same day, on the layout before the outline was frozen,
failed structure (four unread APB inputs not listed), crossings (the
acknowledge synchronizers named by a net in place of their first-stage
drivers, and a shift-mode reset entry that matched no searched crossing),
and the bench, coverage and mutants, whose bench was being changed during
the run. The configuration was mended as stated and the bench settled before
this run.

3 Figures
=========

The following table gives the main figures of the run. Times are in ns.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Setup slack, slow / typical / fast     +1.006 / +3.482 / +4.275
Hold slack, slow / typical / fast      +0.288 / +0.158 / +0.071
Hold slack, shift mode, fast           +0.089
Clock latency, skew, port skew         1.993, 0.118, 0.054
Clock slew at the typical corner       64 ps
Power on the workload                  53.1 mW (SRAMs 22.2 mW)
Static drop                            0.07% (0.83 mV)
DRC markers, router markers            0, 0
Core, die                              4,294.56 x 1,073.52 um, 4,314.72 x 1,096.20 um
Utilization                            56.2%
Placed cells, synthesized cells        33,804, 27,500
Wire length                            2.69 m, none above Metal5
Lines and branches covered             99.6%, 98.8%
Mutants caught, all and control        93%, 70%
=====================================  ===================================

4 The project's own checks
==========================

The checks that the sign-off does not make ran on the routed netlist of the
same layout (``make scan-sim-routed xprop-routed latency-routed``) and passed.

=====================================  ===================================
Check                                  Result
=====================================  ===================================
Scan shift, eight chains               lengths 258, 401 x 6 and 400, pass
Four-state reset check                 no control output unknown, pass
Read to write-back, every word         25,280 reads, each written back 7 cycles later
Gate latency, pulse                    81 and 8,209 cycles against the model
TopMetal2 shapes in the GDS            none
=====================================  ===================================

The SDC sets no limit on clock-path slew, so the clock-pin slew check of the
statement of work does not apply. The static drop is judged with the
sign-off's ideal supplies at the feed points; the chip's own grid adds to it.

5 Open
======

The two goals are open until the limits are set for the lane count built.
The density rules of the kit's deck were not run, since the configuration
leaves them off, and the block has no metal fill drawn. Both stay open for
the chip's assembly.

6 Rebuild from a clean checkout
===============================

``make signoff`` was then run in a fresh clone of commit 36a52b1,
with an empty home folder. It rebuilt the model checks, the unit tests,
synthesis, the layout to GDS and the own checks, and ran the whole sign-off,
in 35 minutes on 10 cores::

   SIGNOFF OPEN dbf (not signed off): 29 passed; open: goals; not applicable:
   frozen, rebuilt, levels, faults
   ci: 10 passed, 0 failed

The figures equalled those of section 3, so the record check passed against
``runs/signoff.csv``, and the regenerated feed points equalled the committed
ones.
