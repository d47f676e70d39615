=====================================================
Placement run 1: flow bring-up and checks on bad input
=====================================================

1 Setup
=======

The flow was brought up before the synthesized top existed, on a stand-in
netlist with the real ports, the real bank hierarchy
(``gen_bank[s].u_bank.u_sram.u_macro``) and about 43,000 cells of lane,
steering and register logic. The stand-in was synthesized in the scratch
build folder and is not kept. Every stage through detailed placement ran in
under a minute on 4 threads.

2 Findings
==========

2.1 VDD! band taken from the wrong pin
--------------------------------------

The SRAM grid places one Metal5 VDD strap of each row inside the reach of the
macro's short ``VDD!`` ports. The first grid script took the band from the
highest ``VDD!`` shape and logged a band centre of 168.23 um. Four of the 68
``VDD!`` ports run the full macro height, so the band came out as the whole
macro. The script now takes the shortest reach, 38.825 um, as the following
log lines show.

::

   Grid: SRAM R0 straps from 17.41 um, VDD! band centre 19.41 um
   Grid: SRAM MX straps from 35.05 um, VDD! band centre 317.05 um

2.2 The grid check does not see a missed port
---------------------------------------------

``check_power_grid`` treats each macro supply pin as one node. A grid built at
an 80 um strap pitch with no VDD strap inside either band passed it on both
nets, although 64 ``VDD!`` ports of each macro had no via. A second check
was added after global placement, which requires a via of the right net on
every Metal4 supply port of each SRAM.

2.3 Tie cells in the keep-outs after global placement
-----------------------------------------------------

On the global placement, 1,107 cells lay in the SRAM keep-outs, 1,084 of
them tie cells that sit on their SRAM pins until legalization. The floorplan
check therefore requires a legal placement (``check_placement``) and runs on
the detailed placement, which has none in the keep-outs.

3 Checks on bad input
=====================

Each check was seen to fail once on an input made bad on purpose in the
scratch build folder. The following table gives the input and the failure
reported.

=======================================  =====================================================
Bad input                                Failure reported
=======================================  =====================================================
Functional SDC plus a false path from    ``FAIL constraints that match nothing: 2 found``
``sample_vld``                           (STA-0366 and STA-0471), make exit 2
Functional SDC without the beam          ``FAIL unconstrained endpoints: 77 found``, make
output delays                            exit 2
Bank 2 moved onto bank 0                 ``FAIL macro placement: 2 found`` (not fixed,
                                         overlap), exit 1
SRAM grid at 80 um pitch, no strap in    ``FAIL every SRAM supply port has a via: 512 found``,
the VDD! bands                           exit 1
Placed DEF with bank 4 turned to R0      ``FAIL SRAM rows, orientation and lane halves``:
                                         ``bank 4 is in the south row as R0, not MX``, exit 1
Placed DEF with ``beam_valid`` routed    ``FAIL routing and supply layers``: ``beam_valid is
on TopMetal2                             routed on TopMetal2``
Global placement DEF                     ``FAIL legal placement`` and ``FAIL SRAM keep-outs:
                                         1107 found``
20 flops stitched, the rest not          ``FAIL scan flops``: ``3996 scan flops are on no
                                         chain``
=======================================  =====================================================

A DEF with all 4,016 flops stitched into eight chains of 502 passed the scan
check, which confirms the chain trace as well.
