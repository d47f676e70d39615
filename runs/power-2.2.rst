============================================
Release 2.2: power by class, unit and SRAM
============================================

1 Input
=======

The figures break down the sign-off's power of release 2.2 at both levels.
The inputs are the release runs (Release 2.2: a functional change in metal
only, section 1): the per-instance power on the workload at the typical
corner, the per-pin activity of the sign-off's gate-level workload run
(core_clk 9.43 ns, apb_clk 20 ns), the SRAM Liberty that the analysis read
and each level's final netlist. The load counts were made in this tree and
the breakdown was run on the release runs' own folders, which lie under
``build/`` of their clones::

   make power-loads
   make power-loads LEVEL=dbf2
   scripts/power_breakdown.py --run dbf build/signoff/release build/flow/final.v \
     --loads dbf build/power/loads.log \
     --run dbf2 build/dbf2/signoff/release build/dbf2/flow/final.v \
     --loads dbf2 build/dbf2/power/loads.log -o build/power/breakdown-2.2.rst

``power_breakdown.py`` takes one or more sign-off output folders side by
side, so a later release can be set next to this one. Combinational cells
with flat names are given a unit by tracing the netlist forward to the
registers and SRAM pins that each output reaches first. Every fan-out branch
weighs the same, and the unit with the largest share takes the cell. A cell
that feeds several banks equally is counted as shared by the banks. Cells on
the paths from the clock ports to clock pins count as the clock network. Of
28,110 traced cells at ``dbf`` and 41,195 at ``dbf2``, 2 and 3 reach no
register (0.000 mW).

2 Total and classes
===================

The following table gives the power of each class in mW.

===================  ========  =========  ========  =========
Class                ``dbf``   cells      ``dbf2``  cells
===================  ========  =========  ========  =========
Clock network           6.291        520     7.416        651
Flip-flops             14.154      3,070    16.223      3,843
Combinational cells    10.821     28,113    11.655     41,199
SRAMs                  22.181          8    20.186          8
Spare cells             0.174        499     0.202        565
Fill, antenna, ties     0.000    138,261     0.000    152,833
Total                  53.622    170,471    55.682    199,099
of which leakage        0.013                0.015
===================  ========  =========  ========  =========

The flip-flops include the two copies of the freeze register at ``dbf``
and three at ``dbf2``. The spare cells draw power because their 39 and 45
spare flip-flops are clocked.

3 Units
=======

The following table gives each unit's flip-flops, combinational cells and
total in mW. Repair and fan-out buffers on the lanes' write data and
addresses feed several banks, which share them.

============================  =========  =========  =========  ==========  ==========  ==========
Unit                          dbf flops  dbf logic  dbf total  dbf2 flops  dbf2 logic  dbf2 total
============================  =========  =========  =========  ==========  ==========  ==========
gen_lane[0].u_lane                5.013      6.992     12.005       3.551       4.253       7.803
gen_lane[1].u_lane                                                  3.608       4.509       8.117
clock                                                   6.291                               7.416
u_window                          2.610      0.469      3.079       2.828       0.198       3.026
gen_bank[n].u_bank, each          0.23       0.03       3.04        0.19        0.06        2.77
gen_bank[*].u_bank, shared                   2.190      2.190                   1.082       1.082
u_beam_out                        1.253      0.572      1.826       1.311       0.722       2.033
u_steer                           1.075      0.125      1.201       1.088       0.179       1.267
u_regs                            1.219      0.019      1.238       1.219       0.019       1.238
u_seq                             1.054      0.016      1.069       1.053       0.015       1.067
output ports                                 0.224      0.224                   0.226       0.226
spares, fill and ties                                   0.175                               0.202
============================  =========  =========  =========  ==========  ==========  ==========

A bank's total holds its SRAM and its ``read_data`` capture register.

4 Register groups and their loads
=================================

A register group is a register of the RTL, named as in the netlist without
its bit indices. Its loads were counted in an RTL run of the workload test
(seed 1, as the sign-off ran it) with ``tb/power/dbf_load_count.sv`` bound
into the bench. A group loads in a cycle when its value after the clock edge
differs from the value before. The run reproduced the sign-off's figures
(pulse 8,209 and 4,113 cycles, 8,448 gates, BENCH PASS) over 543,974 and
390,553 core cycles and 256,483 and 184,145 APB cycles.

The clock-pin power of a group is its flop count times the internal energy
per edge of a flip-flop whose D and Q never toggle (42.9 fJ, the median of
440 and 473 such flip-flops), times each flip-flop's clock edge rate. It is
the energy that a flip-flop spends on an edge at which it does not load. The
following table gives the main groups in mW, with the share of cycles in
which each loads.

======================================  =====  =========  =========  =====  ==========  ==========  ======
Group                                   Flops  dbf power  dbf clock  dbf %  dbf2 power  dbf2 clock  dbf2 %
======================================  =====  =========  =========  =====  ==========  ==========  ======
u_beam_out.entry[][]                      304      1.195      1.383   49.7       1.255       1.387    69.2
u_regs.command[]                           81      0.370      0.369    0.0       0.370       0.370     0.0
u_window.first_beam_0[][]                  96      0.345      0.437    1.6       0.345       0.438     2.2
u_window.arrive_even[]                     48      0.258      0.218   49.7       0.294       0.219    69.4
u_window.history_even[]                    48      0.248      0.218   49.7       0.286       0.219    69.2
u_regs.status_hold[]                       53      0.241      0.241    0.0       0.241       0.242     0.0
u_steer.capture_data[]                     64      0.224      0.291    1.6       0.227       0.292     2.2
u_window.last_beam_63[]                    48      0.179      0.218    1.6       0.182       0.219     2.2
u_regs.config_hold[]                       81      0.175      0.174    0.0       0.175       0.174     0.0
u_seq.config_offset[]                      24      0.110      0.109    0.0       0.110       0.110     0.0
u_steer.turn_cosine[]                      16      0.061      0.073    7.7       0.062       0.073    10.8
gen_bank[0].u_bank.read_data[]             55      0.246      0.250   12.2       0.210       0.175    17.0
gen_lane[0].u_lane.write_word[]            55      0.470      0.250   99.4       0.350       0.175    69.4
gen_lane[0].u_lane.u_cmul.product_rr[]     49      0.374      0.222   99.4       0.256       0.156    69.4
gen_lane[0].u_lane.sum_re[]                33      0.216      0.150   97.9       0.154       0.105    68.3
gen_lane[0].u_lane.input_diff_re[]         27      0.106      0.123    4.5       0.079       0.086     4.2
======================================  =====  =========  =========  =====  ==========  ==========  ======

``first_beam_1``, ``first_beam_2`` match ``first_beam_0``, the other
``arrive`` and ``history`` groups match these two, and every bank's
``read_data`` loads in 66,561 cycles. The full list is in the script's
output. The clock-pin power can exceed a group's reported power because the
analysis charges the clock pin by the probability that D equals Q, taken as
independent of the data. At ``dbf2`` the lane groups load in about 69% of
core cycles, which is the lane clock's share.

5 SRAM banks
============

5.1 Accesses
------------

Writes per second are duty(A_WEN) x f and reads are (duty(A_MEN) -
duty(A_WEN)) x f, where f is the core clock rate (106.04 MHz). The formula
holds while A_WEN is high only in write cycles and every enabled cycle is a
read or a write, which is true with A_REN = ~write (release 2.2) and with
A_REN = read. The script detects the encoding from duty(A_REN). Clocked idle
cycles are the A_CLK rising edges less the accesses. The following table
gives each bank's rates in millions per second. All eight banks of a level
agree.

========================  ========  =========
Per bank                  ``dbf``   ``dbf2``
========================  ========  =========
A_CLK rising edges          105.80      74.10
Reads                        13.17      18.35
Writes                       13.57      18.91
Clocked idle cycles          79.05      36.85
duty(A_MEN)                 0.2522     0.3513
duty(A_WEN)                 0.1280     0.1783
duty(A_REN)                 0.8720     0.8217
A_DIN toggles, all bits    2,760.5    1,980.3
A_ADDR toggles, all bits  27 to 80  74 to 111
========================  ========  =========

Over the run the reads come to 67,562 and 67,585 per bank, which is the
workload's 8,448 gates times 8 reads, so A_MEN is not held high while the
lane clock is stopped.

5.2 Energy
----------

The Liberty gives these A_CLK energies per rising edge: read (MEN, !WEN,
REN) 91.83 pJ, write (MEN, WEN, !REN) 110.92 pJ, MEN with WEN and REN
118.11 pJ, idle with REN high 0.4359 pJ and idle with WEN and REN low 0 pJ.
The analysis weighs each when-condition by the product of the pin duties and
multiplies by the A_CLK edge rate. The following table gives one bank's
power in mW, the analysis' A_CLK part next to accesses times the Liberty's
energy.

=====================================  ========  =========
Per bank                                ``dbf``   ``dbf2``
=====================================  ========  =========
A_CLK, as the analysis weighs it          2.309      2.186
A_CLK, accesses x energy per access       2.750      3.798
A_DIN inputs                              0.457      0.328
A_ADDR, A_MEN, A_WEN, A_REN inputs        0.003      0.004
A_DOUT switching, leakage                 0.004      0.005
Instance total in the sign-off            2.773      2.524
Residue of the analysis' sum            +0.000%    +0.000%
=====================================  ========  =========

The analysis' A_CLK part, the inputs, the leakage and the A_DOUT switching
reproduce every instance's total to better than 0.001%. For the eight
banks, the analysis gives 18.47 mW of A_CLK power at ``dbf`` and 17.49 mW at
``dbf2``. Accesses times the Liberty's energy give 22.00 mW and 30.38 mW.

5.3 Why dbf2 reports less SRAM power
------------------------------------

``dbf2`` makes 0.351 accesses per core cycle and bank against 0.252 at
``dbf`` (1.39 times), and its sign-off reports 20.19 mW against 22.18 mW.
Of the 1.99 mW difference, 0.98 mW is A_CLK and 1.01 mW is A_DIN, whose
write data toggles less at ``dbf2`` (30.9 against 43.1 million per bit and
second). The numbers bear out the hypothesis on both counts.

The first count is the clock. The analysis charges enabled edges at the
A_CLK rate times duty(A_MEN). At ``dbf2`` this gives 74.10 x 0.3513 =
26.03 million per second against 37.26 million accesses, a factor of 0.699,
which is the share of core edges that reach A_CLK (the lane clock gate's
GATE duty is 0.699). At ``dbf`` the same product gives 26.69 against 26.75
million (0.998), because the gate is almost always open there.

The second count is the encoding. With A_REN = ~write and the pins taken as
independent, the analysis charges enabled edges partly to the read+write
state and partly to the MEN, !WEN, !REN state, which costs nothing. The
following table compares the weights per A_CLK edge with the true shares
per core cycle.

==================================  ============  ========  =============  =========
State                               dbf analysis  dbf true  dbf2 analysis  dbf2 true
==================================  ============  ========  =============  =========
Read (MEN, !WEN, REN)                     0.1918    0.1242         0.2372     0.1730
Write (MEN, WEN, !REN)                    0.0041    0.1280         0.0112     0.1783
Read and write (MEN, WEN, REN)            0.0282         0         0.0515          0
Enabled, neither (MEN, !WEN, !REN)        0.0282         0         0.0515          0
==================================  ============  ========  =============  =========

Writes are mostly charged at the read or read+write energy, and a share of
enabled edges at none. Evaluated at the full core rate, the weighting alone
gives 2.315 mW per bank at ``dbf`` and 3.129 mW at ``dbf2``, which is 0.842
and 0.824 of the per-access figure. At ``dbf2`` the two factors multiply
(0.699 x 0.824 = 0.576 = 2.186 / 3.798). The per-access figures, not the
sign-off's, should be used for the SRAMs' share at ``dbf2``.

6 Candidate measures
====================

The following table ranks the measures by their estimated saving at each
level, in mW. The saving is the physical estimate from the Liberty and the
measured rates. The last column is what the sign-off's analysis would
report. No measure was built or simulated.

====  ================================================  =====  =====  ======================
Item  Measure                                             dbf   dbf2  Analysis, dbf and dbf2
====  ================================================  =====  =====  ======================
b     Clock gate per register group outside the lanes    5.63   5.16  same
a2    A_DIN held at zero outside the bank's writes       2.46   0.96  same
b2    ``read_data`` gated by a registered read           1.86   1.28  same
a     Clock gate per SRAM bank                           0.30   0.11  13.78, 8.67
a3    A_REN = read instead of ~write                     0.28   0.13  13.21, 10.53
d     Downsizing cells with slack
====  ================================================  =====  =====  ======================

Item (d) was not computed.

One ``sg13g2_slgcp_1`` costs 3.1 uW at 106 MHz from the typical Liberty,
with a 0.1 ns clock slew and 20 fF gated load and the gate always open. The
lane gate of the sign-off draws 4.7 uW at ``dbf``, output net included. The
estimates subtract 3.1 uW per added gate.

(b) Each group outside the lanes saves its clock-pin power, at most its
internal power, plus the power of leaf clock buffers that drive only its
flip-flops, times (1 - load share). Groups that gain after the gate's cost
are counted (90 at ``dbf`` and 91 at ``dbf2``, of which 51 save 10 uW or
more). The largest are ``u_beam_out.entry`` (0.73 mW at ``dbf`` and
0.46 mW at ``dbf2``, counted as one group that loads whenever any of its
four entries does), ``u_regs.command`` (0.40), each ``first_beam`` (0.33 to
0.36), ``u_steer.capture_data`` (0.26) and ``u_regs.status_hold`` (0.25). Leaf buffers are counted only where one group
owns them, and a tree rebuilt under the gates could stop more.

(a2) The bit toggles of A_DIN fall from the measured rate to one per write
(13.57 and 18.91 million per second), at the Liberty's 0.165 pJ per toggle.
The estimate subtracts 64 AND2 cells per bank at their Liberty energies.
The analysis reports the same saving, because the input energy hardly
depends on A_MEN.

(b2) The capture register loads on every edge today. Gated by a registered
"bank was read" bit, it would take only the edges after a read (0.124 and
0.248 of A_CLK edges). The estimate subtracts a gate and half a gate's
worth for the enable flip-flop per bank.

(a) A bank gate removes only the idle edges, at 0.4359 pJ each, and the
leaf buffers that drive only that A_CLK. The analysis would instead scale
its whole A_CLK figure to the access rate and report 13.78 and 8.67 mW,
which is not a physical saving.

(a3) With A_REN = read, an idle edge is in the 0 pJ state, which saves the
same idle energy as (a) without a gate. The accesses keep their energy. The
analysis would report 13.21 and 10.53 mW because its weighting of the
when-conditions changes with duty(A_REN).

(d) The logic cells of drive 2 or more draw 2.14 mW at ``dbf`` (1,267
cells) and 1.27 mW at ``dbf2`` (1,346 cells). No saving was computed,
because slack per cell was not extracted.

7 Not checked
=============

The savings are first-order estimates. Timing, area and the placement of
the added gates were not examined, and the load counts come from the RTL
run, not from the routed netlist. The SRAM's idle and access energies are
the Liberty's scalar values, and the estimate of a gate's cost uses one
slew and load. The u_regs groups in the APB domain are charged a gate's
cost at the core rate.
