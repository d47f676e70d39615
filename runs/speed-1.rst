==============================================
Speed run 1: where 8.33 ns fails first
==============================================

1 Failing endpoints at 8.33 ns
==============================

Release 4.0 moves ``core_clk`` from 9.43 ns to 8.33 ns and keeps the 0.30 ns
setup uncertainty and the 5% derate. The release 3.0 layouts of both levels
(commit db27c76) were timed by the sign-off with the 8.33 ns constraints of
commit 3e7d155, and ``make speed-classes`` sorted the failing endpoints of
those runs (section 2). Only setup in mode ``func`` at the slow corner
fails. Nothing fails at the typical or fast corner, in mode ``shift`` or at
hold. The worst hold slack is +0.077 ns at ``dbf`` and +0.072 ns at ``dbf2``,
both at an SRAM input at the fast corner.

The following table gives the failing endpoints of each level.

=========  =========  ========  ==========  ==========
Level      Endpoints  Failing   Worst (ns)  Total (ns)
=========  =========  ========  ==========  ==========
``dbf``    6,714      410       -0.285      -20.31
``dbf2``   8,253      379       -0.289      -19.89
=========  =========  ========  ==========  ==========

1.1 Classes
-----------

Every failing endpoint is placed in one class by its endpoint and start
point. The rules are taken in this order:

1. Clock-gate enables: the endpoint is the ``GATE`` pin of a clock gate cell.
2. Crossings: the launch and capture clocks differ.
3. Ports: the path starts or ends at a port.
4. Freeze fan-out: the path starts or ends at ``u_seq.freeze`` or one of its
   copies.
5. Bank transport: the endpoint is a read capture (``read capture``), the path
   starts at a read capture or ends at the lane's ``input_word``
   (``bank select``), or the endpoint is an SRAM pin (``to the bank``, the
   request and the write-back).
6. Steering: the path starts or ends in ``u_steer``.
7. Update loop: the endpoint is a lane register, placed in the stage of the
   edge that writes it (Caminha-DBF plan, section 6). The issue registers
   form the request taken at edge 0.

An endpoint that no rule takes stops the script. The following table gives
the count and worst slack of each class at each level. Classes and stages
without a failing endpoint at either level are grouped in the last rows.

==================  ==================  =======  ==========  ========  ==========
Class               Part                ``dbf``  Worst (ns)  ``dbf2``  Worst (ns)
==================  ==================  =======  ==========  ========  ==========
Bank transport      read capture        409      -0.285      355       -0.289
Update loop         edge 1              1        -0.021      0         --
Update loop         edge 4              0        --          23        -0.165
Steering                                0        --          1         -0.107
Update loop         issue, edges 0, 2,  0        --          0         --
                    3, 5 and 6
Bank transport      bank select, to     0        --          0         --
                    the bank
Freeze fan-out                          0        --          0         --
Clock-gate enables                      0        --          0         --
Ports                                   0        --          0         --
Crossings                               0        --          0         --
==================  ==================  =======  ==========  ========  ==========

The make-up of each failing class's worst path is given in the following
table, in ns. The clock columns are the launch and capture latencies with
their derates. The derate column is what the derate of the unshared clock
tree takes from the path after CRPR, that is the clock difference without
derates less the clock difference in the check.

=========  ==============  ======  ==========  =====  ======  =======  =====  ======  =====
Level      Class           Slack   Cells       Wire   Launch  Capture  CRPR   Derate  Setup
=========  ==============  ======  ==========  =====  ======  =======  =====  ======  =====
``dbf``    read capture    -0.285  2, 7.996    0.008  2.128   2.040    0.148  0.061   0.371
``dbf``    edge 1          -0.021  42, 7.629   0.030  2.174   1.946    0.171  0.035   0.335
``dbf2``   read capture    -0.289  2, 8.006    0.007  2.361   2.261    0.171  0.060   0.376
``dbf2``   edge 4          -0.165  42, 7.713   0.029  2.488   2.230    0.155  0.081   0.350
``dbf2``   steering        -0.107  45, 7.682   0.027  2.413   2.148    0.179  0.049   0.343
=========  ==============  ======  ==========  =====  ======  =======  =====  ======  =====

The read capture is almost all of the failure (409 of 410 and 355 of 379).
Its worst path at both levels runs from bit 0 of bank 4 and holds two cells,
the SRAM and a ``sg13g2_buf_1`` that the layout's repair put on ``A_DOUT``.
Each of the 440 captures at each level has such a buffer. The lines of the
worst ``dbf`` path from ``A_CLK`` to the capture, and those of its capture
clock from the capture-delay buffer on, follow::

   Fanout        Cap       Slew      Delay       Time   Description
                        0.08140    0.00164    2.12772 ^ gen_bank[4].u_bank.u_sram.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
        1    0.03187    0.10385    7.74962    9.87734 ^ gen_bank[4].u_bank.u_sram.u_macro/A_DOUT[0] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                        0.07788    0.00457    9.88190 ^ rebuffer5725/A (sg13g2_buf_1)
        1    0.02985    0.19683    0.24595   10.12785 ^ rebuffer5725/X (sg13g2_buf_1)
                        0.19694    0.00386   10.13172 ^ gen_bank[4].u_bank.read_data[0]/D (sg13g2_sdfrbpq_1)
   ...
                        0.11118    0.02643    9.75957 ^ gen_bank_4_capture_delay11054/A (sg13g2_buf_2)
        1    0.00549    0.03923    0.13811    9.89768 ^ gen_bank_4_capture_delay11054/X (sg13g2_buf_2)
   ...
                        0.06062    0.00856   10.37016 ^ gen_bank[4].u_bank.read_data[0]/CLK (sg13g2_sdfrbpq_1)
                                  -0.30000   10.07016   clock uncertainty
                                   0.14770   10.21786   clock reconvergence pessimism
                                  -0.37106    9.84680   library setup time
                                             -0.28492   slack (VIOLATED)

The failing lane and steering paths are arithmetic of 42 to 45 cells in one
cycle with under 0.03 ns of wire. Their clocks lie within 0.04 ns of each
other without derates, but the derate on 0.7 to 1.6 ns of unshared tree
takes 0.035 to 0.081 ns after CRPR. At ``dbf2`` the 23 edge-4 endpoints are
partial products of both multipliers (14 in lane 1, 9 in lane 0), launched from
``sum_twiddle_im``, ``sum_twiddle_re`` and ``sum_re`` at edge 3. The steering
endpoint is the shared rotation, ``u_steer.sample_q[1]`` to
``u_steer.rotated[16]``. The ``dbf`` lane endpoint is the leaving
correction's product, ``fetch_first`` to ``scale_term_im[17]``.

1.2 Read path per bank
----------------------

At 8.33 ns the read budget is 8.33 - 0.30 - 7.70 = 0.33 ns, where 7.70 ns is
the SRAM's clock to ``A_DOUT`` at the slow corner with the late derate, a
sharp clock and one flip-flop of load. The 0.33 ns must hold the capture's
setup, the transport on ``A_DOUT`` and the clock difference between SRAM and
capture after CRPR. The uncertainty is the 0.30 ns of the constraints at
every bank.

The following tables give the worst capture of each bank at the slow corner
in ns, with the ``A_CLK`` slew in ns and the ``A_DOUT`` load in pF. The
clock difference is the capture's latency less the SRAM's, both derated.
The column Used is the setup plus the buffer and wire less the clock
difference and CRPR, to be set against the 0.33 ns. The slack is 0.33 ns less
Used and less the excess of clock to ``A_DOUT`` over 7.70 ns.

The first table is ``dbf``.

====  ========  ======  ===  ==========  ======  ======  ======  =====  =====  ======  =====  ======
Bank  Failing   Slack   Bit  Clock to    A_CLK   Load    Buffer  Wire   Setup  Clock   CRPR   Used
                             ``A_DOUT``  slew                                  diff.
====  ========  ======  ===  ==========  ======  ======  ======  =====  =====  ======  =====  ======
0     50 of 55  -0.263  0    7.743       0.079   0.0294  0.237   0.007  0.368  -0.085  0.148  +0.550
1     55 of 55  -0.115  34   7.709       0.095   0.0105  0.132   0.001  0.325  -0.126  0.149  +0.435
2     46 of 55  -0.064  33   7.711       0.087   0.0132  0.156   0.001  0.336  -0.037  0.148  +0.383
3     53 of 55  -0.043  27   7.711       0.095   0.0116  0.143   0.001  0.324  -0.043  0.149  +0.362
4     55 of 55  -0.285  0    7.750       0.081   0.0319  0.246   0.008  0.371  -0.088  0.148  +0.565
5     55 of 55  -0.111  2    7.711       0.094   0.0119  0.154   0.002  0.329  -0.093  0.149  +0.429
6     55 of 55  -0.132  54   7.705       0.087   0.0107  0.156   0.001  0.330  -0.117  0.148  +0.456
7     40 of 55  -0.082  28   7.711       0.091   0.0125  0.140   0.001  0.329  -0.079  0.149  +0.401
====  ========  ======  ===  ==========  ======  ======  ======  =====  =====  ======  =====  ======

The second table is ``dbf2``, where the even banks belong to lane 0 and the
odd banks to lane 1.

====  ========  ======  ===  ==========  ======  ======  ======  =====  =====  ======  =====  ======
Bank  Failing   Slack   Bit  Clock to    A_CLK   Load    Buffer  Wire   Setup  Clock   CRPR   Used
                             ``A_DOUT``  slew                                  diff.
====  ========  ======  ===  ==========  ======  ======  ======  =====  =====  ======  =====  ======
0     55 of 55  -0.239  0    7.746       0.080   0.0303  0.243   0.006  0.370  -0.076  0.171  +0.524
1     55 of 55  -0.067  2    7.706       0.089   0.0105  0.147   0.002  0.333  -0.090  0.179  +0.391
2     55 of 55  -0.150  2    7.693       0.062   0.0103  0.145   0.002  0.326  -0.168  0.153  +0.488
3     14 of 55  -0.048  38   7.702       0.074   0.0117  0.136   0.001  0.326  -0.094  0.179  +0.377
4     46 of 55  -0.289  0    7.749       0.082   0.0316  0.257   0.007  0.376  -0.100  0.171  +0.569
5     55 of 55  -0.057  2    7.710       0.093   0.0112  0.145   0.002  0.332  -0.078  0.179  +0.377
6     20 of 55  -0.049  2    7.705       0.088   0.0104  0.162   0.002  0.333  -0.048  0.171  +0.374
7     55 of 55  -0.059  1    7.691       0.077   0.0073  0.160   0.002  0.339  -0.078  0.179  +0.398
====  ========  ======  ===  ==========  ======  ======  ======  =====  =====  ======  =====  ======

No bank keeps within the budget. The clock to ``A_DOUT`` lies 0.005 to
0.050 ns above 7.70 ns, the most on bit 0 of banks 0 and 4, whose
``A_DOUT`` carries 0.03 pF where the other bits carry about 0.01 pF. The
buffer and its wire take another 0.13 to 0.26 ns, and the setup ranges from
0.32 to 0.38 ns, the highest behind the slowest buffer outputs. The captures
are clocked 0.06 to 0.19 ns after their SRAM without derates, but the
derate of the unshared tree takes about 0.06 ns of that, so the check sees
-0.02 to +0.12 ns.

The following table gives the clocks of the same captures and the slack
that a planned offset would draw on. The offset is the capture's latency
less the SRAM's without derates, and the stage after is the worst setup
slack from the bank's captures to the lane. The hold is the captures' worst
hold slack at the fast corner.

====  ===========  ============  ===========  ============  ===========  ============
Bank  ``dbf``      ``dbf``       ``dbf``      ``dbf2``      ``dbf2``     ``dbf2``
      offset       stage after   hold         offset        stage after  hold
====  ===========  ============  ===========  ============  ===========  ============
0     +0.124       +3.847        +2.502       +0.157        +5.436       +2.519
1     +0.086       +3.761        +2.500       +0.151        +6.081       +2.502
2     +0.172       +4.537        +2.476       +0.060        +6.206       +2.541
3     +0.169       +4.253        +2.502       +0.146        +5.772       +2.498
4     +0.121       +3.846        +2.503       +0.131        +4.621       +2.507
5     +0.121       +4.065        +2.505       +0.163        +5.428       +2.498
6     +0.088       +4.334        +2.538       +0.185        +5.577       +2.502
7     +0.131       +4.161        +2.495       +0.164        +5.327       +2.510
====  ===========  ============  ===========  ============  ===========  ============

1.3 Ranked fixes
----------------

The fixes are ranked by gain at both levels against their cost. The gain is
that of the worst read capture, or of the lane and steering paths for fix d.
Costs in power and area are against release 3.0 (42.7 and 47.2 mW,
489,696 and 667,775 um2 of cells). Figures read from the reports are marked
measured, and figures derived from them with the Liberty or the derate are
marked estimated.

=====  ==========================  ===========  ===========  ===============  ================  ======================
Rank   Fix                         ``dbf``      ``dbf2``     Power            Area              Hold
=====  ==========================  ===========  ===========  ===============  ================  ======================
1      a, capture at its           +0.318       +0.302       -0.03 and        -3,193 um2,       capture hold falls by
       ``A_DOUT`` pin, driven by   estimated    estimated    -0.07 mW,        440 buffers,      at most 0.041 from
       the pin alone                                         estimated        measured          +2.48, measured
2      b, planned offset 0.30 ns   +0.170       +0.161       negligible,      8 delay cells     capture hold at least
       after the capture gate      estimated    estimated    clocked only     at most,          +2.29, stage after at
       (0.25 to 0.35 ns)           (0.122 to    (0.113 to    with the         estimated         least +3.54 (setup),
                                   0.217)       0.208)       captures                           estimated
3      d, repair of the lane and   +0.021,      +0.165,      not estimated    not estimated,    not checked
       steering paths at 8.33 ns   1 endpoint   24 end-                       42 and 363 cells
                                   measured     points,                       on the paths
                                                measured
4      c, SRAM and captures on     +0.056       +0.056       one clock        8 clock buffers   SRAM inputs, the
       one branch below the lane   estimated    estimated    buffer a bank,   at most           block's worst
       gate, ``A_CLK`` sharp                                 small                              (+0.077, +0.072),
                                                                                                follow ``A_CLK``
5      e, clock tree balanced to   0, measured  0, measured  not estimated    not estimated     every register's clock
       0.20 ns skew                                                                             moves, not estimated
=====  ==========================  ===========  ===========  ===============  ================  ======================

The following table gives the estimated worst slack and failing count of
each level after each fix alone and after fixes a to d together, with the
worst read capture after the same fix, in ns. Fix d is counted as taking
its paths to 0 ns.

=======================  =======  =======  =======  ========  =======  =======
Fix                      ``dbf``  Failing  Read     ``dbf2``  Failing  Read
=======================  =======  =======  =======  ========  =======  =======
none (measured)          -0.285   410      -0.285   -0.289    379      -0.289
a                        -0.021   1        +0.033   -0.165    24       +0.013
b, offset 0.25 ns        -0.163   15       -0.163   -0.176    41       -0.176
b, offset 0.30 ns        -0.115   9        -0.115   -0.165    35       -0.128
b, offset 0.35 ns        -0.068   5        -0.068   -0.165    27       -0.081
c                        -0.229   136      -0.229   -0.233    103      -0.233
d                        -0.285   409      -0.285   -0.289    355      -0.289
e                        -0.285   410      -0.285   -0.289    379      -0.289
a to d, offset 0.30 ns   0        0        +0.296   0         0        +0.296
=======================  =======  =======  =======  ========  =======  =======

Fix a takes away the measured buffer and wire (0.113 to 0.264 ns). The SRAM
then drives one flip-flop's ``D`` pin with 0.002 pF of wire, which the
SRAM's Liberty puts 0.003 to 0.074 ns earlier at the measured clock slew,
and the sharper ``D`` slew lowers the capture's setup by -0.010 to 0.049 ns
in the flip-flop's Liberty. Its power saving counts only the switching of
the 440 buffer output nets at 1.2 V and 120 MHz, with ``A_DOUT`` switching at
half of the reads and a bank read once every 8 cycles at ``dbf`` and every 4
at ``dbf2``. With fix a alone both levels are left with the lane paths,
-0.021 and -0.165 ns.

Fix b adds delay on the capture side only, so the check gains 0.95 of the
offset less the release 3.0 offset, bank by bank. The stage after the
captures loses 1.05 of it and keeps at least +3.54 ns at ``dbf`` and
+4.44 ns at ``dbf2``. The hold figure counts the whole slow-corner offset
against the fast-corner hold, so it is a bound. The offset cells sit behind
the capture gate and switch only in the capture cycles.

Fix c returns the derate of the tree that the SRAM and its captures would
share, down to the last stage before ``A_CLK`` (0.037 to 0.057 ns), and a
sharp ``A_CLK`` (0.029 ns against 0.06 to 0.10 ns) makes the SRAM 0.007 to
0.023 ns faster in its Liberty. The SRAM inputs hold the block's worst hold
slack, so the branch must keep ``A_CLK``'s arrival or add hold buffers there.

Fix d is needed at ``dbf2`` whatever is done at the banks, because the
edge-4 paths set that level's worst slack once the read path is mended.
Fix e gains nothing on the failing endpoints, because none has a clock
difference beyond 0.20 ns without derates. What the derate of the unshared
tree takes (0.035 to 0.081 ns on the lane and steering paths) would come
back only from a tree that shares more, which was not estimated.

Fixes a to d together leave the read captures at +0.296 ns at both levels.
With the offset set bank by bank, the banks end within 0.01 ns of each
other.

2 Runs and method
=================

The sign-off 1.6d timed the release 3.0 layouts, whose DEF sums equal the
base's (``flow/base.sha256``), with the constraints of commit 3e7d155::

   signoff run signoff/dbf.toml --only slack,clocks --out <run folder s1-dbf>
   signoff run signoff/dbf2.toml --only slack,clocks --out <run folder s1-dbf2>

The lines of their results follow, first ``dbf`` and then ``dbf2``::

   FAIL  slack        35 of 36 items passed, 76 s
           fail setup/func/slow_1p08V_125C: -0.28492 ns (at least 0),
           gen_bank[4].u_bank.u_sram.u_macro/A_DOUT[0] to gen_bank[4].u_bank.read_data[0]/D;
           410 of 6714 endpoints miss, by 20.31 ns in all
   PASS  clocks       16 of 16 items passed, 137 s
   figures: period_ns=8.33 setup_slack_ns=-0.28492 hold_slack_ns=0.077487

   FAIL  slack        35 of 36 items passed, 98 s
           fail setup/func/slow_1p08V_125C: -0.28853 ns (at least 0),
           gen_bank[4].u_bank.u_sram.u_macro/A_DOUT[0] to gen_bank[4].u_bank.read_data[0]/D;
           379 of 8253 endpoints miss, by 19.89 ns in all
   PASS  clocks       16 of 16 items passed, 189 s
   figures: period_ns=8.33 setup_slack_ns=-0.28853 hold_slack_ns=0.071734

The analysis ran on those output folders, without any layout being
rebuilt::

   make -j4 speed-classes SPEED_SIGNOFF=<run folder s1-dbf>
   make -j4 speed-classes LEVEL=dbf2 SPEED_SIGNOFF=<run folder s1-dbf2>

``scripts/failing_paths.tcl`` runs in OpenSTA, as the sign-off does, once
for each corner and mode, six runs a level on one thread each. Each run
reads the corner's cell and SRAM Liberty, the sign-off's netlist
(``layout/final.v``) and its SPEF of the corner, then the mode's SDC from
the repository root. It writes every endpoint with a slack at or below 0 at
setup and hold with its worst path, the worst path of each path group, the
worst setup and hold path of every read capture, and the worst setup path
from each bank's captures. Each path is split into launch and capture
latency, CRPR, uncertainty, setup or hold time, port delays, cell delay and
wire delay, and the parts must add up to the printed slack within 0.5 ps.
``scripts/endpoint_classes.py`` then checks its lane stages against the RTL,
classifies, and writes the tables and estimates of section 1 to
``classes.rst`` and every failing endpoint with its class to
``endpoints.tsv`` in ``SPEED_DIR``. A level took about 50 s (``dbf``) and 60 s
(``dbf2``) at ``make -j4``.

The router's timer, given the same script and inputs at ``dbf``, gave
-0.299 ns and 412 failing endpoints, so the analysis uses OpenSTA
(Caminha-DBF: tools, section 2). The worst setup and hold slack of every
corner and mode, 24 figures, agree with the sign-off's within 0.0002 ns,
and the script fails on a difference above 0.0005 ns. A timing run also stops on a loaded driver without parasitics, so a SPEF of another layout cannot
pass unseen.

Each check was seen to fail on a bad input. A copy of the ``dbf`` paths with
one failing endpoint moved into ``u_window``, the ``dbf`` paths against the
``dbf2`` sign-off figures, a lane register added to a copy of the RTL, the
``dbf2`` SPEF read with the ``dbf`` netlist and a missing SDC gave these
lines, each with exit status 1::

   endpoint_classes: FAIL, cannot classify u_window.history_re[3]/D (from
     gen_lane[0].u_lane.fetch_first/Q, func slow_1p08V_125C setup, slack -0.021)
   endpoint_classes: FAIL, hold func fast_1p32V_m40C: +0.07749 ns here,
     +0.07173 ns in the sign-off
   endpoint_classes: FAIL, lane stages do not match the RTL: unmapped
     ['update_spare'], not in the RTL []
   failing_paths: FAIL, 4910 loaded drivers without parasitics, such as _25557_/Y
   failing_paths: FAIL, cannot read constraints/dbf_missing.sdc: Error 340:
     dbf_missing.sdc line 1, cannot open 'constraints/dbf_missing.sdc'.

3 Not checked
=============

* The fixes were not made. Their gains rest on these assumptions: 0.002 pF
  of wire from ``A_DOUT`` to a capture at its pin, a sharp ``A_CLK`` of
  0.029 ns, one clock stage left unshared above ``A_CLK``, offset cells that
  take the early derate, and every other path keeping its slack.
* The area, power and hold of the repair (fix d) and of a balanced tree
  (fix e) were not estimated.
* Power at 8.33 ns was not measured. The saving of fix a leaves out the
  buffers' internal energy.
* The parasitics are those that the sign-off extracted from the release 3.0
  layouts. A capture moved to its pin changes them, and a new extraction
  may differ.
