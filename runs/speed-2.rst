==========================================================
Speed run 2: the read path and the clock tree at 8.33 ns
==========================================================

1 Cause
=======

At 8.33 ns the release 3.0 layouts failed almost only at the read captures
(Speed run 1). Each capture lay up to 445 um from its ``A_DOUT`` pin behind
a repair buffer of about 0.25 ns, and was clocked 0.09 to 0.19 ns after its
SRAM by a buffer ahead of its capture gate. The read budget at 8.33 ns
(plan, section 8.1) leaves nothing for either, so the path closes only with
the capture at its pin and a planned clock offset of 0.25 to 0.35 ns.

2 Fixes and trials
==================

Each fix was laid out at both levels from the RTL with the constraints at
8.33 ns and judged after the tree and after routing, before any was kept.
The trials are named by the fixes they hold. The final form of every fix is
in the commits from f6b015d to 6c9359e.

==========  ============================================================
Trial       Fixes
==========  ============================================================
T0          the release 3.0 flow at 8.33 ns
T1          captures fixed at their pins and driven by the pin alone,
            a branch buffer for each bank's SRAM and capture gate, a
            driver of its own for ``A_CLK``, no offset set
T3          T1 and delay cells ahead of the SRAM driver until the first
            capture trails by 0.25 ns
T4          T1 and delay cells aimed at 0.28 to 0.33 ns
T5          T4 with the capture gates fixed at the middle of their
            captures, and the delay cell chosen that lands the middle of
            a bank's captures nearest 0.30 ns, on either side
T6          T5 and one buffer on each clock port
T7          T6 and a tree of inverters and buffers
T9          T7, the scan order of Scan run 2, and a second look at the
            offsets after repair (the release layout)
==========  ============================================================

The following table gives each trial's figures. Setup and hold are the
flow's own after the tree's repair and after routing (slow corner for setup,
fast for hold), and the sign-off's where it was run. The offset is the first
capture of a bank against its SRAM at the slow corner after routing, and the
register latency and skew are those of the ``core_clk`` registers without
the captures, from the clock report.

=====  =====  ==========  ===============  ===============  ===============  ==============  ============
Trial  Level  Tree (ns)   Routed (ns)      Sign-off (ns)    Offset (ns)      Latency (ns)    Skew (ns)
=====  =====  ==========  ===============  ===============  ===============  ==============  ============
T0     dbf    -0.354      stopped          --               3 banks early    --              --
T0     dbf2   -0.336      -0.190 / +0.062  --               --               2.015           0.315
T1     dbf    +0.464      +0.469 / +0.116  --               0.509 to 0.612   1.968           0.126
T1     dbf2   +0.472      +0.465 / +0.075  --               0.538 to 0.621   2.004           0.170
T3     dbf    +0.188      stopped          --               2 banks short    --              --
T3     dbf2   +0.194      +0.184 / +0.087  --               0.244 to 0.327   2.014           0.169
T4     dbf    +0.224      +0.254 / +0.107  +0.272 / +0.096  0.292 to 0.383   1.963           0.132
T4     dbf2   +0.216      +0.221 / +0.047  +0.181 / +0.037  0.267 to 0.364   2.001           0.175
T5     dbf    +0.232      +0.251 / +0.106  +0.263 / +0.083  0.280 to 0.307   2.065           0.153
T5     dbf2   +0.215      +0.229 / +0.076  +0.153 / +0.052  0.263 to 0.315   2.132           0.142
T6     dbf    +0.232      +0.246 / +0.114  +0.259 / +0.094  0.275 to 0.309   2.065           0.152
T6     dbf2   +0.215      +0.164 / +0.093  +0.066 / +0.074  0.267 to 0.317   2.139           0.155
T7     dbf    +0.220      +0.248 / +0.126  --               0.275 to 0.326   1.595           0.144
T7     dbf2   +0.214      +0.183 / +0.096  --               0.247 to 0.309   1.722           0.136
T9     dbf    +0.226      +0.249 / +0.102  +0.261 / +0.088  0.279 to 0.317   1.772           0.150
T9     dbf2   +0.255      +0.267 / +0.095  +0.208 / +0.060  0.296 to 0.312   1.719           0.136
=====  =====  ==========  ===============  ===============  ===============  ==============  ============

T1 removes the read path from the failing endpoints at once: with the
capture at its pin the SRAM's ``A_DOUT`` sees one flip-flop, and the
natural offset of the gate and the capture tree is 0.51 to 0.62 ns, more
than the plan allows, since the sign-off counts the captures among the port
registers. T3 shows that an aim at the floor is too tight, because repair
and extraction take up to 0.03 ns off an offset, and the clock report
stopped the flow there (section 3). T4 met the offsets but put up to
0.3 ns of delay ahead of the SRAMs, which took the hold at their data
inputs down to 0.037 ns at ``dbf2``, below the plan's 0.05 ns. With the
capture gates at the middle of their captures (T5) the natural offset falls
to about 0.4 ns, one small cell ahead of the SRAM driver sets it, and the
SRAM input hold came back, but the tree came out about 0.1 ns later
throughout. The inverters of T7 take 0.47 ns off the register latency, and
T9 is kept.

3 The clock report seen failing
===============================

The clock report fails on a bank whose first capture trails its SRAM by
less than 0.25 ns at the slow corner, and on a capture clocked first at
another corner. On the release 3.0 layout of ``dbf``::

   gen_bank[6].u_bank  slow      1.950    2.041    2.050   +0.091    0.009  below the planned 0.25 ns
   Banks below the planned offset of 0.25 ns at the slow corner: 8
   clock report: FAIL, 8 banks below the planned capture offset at the slow corner, 0 with a capture clocked ahead of the SRAM at another corner

On trial T3 of ``dbf`` after the tree::

   gen_bank[2].u_bank  slow      2.073    2.317    2.333   +0.243    0.017  below the planned 0.25 ns
   gen_bank[3].u_bank  slow      2.062    2.308    2.363   +0.245    0.055  below the planned 0.25 ns
   clock report: FAIL, 2 banks below the planned capture offset at the slow corner, 0 with a capture clocked ahead of the SRAM at another corner

4 Not checked
=============

The trials T2 and T8 were stopped by the clock report or replaced before
routing and are not listed. The trials' layouts were not kept, and only
their logs and reports were read for this table. The sign-off was run on
T4, T5, T6 and T9 with its slack, clock and electrical checks alone.
