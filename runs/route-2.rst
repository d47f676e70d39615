=====================================================
Routing run 2: stitched scan chains and the sign-off
=====================================================

1 Input
=======

The flow of run 1 was run from the synthesized netlist to the GDS with
``make final route-picture``, now with the scan chains stitched by location
after global placement and the register copies made there. The chains hold
3,065 flops: 258 on ``apb_clk`` in chain 0 and 401 on ``core_clk`` in each
of chains 1 to 7. The whole run took 93 s on 4 threads, and the routed
design was then checked by the sign-off groups for timing and layout.

2 Flow results
==============

The repair after the tree started from -2.288 ns on the ``scan_en`` net and
ended at +1.048 ns, with 39 hold buffers. The global route repair added 316
buffers for slew and 47 hold buffers, and the antenna repair 10 diodes. The
first global routes overflowed 10,698 tracks, and the final route kept 74
tracks on 51 gcell edges above the reduced capacity, all with free tracks,
with the tightest area at 92%. Detailed routing reached no violation at its
third pass, and the antenna faults that it found on 225 nets were cured by
bridges and 11 diodes.

The flow's routed timing report gave the slacks of the following table, in
ns.

======  =========  ========
Corner  Setup WNS  Hold WNS
======  =========  ========
slow    +1.070     +0.236
fast    +3.989     +0.074
======  =========  ========

No endpoint failed in either mode. The worst hold at the fast corner is the
write data into ``A_DIN`` and the sample inputs into the steering unit.

The clock report gave the figures of the following table on the final
database, in ns.

==========  ===================  ======  =====  =====  =====
Clock       Sinks                Corner  Min    Max    Skew
==========  ===================  ======  =====  =====  =====
core_clk    2,807 registers      slow    1.940  2.059  0.119
core_clk    8 SRAMs              slow    1.607  1.767  0.160
core_clk    2,807 registers      fast    0.843  0.886  0.043
core_clk    8 SRAMs              fast    0.699  0.784  0.085
apb_clk     258 registers        slow    0.497  0.594  0.097
apb_clk     258 registers        fast    0.213  0.254  0.041
==========  ===================  ======  =====  =====  =====

The stages took 8 s for the tree and repair, 5 s for the global route, 4 s
for the detailed route, under a second for fill, 3 s for extraction and the
final report and 8 s for the GDS merge.

3 Sign-off
==========

The sign-off groups slack, electrical, clocks, placement, macros, grid,
routing and antenna were run on the final DEF and GDS. The figures of the
following table were reported, with the timing in ns.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, slow, typical      +1.069, +3.349
Setup slack, fast               +4.065
Hold slack, slow, typical       +0.237, +0.135
Hold slack, fast                +0.061
Hold slack, shift mode, fast    +0.069
Clock latency                   1.990
Clock skew                      0.122
Port skew                       0.076
Clock slew, typical             74 ps
Router violations               0
Wire length                     2,666,899 um
Utilization                     56.2%
==============================  ==================

Seven groups passed. Electrical failed on one item of 19:

::

   fail port_buffers: 3 ports meet logic with no buffer or pad between:
        scan_in[3], scan_out[0], scan_out[1]

The ports are buffered at the start of global placement, before the chains
exist. The stitching then joins ``scan_in[3]`` straight to an SCD pin and
takes ``scan_out[0]`` and ``scan_out[1]`` from flop outputs that also drive
logic, and no later step buffers them again. The fix belongs to the
stitching: each scan port must get a buffer of its own once the chain is
joined, for example by ``buffer_ports`` or ``insert_buffer`` at the end of
the stitching hook. The other scan ports passed only because repair happened
to buffer their nets.

4 Open
======

The fast-corner hold of +0.061 ns at sign-off is 13 ps below the flow's own
figure, since the flow extracts one nominal corner. Drop, power, the decks
and the remaining sign-off groups were not run on this layout. The
``A_DOUT`` capacitance limit of run 1 still stands, although the electrical
check did not report it.
