==========================================================
Timing correlation 5.1: the flow's timer and the sign-off
==========================================================

1 Readings
==========

The lane's multiplier paths of ``dbfc`` read about 0.3 ns better in the
flow than at the sign-off. This record takes the routed layout of release
5.0 of ``dbfc`` (commit 2bafe1b) and reads the same endpoints in the flow's
timer with each source of parasitics, in sessions of one corner and of two,
and sets them beside the sign-off run of that release. The release 4.0
layouts of ``dbf`` and ``dbf2`` (commit 6c6f3f8) are read in the same way.
Every layout was checked against ``flow/base.sha256`` before it was read.

The worst setup endpoint of ``core_clk`` at the slow corner of release 5.0
is ``gen_lane[0].u_lane.u_cmul.product_rr[38]/D``, launched from
``gen_lane[0].u_lane.sum_twiddle_re[1]``. Its slack in each reading is given
in the following table, in ns.

===========================================================  ==========
Reading of the release 5.0 layout of dbfc                    Slack (ns)
===========================================================  ==========
Flow's timer, slow and fast corners loaded, flow's SPEF          +0.349
Flow's timer, slow corner alone, flow's SPEF                     +0.349
Flow's timer, slow corner alone, flow's SPEF scaled by 1.12      +0.067
Flow's timer, slow corner alone, sign-off's SPEF                 +0.039
OpenROAD as the sign-off times it, sign-off's SPEF               +0.040
Sign-off (``setup.rpt``, ``sta.tsv``)                            +0.040
===========================================================  ==========

The flow's reading and the sign-off's differ by 0.309 ns here. The two-corner
session gives exactly the slack of the session with the slow corner alone, and
all but 0.001 ns of the difference lies in the parasitics. The corner capacitance takes
0.282 ns of it (91%), the extraction 0.028 ns (9%), and the timer returns
0.001 ns.

2 Method
========

The target ``timing-correlation`` (``mk/correlation.mk``) gained three
settings for this record. ``CORRELATION_LOADED="slow fast"`` loads both
corners' Liberty in each session, as the flow's routed report does, and reads
one SPEF for both without ``-corner``. Each session now writes the capture
clock of every endpoint, so that ``CORRELATION_CLOCK=core_clk`` ranks only
that clock's endpoints. The report gives the spread of the difference over
the ``CORRELATION_COUNT`` worst of them. With ``CORRELATION_AGAINST`` the
report compares two readings of the flow's timer instead of one with the
sign-off. Each reading of section 3 was made as follows, with its SPEF
variables set as the table of section 3 states::

   make timing-correlation LEVEL=dbfc CORRELATION_MODES=func \
     'CORRELATION_CORNERS=slow=slow_1p08V_125C fast=fast_1p32V_m40C' \
     CORRELATION_SIGNOFF=/var/cache/dbf-rel50c/dbfc/signoff/dbfc \
     CORRELATION_COUNT=100 CORRELATION_CLOCK=core_clk \
     CORRELATION_DIR=build/corr/dbfc/two CORRELATION_REPORT=build/corr/dbfc/two.rst \
     CORRELATION_LOADED="slow fast"

The sign-off's figures of release 5.0 are those of its own run. For
``dbf`` and ``dbf2`` the routed layouts of release 4.0 were copied into the
build folder and timed by the sign-off with ``signoff run signoff/dbf.toml
--only slack`` (and ``dbf2.toml``), each into a folder of its own. These runs
gave setup +0.261 and +0.208 ns and hold +0.088 and +0.060 ns, as the
release did.

``flow/path_arcs.tcl`` reports one path as JSON in either timer, from the same
session set-up, and ``scripts/path_arcs.py`` sets several such reports side
by side. The sign-off's worst path was reported first, in OpenROAD on the
sign-off's database and SPEF, and its pins were then given to the other
readings (``PATH_PINS``), so that each reads the same path.

``make signoff-extraction`` extracts the routed DEF in OpenROAD with the
kit's rules file and the sign-off's cut resistances
(``flow/signoff_extraction.tcl``), and writes a copy of the SPEF for each
corner with the sign-off's capacitance unit.

3 Endpoints of dbfc
===================

The differences from the sign-off over the 100 worst ``core_clk`` endpoints
of each check are given in the following table, in ns. Setup is taken at the
slow corner and hold at the fast one, in the functional mode. A positive
difference means that the flow's timer is optimistic.

===========================================  ===========  ================  ==========  ================  ===========
Parasitics in the flow's timer               Setup, mean      Setup, range  Hold, mean       Hold, range  Worst setup
===========================================  ===========  ================  ==========  ================  ===========
Flow's SPEF, slow and fast corners loaded         +0.088  -0.010 to +0.313      +0.007  -0.002 to +0.044       +0.250
Flow's SPEF, one corner a session                 +0.088  -0.010 to +0.313      +0.007  -0.002 to +0.044       +0.250
Flow's SPEF scaled by 1.12 and 0.88               +0.001  -0.041 to +0.034      +0.005  -0.005 to +0.044       +0.067
Sign-off's typical SPEF at both corners           +0.092  -0.010 to +0.326      +0.002  -0.004 to +0.006       +0.250
Sign-off's SPEF of each corner                    -0.001   -0.002 to 0.000       0.000    0.000 to 0.000       +0.039
Sign-off's SPEF of each corner, both loaded       -0.001   -0.002 to 0.000       0.000    0.000 to 0.000       +0.039
OpenROAD's extraction as the sign-off's           -0.001   -0.002 to 0.000       0.000    0.000 to 0.000       +0.039
===========================================  ===========  ================  ==========  ================  ===========

The sign-off's worst setup slack is +0.040 ns and its worst fast hold
+0.156 ns. The lane's multiplier paths carry the large differences in setup.
The read captures, which bound the flow's worst figure at +0.250 ns, agree
within 0.01 ns in every reading.

4 Arcs of the worst path
========================

The following table gives the sign-off's worst path as each reading times
it, in ps. The flow's timer reads this path at +0.398 ns, since its own
worst path to the endpoint runs through other gates.

=====================  ========  ==========  ==========  ===========  =============
Figure                 Sign-off  Two-corner  Slow alone  Scaled 1.12  Sign-off SPEF
=====================  ========  ==========  ==========  ===========  =============
Launch clock latency       1998        1799        1799         1881           1998
Capture clock latency      1678        1552        1552         1618           1678
Cell delays, 31 arcs       7181        7044        7044         7355           7179
Wire delays                 230          76          76           82            232
Load on the path (fF)     799.0       750.8       750.8        812.7          799.0
Reconvergence credit         82          77          77           80             82
Setup time                  342         342         342          342            342
Slack                        40         398         398           67             39
=====================  ========  ==========  ==========  ===========  =============

The arcs that account for most of the difference are given in the following
table, with the cell delay, the wire delay into the next cell and the load,
in the flow's two-corner reading and in the sign-off.

===================  ==============  ==========  =========  =============
Driving pin          Cell            Delay (ps)  Wire (ps)      Load (fF)
===================  ==============  ==========  =========  =============
``_33134_/X``        sg13g2_or2_2     463 / 481     6 / 19   98.8 / 108.7
``rebuffer8541/Y``   sg13g2_inv_2     444 / 459    16 / 53  120.8 / 132.2
``_35736_/Y``        sg13g2_a21oi_1   751 / 802     7 / 24    62.7 / 68.8
``rebuffer11893/X``  sg13g2_buf_2     314 / 319    10 / 24    76.9 / 83.4
``_35781_/X``        sg13g2_xor2_1    426 / 449      1 / 3    26.0 / 28.4
``remap13985/Y``     sg13g2_inv_4     202 / 176    32 / 94  136.6 / 148.2
===================  ==============  ==========  =========  =============

The long nets of the path carry 9 to 10% more load in the sign-off, and the
cell delays and slews follow the load. The two-corner and the slow-only
readings agree in every arc, slew and latency, and so do the flow's timer and
the sign-off's on the sign-off's SPEF, within 2 ps an arc. The full tables
are written by ``scripts/path_arcs.py`` into the build folder
(``build/corr/dbfc/arcs.rst``).

5 Causes
========

5.1 Corner capacitance
----------------------

The sign-off writes its one extraction with the capacitance unit at 1.12 pF
at the slow corner and 0.88 pF at the fast one, while the flow's extraction
is nominal at both (section 2.1 of ``runs/timing-correlation.rst``). Scaled
in the same way, the flow's SPEF takes the worst endpoint from +0.349 to
+0.067 ns (0.282 ns, 91% of the gap) and the mean setup difference over the
100 endpoints from +0.088 to +0.001 ns. On the arc table this is the whole
growth of the cell delays (7,044 to 7,355 ps) and half of the later launch
(82 of 199 ps). The lane's paths are long chains of gates on long nets, so
12% more load lengthens nearly every arc, and the scale costs about 0.3 ns
here against some 0.02 ns on the short read paths.

5.2 Extraction
--------------

The sign-off's extraction of the same DEF has 1.7% less capacitance than the
flow's (486.0 against 494.5 pF in the nominal files) but 3.8 times the
resistance (7.07 against 1.88 Mohm summed over all resistors). On the
lane's gated clock net ``clknet_leaf_147__00526_`` the sums are 285 and
50 ohm. The wire delays of the path therefore triple (76 to 232 ps), and
both clock latencies grow, the launch by 117 ps and the capture by 60 ps
beyond the scale. Against the scaled SPEF this costs the worst endpoint
0.028 ns (9% of the gap). With nominal capacitance alone (the sign-off's
typical SPEF at the slow corner) the endpoint reads +0.365 ns, 0.016 ns
better than the flow's SPEF, so the two causes do not add. The cut
resistances that the sign-off sets did not change its SPEF on this layout,
so the resistance comes from the extraction itself.

5.3 Timer
---------

With the sign-off's SPEF the flow's timer reads the 100 worst setup
endpoints 0 to 0.002 ns below the sign-off and the worst hold endpoints
exactly as the sign-off does. OpenROAD, timing as the sign-off does, gives +0.040 ns
on the sign-off's SPEF and +0.349 ns on the flow's SPEF, the flow's own
figure at the worst endpoint. The timers therefore agree on the lane's paths. The known
differences of section 2.3 of ``runs/timing-correlation.rst`` remain at
output ports (fast setup up to 0.06 ns).

5.4 Two corners in one session
------------------------------

Loading the slow and fast corners together changes no register-to-register
endpoint of release 5.0. Over all 7,159 setup and 7,148 hold endpoints of the
functional mode, the two-corner session differs from the one-corner sessions
only on paths from input ports (at most 0.001 ns at the slow corner and
0.007 ns at the fast one) and at output ports (up to 0.073 ns, as the port
budgets count from a register's clock). Each candidate cause was tested as
follows.

* The lane's registers sit behind ``gen_lane[0].u_clock_gate.u_cell``
  (sg13g2_slgcp_1) in a gated tree. Both clock latencies of the worst path
  are the same in both sessions (1,799 and 1,552 ps), so no corner's latency
  leaks into the other. The design has no generated or divided clock.
* The cell delays and slews of every arc of the worst path are equal in both
  sessions, so the fast library does not reach the slow corner.
* One SPEF read without ``-corner`` annotates both corners. With the
  sign-off's slow SPEF read once in a two-corner session, the slow corner
  gave the figures of the one-corner session on that SPEF.
* The derates come from the SDC, which both sessions read.
* Both sessions read the same database, so a setting stored in it cannot
  part them.

The figure of -0.153 ns for a session of the slow corner alone on trial A6 of
``runs/area-2.rst`` was not reproduced. On A6's routed database (copied into
the build folder) the worst lane endpoint
``gen_lane[0].u_lane.u_cmul.product_ri[47]/D`` read +0.006 ns both with both
corners and with the slow corner alone, -0.352 ns on the flow's SPEF scaled
by 1.12, +0.076 ns on the sign-off's typical SPEF and -0.270 ns on its slow
SPEF, where the sign-off gave -0.267 ns. Reading the SPEF only once, before
the SDC, left +0.006 ns. The earlier figure came from a session whose set-up
was not kept, and the two-corner session is not a cause of the gap at A6
either.

6 dbf and dbf2 of release 4.0
=============================

The residuals of the release 4.0 layouts are given in the following table,
as in section 3, in ns, with the worst setup slack of each reading beside
the sign-off's. "Own SPEF" is the flow's extraction read in one
corner a session, and the two-corner session gave the same ranges except for
fast setup at the output ports.

=====  ===============  ===========  ================  ==========  ================  =================  ========
Level  Parasitics       Setup, mean      Setup, range  Hold, mean       Hold, range  Worst setup, flow  Sign-off
=====  ===============  ===========  ================  ==========  ================  =================  ========
dbf    Own SPEF              -0.013  -0.016 to -0.011      +0.014  -0.009 to +0.037             +0.249    +0.261
dbf    Sign-off's SPEF       -0.001   -0.002 to 0.000       0.000  -0.004 to +0.001             +0.260    +0.261
dbf2   Own SPEF              -0.001  -0.011 to +0.120      +0.029  -0.002 to +0.067             +0.267    +0.208
dbf2   Sign-off's SPEF       -0.001   -0.002 to 0.000       0.000  -0.004 to +0.001             +0.208    +0.208
=====  ===============  ===========  ================  ==========  ================  =================  ========

At ``dbf`` the worst setup endpoints are read captures, where the flow's
timer is 0.012 ns pessimistic (section 2.3 of the earlier record). At
``dbf2`` the flow reads its worst setup endpoint 0.059 ns better than the
sign-off, and its worst fast hold 0.035 ns better (+0.095 against
+0.060 ns). With the sign-off's SPEF both levels agree within 0.002 ns at
setup and 0.004 ns at hold, so the flow's extraction is again the cause.

7 Extraction as the sign-off extracts
=====================================

``make signoff-extraction LEVEL=dbfc`` on the routed DEF of release 5.0
wrote SPEF files that equal the sign-off's slow and fast parasitics line by
line, apart from the date. Timed in the flow's timer, they gave the
sign-off's SPEF's worst slacks at both corners (+0.039 ns setup slow,
+0.141 ns hold fast) and no endpoint difference at all (``CORRELATION_AGAINST``,
0.000 ns over every endpoint). A repair that extracts in this way therefore
sees the sign-off's parasitics, at a cost of about 20 s an extraction.

8 Checks of the tools
=====================

Each new check was given a bad input once, and each failed.
``scripts/timing_correlation.py`` stopped on a flow file cut off in the
middle of a line ("cannot parse") and on files without the clock column
when a clock was named ("names no clocks"). ``scripts/path_arcs.py`` stopped
on a JSON report cut off after 5,000 characters and on a log that holds no
JSON. ``make signoff-extraction`` stops without a routed DEF.

9 Not run
=========

* Sections 1 to 9 read the layouts of releases 5.0 and 4.0 as they stand.
  The repair on the sign-off's parasitics and its agreement on the release
  5.1 layout are those of section 10 and of closure run 5.1.
* Arc tables were made for the worst path of ``dbfc`` only. At ``dbf`` and
  ``dbf2`` only the endpoint figures were read.
* The shift mode and the typical corner were not read for this record.
* The resistance difference of section 5.2 was not split by layer, nor by
  wire and via.
* The output-port differences of the two-corner session were not traced.
* The -0.153 ns reading of trial A6 could not be repeated (section 5.4).

10 Agreement on the release 5.1 layout
======================================

Release 5.1 repairs its routed layout only on the sign-off's own
parasitics (closure run 5.1, section 4), so the reading that counts is the
flow's timer on those parasitics. The release layout (commit 95f138f, DEF
sum 52c5fab0...) was read with ``make timing-correlation``, one corner and
mode a session, with ``CORRELATION_SPEF_slow``, ``_typ`` and ``_fast`` set
to the sign-off's SPEF of each corner and ``CORRELATION_COUNT=100
CORRELATION_CLOCK=core_clk``, against the sign-off's timing of the same
layout. The following table gives the differences, the flow's slack less
the sign-off's, in ns.

======================================  ===========  ============  ================
Check                                   Sign-off     Worst, diff.  100 worst, range
======================================  ===========  ============  ================
Setup, slow corner, functional          +0.246       0.000         -0.002 to 0.000
Hold, fast corner, functional           +0.091       0.000         -0.003 to 0.000
Hold, fast corner, shift                +0.091       0.000         -0.002 to 0.000
Setup, slow corner, shift               +5.479       0.000         -0.084 to +0.002
======================================  ===========  ============  ================

Both required bounds hold: the worst path within 30 ps and each of the 100
register and SRAM endpoints within 50 ps, for setup and for hold. The 100
worst setup endpoints of the functional mode are read captures, and the
lane's paths keep +0.81 ns or more. At the output ports, whose budgets the
two timers count from different edges of the launching register's clock
(section 2.3 of the earlier record), the flow reads setup 0.015 to
0.124 ns and hold 0.015 to 0.123 ns worse than the sign-off at the slow
corner, and 0.001 to 0.054 ns worse at the fast one, over all 120 output
ports. The flow is pessimistic there, so no port is passed by the flow and
failed by the sign-off.
