=====================================================
Hand-off run 1: timing views of the routed block
=====================================================

1 Input
=======

The views were made from ``build/flow/final.odb`` and ``final.def`` of the
routed one-lane layout, read only, at commit b872ea7 of main. The database
had been copied again by a later read of the same layout, so make took the
routed netlist ``build/flow/final.v`` as out of date. A netlist written from
the database into the work folder was identical to it, byte for byte, so the
target ran with that file marked old and wrote nothing into ``build/flow``.

::

   make handoff HANDOFF_DIR=build/handoff-dev HANDOFF_WORK=build/handoff-dev-work \
     -o build/flow/final.v

2 Views
=======

The views are given in the following table. Each layout tool session ran
with 4 threads, and each time is the wall time of its make target run alone
on the shared 15-core machine. A target whose model is the first of its mode
also wrote the copy of that mode's constraints without ``set_driving_cell``.

======================  ==============================================================  ========
View                    Made by                                                         Time (s)
======================  ==============================================================  ========
``dbf.gds``             Copy of the final GDS                                           0.1
``dbf.lef``             Abstract session on the final database                          0.3
``dbf.v``               Copy of the routed netlist                                      0.0
``dbf_slow.lib``        One session with the slow libraries alone, extraction with the  2.9
                        platform's rules to ``dbf_slow.spef``, functional constraints
``dbf_fast.lib``        The same with the fast libraries, to ``dbf_fast.spef``          2.7
``dbf_typ.lib``         The same with the typical libraries, to ``dbf_typ.spef``        2.8
``dbf_shift_slow.lib``  One session with the slow libraries alone, ``dbf_slow.spef``    1.8
                        read back, shift constraints
``dbf_shift_fast.lib``  The same at the fast corner with ``dbf_fast.spef``              1.6
``dbf_*.sdc``           Copies of the functional and shift constraints                  0.0
======================  ==============================================================  ========

The check of section 4 took 0.6 s, so the views and the check add up to
about 13 s.

3 Shift models and mixed corners
================================

The scan ports do not tell the two modes apart. The cell library's setup and hold
checks of the scan flops' SCD pins carry no condition on SCE, so the
functional models also have setup and hold on every ``scan_in`` bit, and the
shift models keep setup and hold on the functional inputs through the D
pins. The clock-to-output of ``scan_out`` comes from the last flop of each
chain in either mode. A comparison of the two slow models found the same
482 timing groups in both, their least values within 0.5 ps of each other,
and only the following ones in the functional model:

* setup of ``core_rst_n`` against ``core_clk`` and of ``apb_rst_n`` against
  ``apb_clk``, from the resets' bounds,
* the clock-to-output of ``apb_pready``, whose only register is the second
  stage of ``u_apb_reset_sync``. Shift bypasses the synchronizer to the held
  ``apb_rst_n``, so the output is constant.

The check therefore tells the modes apart by their case analysis, read from
each mode's SDC in the hand-off folder. A model must have no arc on a port
that its mode holds, and a functional model must have an arc on every port
that only shift holds (the two resets). The chains are checked in the shift
models only, for setup and hold on each ``scan_in`` bit and a clock-to-output
arc on each ``scan_out`` bit.

A fast shift model written in one session with the slow and fast corners
loaded passed the comparison of clock-to-output that the check held before.
Its clock-to-output tables were the fast corner's, but both minimum periods
were the slow corner's (8.420 ns for ``core_clk`` and 3.419 ns for
``apb_clk``, against 3.610 and 1.580 ns). The same held for a fast functional
model written that way, and the check as committed in 3f0cc2d passed it with
``checks: 9 passed, 0 failed``. The comparison of corners now includes the
minimum period of each clock, and fails both models. The failure of the
earlier check on a slow clock-to-output was reproduced with a pair of models
that OpenROAD wrote in one session with both corners loaded.

The following table gives the functional bad models of section 5 under the
check before and after this change. The check of 3f0cc2d read no shift
model.

==================================  ======================  ======================
Bad model                           Check of 3f0cc2d        This check
==================================  ======================  ======================
Functional fast, both corners       9 passed, 0 failed      18 passed, 1 failed
Functional slow, shift SDC          8 passed, 1 failed      17 passed, 2 failed
OpenROAD pair, both corners         8 passed, 1 failed      16 passed, 3 failed
==================================  ======================  ======================

The functional model written from the shift constraints failed the earlier
check only because ``apb_pready`` had a clock-to-output in one corner's model
and not in the other's.

4 Check on the good views
=========================

The check of the views of section 2 printed the following lines and exited
0::

   PASS views present (13 files)
   PASS netlist ports (248 bits)
   PASS LEF size (4314.720 x 1096.200 um)
   PASS LEF pins (248 ports)
   PASS LEF layers
   PASS Liberty slow (248 ports, clock-to-output 0.942 to 4.247 ns, minimum period apb_clk 3.419, core_clk 8.420 ns)
   PASS functional slow mode (held scan_en scan_mode, timed apb_rst_n core_rst_n)
   PASS Liberty fast (248 ports, clock-to-output 0.402 to 1.795 ns, minimum period apb_clk 1.580, core_clk 3.610 ns)
   PASS functional fast mode (held scan_en scan_mode, timed apb_rst_n core_rst_n)
   PASS Liberty typ (248 ports, clock-to-output 0.596 to 2.697 ns, minimum period apb_clk 2.254, core_clk 5.310 ns)
   PASS functional typ mode (held scan_en scan_mode, timed apb_rst_n core_rst_n)
   PASS fast below slow (484 tables, closest apb_clk at 1.580 against 3.419 ns)
   PASS Liberty shift slow (248 ports, clock-to-output 0.942 to 4.247 ns, minimum period apb_clk 3.419, core_clk 8.420 ns)
   PASS shift slow mode (held apb_rst_n core_rst_n scan_en scan_mode)
   PASS shift slow chains (8 scan inputs, 8 scan outputs)
   PASS Liberty shift fast (248 ports, clock-to-output 0.402 to 1.795 ns, minimum period apb_clk 1.580, core_clk 3.610 ns)
   PASS shift fast mode (held apb_rst_n core_rst_n scan_en scan_mode)
   PASS shift fast chains (8 scan inputs, 8 scan outputs)
   PASS shift fast below slow (480 tables, closest apb_clk at 1.580 against 3.419 ns)
   checks: 19 passed, 0 failed

5 Checks on bad views
=====================

The bad models were written in ``build/handoff-bad-shift/`` from the command
line, on the same database and SPEF files. The first was written by the
hand-off's own script with the functional copy of the constraints, in
1.9 s::

   VIEW_LIBRARY=dbf_shift_slow VIEW_LIB_FILES="$SLOW_LIBS" \
     VIEW_SDC_FILE=build/handoff-dev-work/views.sdc ODB_FILE=build/flow/final.odb \
     SPEF_IN_FILE=build/handoff-dev/dbf_slow.spef \
     LIBERTY_FILE=build/handoff-bad-shift/func_sdc_shift_slow.lib \
     $LAYOUT_TOOL -exit -no_init -threads 4 scripts/write_timing_view.tcl

``SLOW_LIBS`` holds the two slow Liberty files of the hand-off and
``LAYOUT_TOOL`` the layout tool that ``tools/flow.mk`` names. The models with
both corners loaded came from ``build/handoff-bad-shift/mixed.tcl``, which
reads the slow and fast libraries with ``define_corners slow fast`` and
``read_liberty -corner``, then the database, ``dbf_fast.spef`` and the
constraints named by ``VIEW_SDC_FILE``, and ends with
``write_timing_model -scene fast`` (2.3 s for the shift model, 3.3 s for the
functional one). ``mixed_openroad.tcl`` does the same in ``openroad`` from
the final DEF and writes both corners' models (19 s). For each case a folder
links the good views and puts the bad model in the place of its good one,
and the check ran on it as the target runs it::

   make handoff-check HANDOFF_DIR=build/handoff-bad-shift/shift-from-func

Every case failed with make's exit 2. The following table gives each bad
model and the failing lines, cut to the first problems. The edited copy is
the good slow shift model with its library renamed ``dbf_slow`` and
``scan_out[3]`` made an input. The model without chains was written with
false paths from every ``scan_in`` and to every ``scan_out`` bit added to the
shift constraints.

===============================  ===============================================================================
Bad model                        Failure reported
===============================  ===============================================================================
Shift slow, functional SDC       ``FAIL shift slow mode: 2 found (held apb_rst_n core_rst_n scan_en scan_mode)``,
                                 ``apb_rst_n is held but has setup_rising``, ``core_rst_n is held but has
                                 setup_rising``, and ``FAIL shift fast below slow: 4 found``, ``apb_pready
                                 apb_clk rising_edge late cell_rise is in one view only``
Shift fast, both corners         ``FAIL shift fast below slow: 4 found (480 tables, closest apb_clk at 3.419
                                 against 3.419 ns)``, ``core_clk core_clk minimum_period late rise_constraint:
                                 8.420 ns fast, 8.420 ns slow``
Functional slow, shift SDC       ``FAIL functional slow mode: 2 found``, ``core_rst_n is held only in the other
                                 mode but has no arc``
Functional fast, both corners    ``FAIL fast below slow: 4 found (484 tables, closest apb_clk at 3.419 against
                                 3.419 ns)``
OpenROAD pair, both corners      ``FAIL fast below slow: 240 found (240 tables, closest apb_prdata[26] at 1.119
                                 against 1.025 ns)``, ``apb_prdata[0] apb_clk rising_edge late cell_rise:
                                 1.226 ns fast, 1.160 ns slow``, and ``FAIL Liberty slow``, ``pin VDD is no
                                 port``
Shift slow, edited copy          ``FAIL Liberty shift slow: 2 found``, ``library dbf_slow is not
                                 dbf_shift_slow``, ``pin scan_out[3] is input, the port is output``
Shift slow, without chains       ``FAIL shift slow chains: 16 found (8 scan inputs, 8 scan outputs)``,
                                 ``scan_in[0] has no hold_rising arc``, while every ``scan_out`` bit kept its
                                 clock-to-output arc
===============================  ===============================================================================

The OpenROAD pair gave the same ``fast below slow`` line as the OpenROAD pair
kept in ``build/handoff-bad/trap`` gives under the check of 3f0cc2d. Its
models also carry VDD and VSS as signal pins, which the new comparison of
pins with the netlist's ports finds.

6 Open
======

* The layout tool leaves path exceptions given with ``-through`` or ``-to``
  out of the models and warns so. The crossing bounds and hold false paths
  between the clocks are given with ``-to``, and a false path to
  ``scan_out`` did not remove its arcs (section 5). The models may therefore
  be tighter than the constraints. They were not compared with a flat timing
  of the block.
* Shift models were made at the slow and fast corners only, and hold in
  shift at the top was not checked.
* ``make handoff`` without ``-o`` rewrites ``build/flow/final.v`` whenever
  the final database is newer than that netlist, which writes into the
  layout's folder.
