=================================================
Two-lane sign-off run 1: the first routed dbf2
=================================================

1 Input
=======

The routed ``dbf2`` layout of runs/dbf2-layout-1.rst (commit 7194a26) was
signed off in full with ``signoff run signoff/dbf2.toml``, into
``build/dbf2/signoff/dbf2``, in 45 min 30 s, of which the DRC deck with the
kit's extra rules took 2,723 s. The supplies were fed at the 486 points where
the chip's TopMetal2 straps would cross the block's TopMetal1 straps
(``signoff/dbf2_power_sources.toml``, generated from the routed DEF).

2 Verdict
=========

The run closed with these lines::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dbf2: run once with --record, and commit it
   SIGNOFF FAIL dbf2 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design and the layout passed. The record check found no
recorded figures for the new level. The checks that give the main figures
were run again on the same layout with ``--record`` (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,record``,
into ``build/dbf2/signoff/record``), which wrote the ``dbf2`` rows of
``runs/signoff.csv``. The full run from a clean checkout with those rows is
recorded in runs/release-2.0.rst.

3 Figures
=========

The following table gives the main figures of the run beside those of the
release 1.0 run of ``dbf``. Times are in ns.

=====================================  =========================  =========================
Figure                                 ``dbf2``                   ``dbf``, release 1.0
=====================================  =========================  =========================
Setup slack, slow / typical / fast     +0.926 / +3.293 / +4.162   +1.006 / +3.482 / +4.275
Hold slack, slow / typical / fast      +0.164 / +0.085 / +0.030   +0.288 / +0.158 / +0.071
Shift mode, setup slow / hold fast     +7.752 / +0.111            +7.846 / +0.089
Clock latency, skew, port skew         2.129, 0.121, 0.055        1.993, 0.118, 0.054
Clock slew at the typical corner       53 ps                      64 ps
Power on the workload                  54.7 mW                    53.1 mW
Static drop                            0.063% (0.75 mV)           0.069% (0.83 mV)
DRC markers, router markers            0, 0                       0, 0
Die                                    4,592.64 x 1,096.20 um     4,314.72 x 1,096.20 um
Utilization                            56.4%                      56.2%
Placed cells, synthesized cells        48,165, 41,143             33,804, 27,500
Flip-flops                             3,833                      3,061
Lines and branches covered             99.6%, 98.8%               99.6%, 98.8%
Mutants caught, all and control        90%, 80%                   93%, 70%
Pulse, gate latency (cycles)           4,113, 49                  8,209, 81
=====================================  =========================  =========================

The fast-corner hold slack of ``dbf2`` is the smallest figure of the run.
Its worst path runs from a lane's write data into an SRAM's ``A_DIN``, as in
``dbf``, and the flow's own report gave +0.048 ns there with its hold margin
of 0.1 ns on the SRAM inputs. The sign-off extracts its own parasitics and
scales their capacitance at each corner, and the 18 ps between the two
figures was not traced further. No fix was made, because the figure is met.

4 Own checks
============

The project's own checks on this layout are listed in runs/dbf2-layout-1.rst,
section 5, and all passed. The register copies are in
runs/dbf2-duplication-1.rst.
