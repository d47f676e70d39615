=============================================
Release 1.0: sign-off from a clean checkout
=============================================

1 Input
=======

Release 1.0 is commit ae167b0 of main. It was cloned into an empty folder
with ``build/`` linked to an empty cache folder, and built and judged there
with three commands, each run once::

   make signoff
   signoff run signoff/dbf.toml --release --out build/signoff/release
   make handoff

``make signoff`` rebuilt every stage from the RTL: the model and unit tests,
synthesis with one lane, the layout flow to GDS at 4 threads, the GDS layer
check, the clock report, the equivalence of the routed netlist with its
register copies folded, the scan shift simulation, the four-state reset check
and the latency check on the routed netlist, and the whole sign-off. The
release run of the sign-off ran beside the last step, on the same files.
``make signoff`` took 43 min 30 s on the 15-core machine, 37 min 34 s of
it in the sign-off, whose DRC deck with the extra rules took 2,228 s. The
release run took 11 min 48 s and ``make handoff`` 13 s.

2 Verdicts
==========

``make signoff`` ended with its tally and the sign-off's verdict::

   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === step signoff-full: PASS in 2254 s
   ci: 11 passed, 0 failed

The release run ended with::

   PASS  drc          3 of 3 items passed, 697 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The tally counts the steps of the target, the sign-off included; its label
is the step script's own. The report of the release run holds
``"verdict": "PASS"`` and ``"release": true`` with no check left out. Both
runs passed the lock check, which compares ``signoff/dbf.limits.toml``
with the locked limits, so the limits judged are the specification's, with
the one-lane goals and the outline fixed at RTL freeze. With over 10,000
cells the release run leaves the kit's extra DRC rules out; ``make signoff``
ran them, with no marker.

3 Figures
=========

The following table gives the figures of the ``make signoff`` run against
their limits. The release run gave the same figures, and so did the whole
sign-off of the working tree's layout that preceded it; only the RTL
simulation time differs between the three reports. The sign-off's record
check passed its 17 items against ``runs/signoff.csv`` within its
tolerance, and the file, recorded from signoff-1, already holds these values
to the six digits that it keeps, so it was not rewritten.

=====================================  ==================  ==================================
Figure                                 Limit               Release 1.0
=====================================  ==================  ==================================
Setup slack, slow / typical / fast     >= 0 (9.43 ns)      +1.006 / +3.482 / +4.275 ns
Hold slack, fast / typical / slow      >= 0                +0.071 / +0.158 / +0.288 ns
Shift mode, setup slow, hold fast      >= 0 (40 ns)        +7.846 ns, +0.089 ns
Clock latency, skew, port skew         --                  1.993, 0.118, 0.054 ns
Pulse, gates back to back              <= 8,272 cycles     8,209 cycles
Sample pair to the gate's last beam    <= 112 cycles       81 cycles
Die area                               <= 4,729,800 um2    4,729,796 um2
Placed cells, synthesized cells        <= 66,000           33,804, 27,500
Utilization                            --                  56.2%
Static drop, worst rail                <= 2%               0.069% (0.83 mV)
DRC markers, router markers            0                   0, 0
Lines and branches covered             90%                 99.6%, 98.8%
Mutants caught, all and control        85%, 70%            93%, 70%
Power on the workload, typical         --                  53.1 mW (SRAMs 22.2 mW)
Wire length                            --                  2.69 m, none above Metal5
=====================================  ==================  ==================================

4 Own checks
============

The checks that the sign-off does not make ran on the routed netlist written
from the final database of the same run (``build/flow/final.v``) and passed
with the following results.

The following table gives the result of each.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Equivalence, routed netlist            3 freeze copies folded, EQUIVALENT in 32 s
Scan shift, eight chains               258, 401, 401, 401, 400, 401, 401 and 401
                                       flops, 834 bits each, 0 mismatches,
                                       0 unknown
Four-state reset                       XPROP PASS
Read to write-back                     7 cycles for all 25,280 reads of 395
                                       framed gates, limit 7
Gate latency, pulse                    81 cycles (limit 112), 8,209 cycles,
                                       every pair equal to the model
GDS layers                             nothing on TopMetal2
Checks after global placement          7 passed (constraints, endpoints,
                                       macros, supply pins and vias)
Clock insertion, slow corner           core_clk registers 1.918 to 2.029 ns,
                                       apb_clk 0.485 to 0.499 ns
=====================================  ==========================================

The latency check was seen to fail on the routed netlist of this layout
when its limits were set below the design's: with the write-back expected
6 cycles after its read it reported every write-back (``word 2 written 7
cycles after its read``), and with a gate limit of 80 cycles it reported
``gate latency 81 over 80``. Both runs exited 2 (``make latency-netlist
LATENCY_NETLIST=build/flow/final.v LATENCY_LIMITS=+loop_cycles=6``, and
``+gate_limit=80``). The folding of the register copies refused a copy with
a moved reset or a gated clock (Duplication run 2, section 4), and the
views' check failed on seven bad views (Hand-off run 1, section 5).

5 Hand-off views
================

``make handoff`` wrote the 13 views in 13 s and their check passed all 19
items, with the same figures as Hand-off run 1 (clock-to-output 0.942 to
4.247 ns slow and 0.402 to 1.795 ns fast, minimum period of core_clk
8.420 ns slow and 3.610 ns fast). The abstract is identical, byte for byte,
to the one that Hand-off run 1 and the integration notes' pin tables were
made from, and ``make integration-tables`` on it left
``doc/integration_pins.rst`` unchanged. ``make route-picture`` redrew
``runs/routed.png`` identical to the committed file.

6 Mutants that survive
======================

The sign-off's mutant check passed (93% of all mutants and 70% of the
control mutants caught, against 85% and 70%). The following mutants
survive the bench. The reason given for each was found by reading the RTL
and the specification; none is proved.

=====  ===========  ============================================  ============================================
No.    Class        Mutant                                        Why no port shows it
=====  ===========  ============================================  ============================================
1      all          ``u_seq.config_loaded`` stuck at 0            The reload request is also masked by
                                                                  ``configured``, which the same restart
                                                                  command sets earlier
13     all          ``steer_gate`` reads 4, not 0, before the     Before framing only pulse 0 is steered,
                    session is framed                             whose phase is 0 for every gate, and the
                                                                  leaving sample is zero
95     control      bank 6 read strobe inverted                   All eight slots of a group read one
                                                                  address, so bank 6's output keeps the word
                                                                  that an earlier slot of the group read
99     control      bank 6 enabled on every cycle                 Extra reads change no SRAM word, and the
                                                                  read data is taken only in the bank's slot
103    control      bank 2 read enable held high during writes    A write cycle's data out is never taken,
                                                                  since the bank's own read follows in the
                                                                  next slot and replaces it
105    control      ``u_config_ack_sync.stage1`` without reset    A reset of at least 4 APB periods outlasts
                                                                  the fall of the core's acknowledge, so
                                                                  the stage holds 0 at the release as a
                                                                  reset stage would
107,   control      lane read strobe of one bank stuck at 1       As for 99
108
=====  ===========  ============================================  ============================================

The sign-off also set 16 mutants aside by its own rule, each changing only
an SRAM's idle pins, unused reads, the order of words or scan mode.

7 Open and not run
==================

* No metal fill is in the block, and the kit's density rules were not run
  on it.
* The platform holds one RC model, so the three SPEF views are equal and
  extracted RC corners were not timed; the sign-off scales the nominal
  capacitance by 1.12 and 0.88 at the slow and fast corners.
* The sign-off's RTL comparison rests 347 of 11,590 compare points on
  20,000 random cycles rather than a proof.
* The timing models leave out exceptions given with ``-through`` or ``-to``
  and were not compared with a flat timing of the block; there is no
  typical-corner shift model.
* Capture-mode timing, test patterns and a memory test were not made.
