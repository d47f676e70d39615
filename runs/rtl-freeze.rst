=====================================
Caminha-DBF beamformer: RTL freeze
=====================================

1 Freeze
========

The RTL is frozen at commit a637b50, the last change to rtl/. From this
commit on, a change to the RTL needs a reason from a report, a review or a
failing test, stated in its commit and in a run record.

The freeze rests on the following results, all on that RTL.

=====================================  ===================================
Check                                  Result
=====================================  ===================================
Testbench, eleven runs                 all pass (``make bench``)
Line and branch coverage               99.4% and 98.7% (sign-off coverage)
Synthesized cells, one lane            about 26,600 (sign-off size)
Equivalence, placed netlist            proved, copies folded
Routed timing, slow corner             +1.07 ns setup
Routed timing, fast corner             +0.06 ns hold
=====================================  ===================================

The last change before the freeze came from the testbench: an arming of
``ECC_INJECT`` that reached the core in the cycle after the previous
target's write-back was lost (design review, finding 14).

2 Outline
=========

The outline is fixed with the RTL. The layout flow derives it from the
synthesized cell area and the SRAMs at 54% utilization and an aspect ratio
of 4:1, and from now on keeps the core given in the layout settings
(``OUTLINE_CORE``) and logs the derived one beside it. The following table
gives the frozen figures.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Cell area at the freeze                378,464 um2
SRAM area                              2,111,569 um2
Core                                   4,294.56 x 1,073.52 um (4.610 mm2)
Die                                    4,314.72 x 1,096.20 um (4.730 mm2)
Channel between SRAM keep-outs         320.60 um
=====================================  ===================================
