# Caminha-DBF Doppler beamformer

`dbf` forms 64 Doppler beams for each of 128 range gates of a pulsed radar
altimeter. Each beat from the range-compression block carries a gate's newest
sample and the sample leaving its 64-pulse window. The steering unit rotates
both by the Doppler-centroid phase of their pulses, the update lanes run a
damped recursive sliding DFT over the gate's 64 accumulators, held with
SEC-DED protection in eight 1024x64 SRAMs, and a Hann window sends two tagged
beams per cycle to the stack builder. Configuration and status are on an APB
slave. Since release 4.0 each build is a flat macro on IHP SG13G2 at 120 MHz
(`core_clk` 8.33 ns at the slow corner), and the same macro serves a chip
that runs it at 106 MHz (9.43 ns), the speed of releases 1.0 to 3.0.

The same RTL is built at three levels. `dbf` is the one-lane block in the
statement of work's outline, `dbf2` the two-lane derivative, and `dbfc`
the one-lane block in a compact outline 20% smaller, for a
chip whose strip can take only a shorter and lower block. `dbf` and `dbf2`
differ in the lane count that their design descriptions set; `dbfc` builds
`dbf`'s netlist, function, `ID`, ports and timing limits and differs only in
its layout. All carry spare-cell clusters and a metal-programmable revision
field in their base layers. Release 4.0 keeps the function, `ID`, the ports,
the pins and the outline of release 3.0 and is laid out again from its RTL,
with each SRAM's read captures at their pins and clocked a planned 0.25 to
0.35 ns after the SRAM; release 5.0 lays the same RTL out in `dbfc`'s
outline, and release 5.1 lays it out there again, closed on the sign-off's
own parasitics. Release 5.2 mends how the sequencer defers a disable that
reaches the core in the cycle in which a pulse's first beat is taken
(`doc/design_review.rst`, finding 53) and lays all three levels out again
from that RTL, in the outlines, pins and pin order of releases 4.0 and 5.1.

| Level | Lanes | Pulse, limit | Pulse rate | Die | Spare cells | State |
|---|---|---|---|---|---|---|
| `dbf` | 1 | 8,209 cycles, at most 8,272 | 14.5 kHz at the limit at 120 MHz | 4,314.72 x 1,096.20 um | 462 in 21 clusters, all free | release 5.2, SIGNOFF PASS at 120 MHz |
| `dbf2` | 2 | 4,113 cycles, at most 4,176 | 28.7 kHz at the limit at 120 MHz, 18 kHz needed | 4,592.64 x 1,096.20 um | 528 in 24 clusters, all free | release 5.2 layout, SIGNOFF OPEN (one bench run listed); release 3.0 stays signed off at 106 MHz |
| `dbfc` | 1 | 8,209 cycles, at most 8,272 | 14.5 kHz at the limit at 120 MHz | 3,894.72 x 971.46 um | 550 in 25 clusters, all free | release 5.2, SIGNOFF PASS at 120 MHz |

![Routed layout of dbf in release 5.2: the eight SRAMs in outline with their bank numbers, each bank's 55 read captures in two rows at the SRAM's A_DOUT pins in the bank's colour, each capture clock gate as a white dot and each SRAM clock driver as an orange triangle](runs/captures.png)

The picture shows the read captures of release 5.2 on the routed layout of
`dbf`, drawn by `scripts/gates_picture.tcl` (`make captures-picture`) from
a routed DEF of release commit e680d96 equal to that of the release run
(`runs/release-5.2.rst`). Each capture sits at its own `A_DOUT` pin,
in the two rows past the SRAM's pin keep-out, with its bank's capture gate
and SRAM clock driver at the middle. The same picture of `dbf2` is
`runs/dbf2-captures.png`, and the clock gates of both levels are
`runs/gates.png` and `runs/dbf2-gates.png`.

## Targets and results

Every figure in the tables of `dbf` and `dbf2` comes from the release 5.2
runs at commit e680d96: `make signoff` and `make signoff LEVEL=dbf2`
from clean checkouts, each the layout built from the RTL with the repair
rounds on the sign-off's parasitics, the sign-off of its GDS with the frame
check against release 4.0's outline and pins, the project's own checks and
the checked hand-off views, unless the last column names another record.
Port and clock-domain slacks are the sign-off's own, per port group, as the
hand-off constraint check lists them, and clock figures are read on the
sign-off's parasitics. A figure that moved from release 4.0 gives the old
value in brackets.

### `dbf`, one lane

| Target | Limit | Measured | Record |
|---|---|---|---|
| Power on the workload | at most 54.5 mW at 120 MHz, release 3.0's limit per cycle | 48.3 mW at the typical corner, 403 pJ a cycle (48.7 mW, 406 pJ): clock network 4.80 (5.12), flip-flops 10.02 (10.07), other logic 11.45 (11.44), SRAMs 22.06, leakage 0.013 mW | `doc/integration.rst` |
| Core clock, setup at the slow corner | 8.33 ns (120 MHz), 0.3 ns uncertainty | +0.243 ns at a read capture (+0.261) | |
| Setup, typical and fast corners | >= 0 | +2.393 ns, +3.089 ns (+2.531, +3.196) | |
| Hold, 50 ps uncertainty | >= 0.05 ns at every corner (plan 8.2) | +0.127 ns fast (+0.088), +0.228 ns typical (+0.177), +0.393 ns slow (+0.305), with 114 hold buffers (222) | |
| APB clock | 20 ns, asynchronous | setup +6.671 ns slow (+6.770), hold +0.147 ns fast (+0.143) | |
| Scan shift mode | 40 ns (25 MHz) | setup +6.671 ns slow (+6.990), hold +0.127 ns fast (+0.119) | |
| Sample link ports | 3.5 ns of 8.33 ns | inputs: setup +1.083 ns slow (+1.293), hold +0.147 ns fast (+0.152); `sample_ready`: setup +2.733 ns (+3.298) | |
| Beam link ports | 3.8 ns of 8.33 ns | outputs: setup +1.265 ns slow (+1.529), hold +0.212 ns fast (+0.196); `beam_ready`: setup +1.987 ns (+1.921) | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +6.765 ns slow (+5.485), hold +0.184 ns fast (+0.176); outputs: setup +8.526 ns (+8.815) | |
| Read path of each bank | closes through the planned offset (plan 8.1) | worst read capture of each bank +0.243 to +0.298 ns slow (+0.261 to +0.290); every capture of every bank 0.279 to 0.347 ns after its SRAM at the slow corner (0.292 to 0.352) and after it at every corner | `doc/integration.rst` 4.3 |
| Clock network | skew at most 0.20 ns apart from the captures, insertion delay at most release 3.0's | skew 0.126 ns, mean register latency 1.699 ns (0.173 and 1.895 ns on the same parasitics; 0.150 and 1.772 ns on the flow's extraction, the reading of release 3.0's 2.009 ns); 724 buffers and inverters (670) | `doc/plan.rst` 8.8 |
| Port registers' clock skew | within 0.5 ns of their mean | 0.243 ns at the slow corner, 0.257 ns inside the window (0.219): the read captures count as port registers and trail by their planned offset | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads (routed netlist) | |
| Beat to the gate's last beam | <= 112 cycles with one lane | 81 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 8,272 cycles with one lane | 8,209 cycles (routed netlist and RTL bench) | |
| Disable in the cycle of a gate-0 or framing beat | the pulse refused whole or run to gate 127 (finding 53) | both sweeps of the disable bench, 64 points each: 30 refused, 34 whole, none short | `doc/design_review.rst` 10 |
| Lane count | 1, from the design description | 1 in the RTL's ID register and in the synthesized netlist | |
| Outline, pins | as in release 4.0 | die 4,314.72 x 1,096.20 um, pins and pin order unchanged (frame check), abstract's outline and pins equal to release 4.0's (the frame's) | |
| Die area, fixed at RTL freeze | <= 4,729,800 um2 | 4,729,796 um2 | |
| Utilization | 54% at the start | 56.4% routed | |
| Size | about 33,000 cells | 34,896 placed (34,932): 28,474 logic and registers, 4,896 repair, 114 hold, 700 tree, 226 port buffers, 462 spares, 24 diodes; 28,256 synthesized (28,293), 3,068 flip-flops | `scripts/layout_figures.py` |
| Wire length | | 2.68 m (2.73 m): Metal2 0.44, Metal3 0.83, Metal4 0.51, Metal5 0.90 m | |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 for the chip | signals up to Metal5; grid of Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps; no TopMetal2 shape | |
| DRC, LVS, antennas | clean, no waiver | 0 DRC markers with the kit's extra rules (862 rules), LVS pass (0 opens, 0 shorts), 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.086% worst rail at the chip grid's feed points (0.063%) | |
| Line and branch coverage | 90% | 99.6%, 96.8% | |
| Mutants caught, all and control | 85%, 70% | 93.3%, 75.0% on the sign-off's draw; seeds 1 and 2: 90%, 90% and 86.7%, 95%, all with both benches | `tb/plan.rst` |
| Register copies | listed, equivalent | freeze register and 2 copies, a steering stage register and 2 copies (a phase register and 1 copy); routed netlist proved | |
| Same function as release 4.0 but finding 53 | every register outside the listed points, every output | release 4.0's RTL synthesized by this tree's script equal to the new synthesis register by register but at the 64 listed sequencer bits (11,699 points), and the new synthesis equal to the RTL at every output | `make equiv-disable`, `formal/disable_points.txt` |
| Spare cells | about 1 to 2%, near the control logic, at least as many as 3.0 | 462 cells in 21 clusters (1.3%), all free, as in 4.0 | `doc/integration_spares.rst` |
| Revision field | `ID` bits 15:8 set in metal | 0x02, as in release 4.0 | |
| Faults of the own checks | each fails on its bad input | 13 of 13 in the sign-off | `tb/plan.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (19 checks); the stand-alone SDC names this layout's reference registers and agrees with the sign-off within 5 ps at every endpoint (6 of 6); every model within 10 ps optimistic and 100 ps pessimistic of flat timing (5 of 5) | `doc/integration.rst` |

### `dbfc`, one lane in the compact outline

Every figure in this table comes from the release 5.2 run at commit
e680d96: `make signoff LEVEL=dbfc` from a clean checkout, with the layout
built from the RTL, the repair rounds on the sign-off's parasitics, the
sign-off of its GDS with the frame check of the pins' edges and order
against `dbf`'s release 4.0 layout, the project's own checks and the
checked hand-off views, unless the last column names another record.
Release 5.1's figure is given in brackets where it moved, and the
datasheet gives the settings behind each change (`doc/integration_dbfc.rst`,
section 9.3).

| Target | Limit | Measured | Record |
|---|---|---|---|
| Die area | at most 3,783,800 um2 (80% of `dbf`'s), aspect 3.6:1 to 4.4:1 | 3,783,565 um2, 3,894.72 x 971.46 um, 4.01:1 (outline A of three trials, frozen) | `runs/area-1.rst` |
| Power on the workload | at most 54.5 mW at 120 MHz | 50.4 mW at the typical corner, 420 pJ a cycle (50.6 mW, 422 pJ; 48.7 mW at `dbf` 4.0): clock network 5.22 (5.31), flip-flops 10.32 (10.12), other logic 12.57 (12.90), spares 0.25 (0.24), SRAMs 22.06, leakage 0.013 mW | `doc/integration_dbfc.rst` |
| Core clock, setup at the slow corner | 8.33 ns (120 MHz), 0.3 ns uncertainty; +0.15 ns held at the sign-off | +0.262 ns at the read captures (+0.246); every other path keeps +0.446 ns or more, the lane's registers +0.731 ns | `doc/integration_dbfc.rst` |
| Setup, typical and fast corners | >= 0 | +2.421 ns typical (+2.424), +3.214 ns fast (+3.213) | |
| Hold, 50 ps uncertainty | >= 0.05 ns at every corner | +0.107 ns fast (+0.091), with 170 hold buffers (138) | |
| APB clock | 20 ns, asynchronous | setup +6.208 ns slow (+6.239), hold +0.171 ns fast (+0.172) | |
| Sample link ports | 3.5 ns of 8.33 ns | inputs: setup +1.037 ns slow (+1.403), hold +0.119 ns fast (+0.132); `sample_ready`: setup +3.082 ns (+3.538) | |
| Beam link ports | 3.8 ns of 8.33 ns | outputs: setup +1.676 ns slow (+1.572), hold +0.196 ns fast (+0.212); `beam_ready`: setup +2.264 ns (+2.299) | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +6.288 ns slow (+4.995), with their buffers at the pins, hold +0.277 ns fast (+0.276); outputs: setup +7.399 ns (+7.493) | |
| Read path of each bank | every capture 0.25 to 0.35 ns after its SRAM | every capture of every bank 0.294 to 0.348 ns after its SRAM at the slow corner (0.278 to 0.321) and after it at every corner; worst read capture of each bank +0.262 to +0.291 ns slow (+0.246 to +0.274) | `doc/integration_dbfc.rst` |
| Clock network | skew at most 0.20 ns apart from the captures, mean latency at most `dbf`'s 1.772 ns | skew 0.175 ns (0.149) and mean register latency 1.881 ns (1.877) on the sign-off's parasitics (`dbf` 4.0: 0.173 and 1.895 ns), the nets above the leaves on Metal4 and Metal5 and one skew session (0.221 ns before it); 765 buffers and inverters (770) | `doc/plan.rst` 11.5 |
| Port registers' clock skew | within 0.5 ns of their mean | 0.181 ns at the slow corner (0.126), 0.319 ns inside the window (0.374) | |
| Flow against the sign-off | within 30 ps worst, 50 ps at each of the 100 worst endpoints | not read on the sign-off's parasitics in this run (0.000 ns worst in release 5.1); on the flow's own extraction the run's correlation reads the worst setup at the slow corner 0.011 ns pessimistic and the worst hold at the fast corner 0.008 ns optimistic, but up to 0.057 ns optimistic over the 20 worst fast hold endpoints and 0.124 ns optimistic at the shift mode's worst setup | |
| Read to write-back, beat to last beam, pulse | 7 cycles, <= 112, <= 8,272 | 7 cycles for all 25,280 reads, 81 and 8,209 cycles (routed netlist and RTL bench) | |
| Outline, pins | `dbf`'s edges and order, own frozen outline | pins on `dbf`'s edges in `dbf`'s order (frame check and `make pin-order-check-routed`), die and core equal to the frozen outline (floorplan check), abstract equal to its own layout | `tb/plan.rst` 7 |
| Lane placement | multiplier cluster in the gap at a density of at most 0.5, product registers within 0.6 mm | 116,947 um2 in a box of 590 x 410 um (0.48 at placement; 117,606 um2 and 0.49), product registers at x 1,657 to 2,225 um (1,654 to 2,225 um) | |
| Size | about 33,000 cells | 36,336 placed (36,040): 28,602 logic and registers (28,847), 6,006 repair (5,509), 170 hold (138), 749 tree (754), 225 port buffers, 550 spares (528), 34 diodes (39); 28,256 synthesized (28,293), 3,068 flip-flops | `scripts/layout_figures.py` |
| Wire length | | 3.07 m (3.14 m): Metal2 0.40 (0.42), Metal3 1.01 (1.00), Metal4 0.54 (0.62), Metal5 1.11 (1.10) m | |
| DRC, LVS, antennas | clean, no waiver | 0 DRC markers with the kit's extra rules (862 rules), LVS pass (0 opens, 0 shorts), 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.090% worst rail (0.115%) | |
| Line and branch coverage | 90% | 99.6%, 96.8%, with the disable bench's two runs passing | |
| Mutants caught, all and control | 85%, 70% | 93.3%, 75.0% on the sign-off's draw, with both benches; seeds 1 and 2 not drawn on this tree | `tb/plan.rst` |
| Same function as `dbf` release 4.0 but for the disable fix | every register, apart from the points of the fix | `dbfc`'s synthesis has the text of `dbf`'s release 5.2 synthesis; against `dbf`'s release 4.0 synthesis 64 register bits differ (63 of the sequencer and `u_sample_in.sample_ready`), all named in `formal/disable_points.txt`, and no other of the 11,699 points | `make equiv-disable LEVEL=dbfc` |
| Spare cells | at least 462 in 21 clusters near the control logic | 550 cells in 25 clusters (1.5%), all free (528 in 24) | `doc/integration_spares_dbfc.rst` |
| Revision field | `ID` bits 15:8 set in metal | 0x02, as `dbf` | |
| Faults of the own checks | each fails on its bad input | 15 of 15 in the sign-off, among them a west pin moved north, two west pins swapped, the die a site wider and an abstract pin moved | `tb/plan.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked; the stand-alone SDC names this layout's reference points, for `core_clk` a tree buffer's output because no register lies within 4 ps of the mean at every corner, and agrees with the sign-off within 5 ps at every endpoint (6 of 6), the SPEF being the sign-off's own; every model within the model check (5 of 5) | `doc/integration_dbfc.rst` |

### `dbf2`, two lanes

| Target | Limit | Measured | Record |
|---|---|---|---|
| Power on the workload | at most 56.7 mW at 120 MHz, release 3.0's limit per cycle | 46.7 mW at the typical corner, 389 pJ a cycle (45.8 mW, 382 pJ): clock network 5.67 (5.01), flip-flops 12.25 (12.27), other logic 11.77 (11.48), SRAMs 17.06, leakage 0.015 mW | `doc/integration_dbf2.rst` |
| Core clock, setup at the slow corner | 8.33 ns (120 MHz), 0.3 ns uncertainty | +0.203 ns in the update loop (+0.208) | |
| Setup, typical and fast corners | >= 0 | +2.329 ns, +3.042 ns (+2.553, +3.171) | |
| Hold, 50 ps uncertainty | >= 0.05 ns at every corner (plan 8.2) | +0.117 ns fast on `core_clk` (+0.079), +0.154 ns at the scan inputs (+0.060), +0.216 ns typical (+0.177), +0.368 ns slow (+0.356), with 256 hold buffers (216) | |
| APB clock | 20 ns, asynchronous | setup +6.979 ns slow (+6.544), hold +0.160 ns fast (+0.153) | |
| Scan shift mode | 40 ns (25 MHz) | setup +6.938 ns slow (+6.846), hold +0.117 ns fast (+0.109) | |
| Sample link ports | 3.5 ns of 8.33 ns | inputs: setup +1.219 ns slow (+1.332), hold +0.151 ns fast (+0.144); `sample_ready`: setup +3.350 ns (+3.362) | |
| Beam link ports | 3.8 ns of 8.33 ns | outputs: setup +1.130 ns slow (+1.432), hold +0.201 ns fast (+0.278); `beam_ready`: setup +2.430 ns (+2.339) | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +6.042 ns slow (+6.044), hold +0.192 ns fast (+0.194); outputs: setup +8.343 ns (+7.974) | |
| Read path of each bank | closes through the planned offset (plan 8.1) | worst read capture of each bank +0.248 to +0.294 ns slow (+0.276 to +0.293); every capture of every bank 0.286 to 0.350 ns after its SRAM at the slow corner (first captures 0.296 to 0.312 on the flow's extraction) and after it at every corner | `doc/integration_dbf2.rst` 4.3 |
| Clock network | skew at most 0.20 ns apart from the captures, insertion delay at most release 3.0's | skew 0.184 ns, mean register latency 1.815 ns (0.136 and 1.719 ns on the flow's extraction, not read on the sign-off's; 2.284 ns with the captures in 3.0); 859 buffers and inverters (826) | `doc/plan.rst` 8.8 |
| Port registers' clock skew | within 0.5 ns of their mean | 0.218 ns at the slow corner, 0.282 ns inside the window (0.250): the read captures count as port registers and trail by their planned offset | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads of both lanes (routed netlist) | |
| Beat to the gate's last beam | <= 80 cycles | 49 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 4,176 cycles | 4,113 cycles (routed netlist and RTL bench) | |
| Bench at 8.33 ns | every run of the locked bench | 15 of 16 runs pass; `beam_stall` fails at the default seed and stays open in `tb/pending` (section Releases) | `tb/plan.rst` 10.1 |
| Disable in the cycle of a gate-0 or framing beat | the pulse refused whole or run to gate 127 (finding 53) | both sweeps of the disable bench, 64 points each: 30 refused, 34 whole, none short (the mutant draw's run without a mutant) | `doc/design_review.rst` 10 |
| Lane count | 2, from the design description | 2 in the RTL's ID register and in the synthesized netlist | |
| Outline, pins | as in release 4.0 | die 4,592.64 x 1,096.20 um, pins and pin order unchanged (frame check), abstract's outline and pins equal to release 4.0's (the frame's) | |
| Die area, fixed at the first floorplan | <= 5,034,500 um2 | 5,034,452 um2 | |
| Utilization | 54% at the start | 56.7% routed | |
| Size | at most 66,000 cells | 49,385 placed (49,357): 40,851 logic and registers, 6,660 repair, 256 hold, 836 tree, 226 port buffers, 528 spares, 28 diodes; 41,675 synthesized (41,916), 3,840 flip-flops | `scripts/layout_figures.py` |
| Wire length | | 3.04 m (2.96 m): Metal2 0.57, Metal3 0.90, Metal4 0.64, Metal5 0.93 m | |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 for the chip | signals up to Metal5; grid of Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps; no TopMetal2 shape | |
| DRC, LVS, antennas | clean, no waiver | 0 DRC markers with the kit's extra rules, LVS pass (0 opens, 0 shorts), 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.052% worst rail at the chip grid's feed points (0.047%) | |
| Line and branch coverage | 90% | not taken: the sign-off's coverage needs every bench run to pass (open in `tb/pending`) | |
| Mutants caught, all and control | 85%, 70% | not drawn: the draw needs every bench run to pass on the unmutated RTL (open in `tb/pending`) | `tb/plan.rst` 10.3 |
| Register copies | listed, equivalent | freeze register and 3 copies (and a steering stage register with 1 copy in 4.0); routed netlist proved | |
| Same function as release 4.0 but finding 53 | every register outside the listed points, every output | as at `dbf`, at the two-lane level (14,012 points) | `make equiv-disable LEVEL=dbf2` |
| Spare cells | about 1 to 2%, near the control logic, at least as many as 3.0 | 528 cells in 24 clusters (1.1%), all free, as in 3.0 (638 in 29) | `doc/integration_spares_dbf2.rst` |
| Revision field | `ID` bits 15:8 set in metal | 0x02, as in release 4.0 | |
| Faults of the own checks | each fails on its bad input | 13 of 13 in the sign-off | `tb/plan.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (19 checks); the stand-alone SDC names this layout's reference registers and agrees with the sign-off within 5 ps at every endpoint (6 of 6); every model within 10 ps optimistic and 100 ps pessimistic of flat timing (5 of 5), the shift-mode fast `apb_clk` minimum period within 1 ps of flat timing (0.105 ns over in 3.0) | `doc/integration_dbf2.rst` |

## Releases

Release 1.0 is commit ae167b0, the one-lane block. Release 2.0 is commit
ed1dbf2, which added the two-lane derivative `dbf2`. Release 2.1 is commit
c799091, which put spare-cell clusters and a metal-programmable revision
field into the base layers of both levels.

Release 2.2 is commit 1462faf, a functional change made in metal only on
the base layers of release 2.1 at both levels (`doc/plan.rst`, sections 8.5
and 8.6). It adds `STATUS` bit 6, `BEAM_STALL`, sets `REVISION` to 0x02, and
makes a command that clears `ENABLE` also clear the staged `ENABLE` of a
restart, so a disable that reaches the core in the cycle in which a double
error stages its restart leaves the block disabled (found by reading in
release 2.1 and confirmed on its RTL by the bench run `fatal_disable`). The
rule for a double error read after the gate-127 beat is stated in the
interface and followed by both reference models, without a change of logic.
For it, `make base` rebuilt the release 2.1 layout from its commit and
checked it against committed sums, `make change` mapped the new logic onto
spare cells and routed the changed nets, and the sign-off's frozen check
compared the result with the base. From clean checkouts of it, `make signoff` and `make signoff LEVEL=dbf2`
each ended in SIGNOFF PASS with every own check passing, the frozen check
included, and `signoff run signoff/dbf.toml --release` and `signoff run
signoff/dbf2.toml --release` ended in SIGNOFF PASS (`runs/release-2.2.rst`).
The commits after it add the release record, this README, the datasheets'
figures, the run table and the change reports and pictures, and the change
report and picture count the three spare tie-highs among the used spares.
The frozen check counts 10 cells added and 7 removed. The 7 removed are the
spare flip-flops under their spare names and 7 of the added are the same
cells under their register names. The other 3 added are spare tie-highs of
the base that hold the resets of three new flip-flops. They keep their
names, cells and places in both DEFs and both GDS files, and are counted as
added only because the check counts cells with a connected pin, which a
spare tie-high of the base lacks. No cell was added, so release 2.2 was made
in metal only (`runs/release-2.2.rst`, section 6).

Release 3.0 is commit db27c76. It lowers the power on the workload and
changes nothing that a user of the block can see: the function in every
cycle at every port, `ID` (still `REVISION` 0x02, so software cannot tell
the two releases apart), the pins, the pin order and the outline are those
of release 2.2 (`doc/plan.rst`, section 8.7). The measures were chosen from a
breakdown of the release 2.2 power (`runs/power-2.2.rst`) and made in the
order of its table: the SRAM data inputs held low between writes, each
bank's read capture clocked only in the cycle after its read, and clock
gates on the register groups outside the lanes that hold their value in
most cycles. Each gate is forced open by `scan_en`, and no gate's enable
comes from a port. The layouts were built again from the RTL, and a buffer
ahead of a bank's capture gate keeps every read capture clocked after its
SRAM. `make equiv-power` compares the new synthesis with release 2.2's with
each gate read as an enable: only the read captures and the SRAM data inputs
differ, 880 points at each level, all named in `formal/power_points.txt`.
From clean checkouts of it, `make signoff` and `make signoff LEVEL=dbf2`
each ended in SIGNOFF PASS, and `signoff run signoff/dbf.toml --release` and
`signoff run signoff/dbf2.toml --release` ended in SIGNOFF PASS with the
power goals met (42.7 mW at most 48.2 at `dbf`, 47.2 mW at most 50.1 at
`dbf2`). Every own check passed at `dbf`; at `dbf2` the timing-model check
failed on one figure, whose cause release 4.0 found and removed
(`runs/release-3.0.rst`, `doc/design_review.rst`, finding 36).
The commits after it add the release record, this README, the datasheets'
figures and the pictures, and make `make base` name release 3.0 as the base
of later metal-only changes, with sums from two rebuilds of each level that
agree with each other and with the release runs' layouts.

Release 4.0 is commit 6c6f3f8. It runs both levels at 120 MHz (`core_clk`
8.33 ns at the slow corner, every maximum delay one core period) and changes
nothing else that a user of the block can see: the RTL, and so the function
in every cycle, `ID` and `REVISION` 0x02, and the pins, the pin order and
the outline are those of release 3.0 (`doc/plan.rst`, sections 8.1 and 8.8).
Timed at 8.33 ns, the release 3.0 layouts failed almost only at the read
captures (`runs/speed-1.rst`). The layouts were built again from the RTL
with each read capture at its own `A_DOUT` pin and driven by the pin alone,
each bank's SRAM and capture gate on one branch buffer with a strong `A_CLK`
driver, the captures clocked a planned 0.25 to 0.35 ns after their SRAM by
the capture gate and its tree (trimmed by one delay cell, never a hold
buffer), a tree of inverters and buffers, one buffer on each clock port, and
each bank's captures in one run of a scan chain (`runs/speed-2.rst`,
`runs/scan-2.rst`). `make equiv-speed` proves the new synthesis equal to
release 3.0's RTL at every output in every cycle and to release 3.0's RTL
synthesized at 8.33 ns register by register (`runs/equiv-speed.rst`). From
clean checkouts of it, `make signoff` ended in SIGNOFF PASS at `dbf` with
every own check passing and `signoff run signoff/dbf.toml --release` in
SIGNOFF PASS; at `dbf2` every own check passed and the sign-off ended open
on the `beam_stall` run of the locked bench listed below, so its release run
ended in SIGNOFF FAIL (`runs/release-4.0.rst`). The same macro serves a 106
MHz chip, since every check is the same or looser at the longer period
(`doc/integration.rst`, section 8.1). The commits after it add the release
record, this README, the datasheets' figures and the pictures, and make
`make base` name release 4.0 as the base of later metal-only changes, with
sums from two rebuilds of each level that agree with each other and with the
release runs' layouts.

Closed: both levels close 8.33 ns at every corner and mode with hold of at
least 0.05 ns at the fast corner and every port budget (`runs/speed-2.rst`);
the read path of every bank through captures at their pins and the planned
offset, which the clock report holds at every corner; the clock network to
its plan (skew 0.150 and 0.136 ns, insertion delay below release 3.0's);
each bank's captures in one run of a scan chain; the comparison of the new
synthesis with release 3.0's (`make equiv-speed`); the power goals at
120 MHz; the layouts with the frame, layers and spare clusters of release
3.0; the hand-off views at 8.33 ns with all five models of each level
within the model check, among them the shift-mode fast model of `dbf2`
that missed in release 3.0 (its cause was a clock gate on the `apb_clk`
port net, and each clock port now drives one buffer alone); and the
findings of the release 3.0 review (`doc/design_review.rst`, findings 36 to
42).

Release 5.0 is commit 2bafe1b. It adds `dbfc`, the one-lane block of
release 4.0 with the same RTL, function, `ID`, ports and timing limits in a
compact outline: a die of 3,894.72 x 971.46 um, 3,783,565 um2, 80.0% of
`dbf`'s (`doc/plan.rst`, section 11). Three outlines within the die goal
and the aspect range were laid out to global route first, and outline A,
with the largest channel, was chosen because the channel east of the APB
region carries the most nets in every trial (`runs/area-1.rst`). The lane
then lies mostly in the channel beside the narrower centre gap, and its
multiplier paths closed at 120 MHz only with a setup repair on the routed
layout (`runs/area-2.rst`). `dbfc`'s own checks hold its frozen outline and
its utilization at the start, the pins' edges and order against `dbf`'s
release layout, and its abstract against its own layout, each seen failing
on a fault. `make equiv-compact` proves its synthesis equal to `dbf`'s
release 4.0 synthesis register by register. From a clean checkout of it, `make signoff LEVEL=dbfc` ended in SIGNOFF
PASS with every own check passing, and `signoff run signoff/dbfc.toml
--release` in SIGNOFF PASS (`runs/release-5.0.rst`). The picture of its
read captures is `runs/dbfc-captures.png`, and the congestion map of its
first global route `runs/dbfc-congestion.png`. `dbf` and `dbf2`, built from
this tree, give release 4.0's sums of `make base` (`runs/release-5.0.rst`,
section 5), and `make base` names release 5.0 as `dbfc`'s base.

Closed in release 5.0: `dbfc`'s die goal at an aspect of 4.01 with three
trial outlines recorded and the choice reasoned; setup and hold at every
corner and mode at 8.33 ns with hold of at least 0.05 ns at the fast
corner, every port budget and the crossings; the read path of every bank
through captures at their pins and the planned offset; mean register
latency below `dbf`'s; full scan with each bank's captures in one run; the
locked bench, coverage and mutants; the comparison with `dbf`'s release 4.0
synthesis; the level's own frame checks with their faults; the spare grid
(572 cells in 26 clusters); the hand-off views with their checks; and the
plan review's findings 27 to 30 (`doc/design_review.rst`, findings 43 to
46).

Release 5.1 is commit 95f138f. It lays `dbfc` out again in its frozen
outline from the same RTL and closes it at the causes that release 5.0 left
in place (`doc/plan.rst`, section 11.4). The correlation record
(`runs/correlation-5.1.rst`) traced 91% of the flow's optimism on the
lane's paths to the sign-off's corner capacitance scale, which the flow's
estimates now take, and the rest to its extraction, so the routed layout is
repaired in rounds on the sign-off's own parasitics, each timed again by the
sign-off. The multiplier and its product registers stand in one box in the
centre gap, the clock tree uses cells of drive 4 and up, and a capture
session keeps every capture of every bank inside its window
(`runs/closure-5.1.rst`). From a clean checkout of it, `make signoff
LEVEL=dbfc` ended in SIGNOFF PASS with every own check passing, and
`signoff run signoff/dbfc.toml --release` in SIGNOFF PASS
(`runs/release-5.1.rst`). Its units are drawn in `runs/dbfc-floorplan.png`,
its read captures in `runs/dbfc-captures.png` and the congestion of its
first global route in `runs/dbfc-congestion.png`, all from the release
run's routed layout. `make base` names release 5.1 as `dbfc`'s base, `dbf`
and `dbf2` built from this tree give release 4.0's sums, and release 5.0
rebuilt from its commit gives its own.

Closed in release 5.1: setup of +0.246 ns at the slow corner at the
sign-off, against +0.040 ns; the flow's reading on the sign-off's parasitics
within 0.003 ns of the sign-off over the 100 worst setup and hold endpoints;
the `core_clk` register skew of 0.149 ns (0.327 ns in release 5.0 on the
same parasitics) with a mean latency of 1.877 ns, below `dbf`'s 1.895 ns on
those parasitics (0.160 and 1.713 ns on the flow's own extraction, against
0.20 and 1.772 ns); every capture of every bank 0.278 to 0.321 ns after its
SRAM; 138 hold buffers against 682; the multiplier's product registers
within 571 um; and the plan review's findings 31 to 35
(`doc/design_review.rst`, findings 48 to 52).

Release 5.2 is commit e680d96. It mends the sequencer at every level. A
disable whose command reached the core in the cycle in which a framed
stream's gate-0 beat, or an unframed block's framing beat, was taken
stopped the block after that one gate, because the sequencer judged the
pulse from the count before that beat (`doc/design_review.rst`, finding 53).
Every decision of the sequencer on the pulse now counts a beat taken in the
same cycle, so such a disable waits for the pulse's gate-127 beat, as the
interface states (section 4.5). The disable testbench sweeps the command's
arrival across each beat in quarter core periods (`framed_sweep`,
`framing_sweep`), and both runs failed on release 4.0's sequencer at both
lane counts, where the pulse ran one gate, and pass at every level. `make
equiv-disable` finds 64 register bits of the sequencer that differ from
release 4.0, each listed with its reason in `formal/disable_points.txt`,
and proves each synthesis equal to the RTL. The gate latency (81 and 49
cycles), the pulse (8,209 and 4,113 cycles), `ID` and `REVISION` 0x02 are
unchanged, so software cannot tell release 5.2 from 4.0 or 5.1 by `ID`.
All three levels were laid out again from the RTL in their outlines, pins
and pin order, with the routed repair rounds of release 5.1 at every level,
each bank's captures narrowed and centred after the tree, and at `dbfc` the
APB input buffers at their pins, the clock trunk on Metal4 and Metal5 and a
skew session in the rounds (`doc/plan.rst`, section 11.5). From clean
checkouts of it, `make signoff` and `make signoff LEVEL=dbfc` ended in
SIGNOFF PASS with every own check passing, and `signoff run
signoff/dbf.toml --release` and `signoff run signoff/dbfc.toml --release`
in SIGNOFF PASS. `make signoff LEVEL=dbf2` ended in SIGNOFF OPEN on the
locked bench's `beam_stall` run listed below, with every own check passing,
so its release run ended in SIGNOFF FAIL (`runs/release-5.2.rst`). The pictures
`runs/captures.png`, `runs/dbf2-captures.png`, `runs/gates.png`,
`runs/dbf2-gates.png`, `runs/floorplan.png`, `runs/dbf2-floorplan.png`,
`runs/dbfc-floorplan.png`, `runs/dbfc-captures.png` and
`runs/dbfc-congestion.png` are drawn from the routed DEFs of these runs.
`make base` names release 5.2 as the base of every level, and a rebuild of
each level from the release commit gives the sums of its release run's
layout.
`make frame` names release 4.0 as the frame of `dbf` and `dbf2`, whose
outline, pins and pin order the sign-off's frame check and the abstract
check compare the layout with, since the base is this tree's own layout
until a change is made. From clean checkouts of commit 50556e8, `make
signoff` ended in SIGNOFF PASS at `dbf` and `dbfc` and in SIGNOFF OPEN at
`dbf2` on the same listed run, with every own check passing, the frame
check finding no change against release 4.0, and every figure that of
release 5.2 (`runs/frame-1.rst`).

Closed in release 5.2: the disable at a pulse's first beat at every level,
with its testbench runs and its entry in the design review; the sign-off
at 8.33 ns at every level with the gate latency and the pulse unchanged;
hold of at least 0.05 ns at the fast corner at every level on the
sign-off's parasitics (`dbf` +0.127, `dbf2` +0.117, `dbfc` +0.107 ns);
every bank's captures 0.25 to 0.35 ns after its SRAM at every level; the
register skew within 0.20 ns at every level (`dbf` 0.126, `dbf2` 0.184,
`dbfc` 0.175 ns on the sign-off's parasitics); and the interface's status
refresh bound in both clocks, with the outcomes that it left open
(interface, sections 2, 4.2 and 4.5).

Open, and stated in the records:

- At `dbfc` only the multiplier cluster has a box. The steering unit's
  output stage and the lane's edge 1 registers are placed in the channel
  east of the gap, up to x = 3,811 um, with over 0.8 ns of setup slack and
  their clock arrivals within the skew above. Boxes for the lane's read and
  write sides in the channel, or for the steering unit and window, cost the
  capture window or the control paths in the trials (`runs/closure-5.1.rst`).
- The clock report reads every level's routed layout on the sign-off's
  parasitics, whose clock nets carry about four times the resistance of the
  flow's extraction. `dbfc`'s latency target, `dbf`'s 1.772 ns of release
  4.0 on the flow's extraction, reads 1.895 ns there. `dbfc` reads 1.881 ns,
  below it, and `dbf`'s release 5.2 layout 1.699 ns.

- At `dbf2` the locked bench's `beam_stall` run fails at 8.33 ns. It
  expects `STATUS.BEAM_STALL` to read 0 at least once right after an APB
  reset, before the status refresh shows the core's flag again, and at the
  new period the refresh reaches the copy before the first read at the
  bench's default seed (0 of 12 reads; 1 of 12 at 9.43 ns; seed 2 reads one
  0). The RTL's status refresh is release 3.0's in every cycle, and the
  interface bounds the refresh at 7 cycles of `apb_clk` plus 9 of
  `core_clk`, with no lower bound. The run and what it stops are listed in
  `tb/pending`: the sign-off's coverage
  and mutant draw need every run to pass and give no figure at `dbf2`, and
  its gate-level runs of `beam_stall` fail the same way. So `dbf2` ends in
  SIGNOFF OPEN and its release run fails, and release 3.0 stays the
  signed-off release of `dbf2`, although its sequencer has the fault of
  finding 53. `dbf` and `dbfc` pass every run.
- The power goal of release 4.0 was set for a workload whose pulse
  interval stays in cycles, so that `dbf2` would pulse at about 20.4 kHz at
  120 MHz. The locked bench keeps the 18 kHz interval in time
  (`PULSE_INTERVAL_NS`), so `dbf2`'s SRAMs make the same accesses a second
  as in release 3.0 and its power is measured at 18 kHz. Even if all of
  its 46.7 mW rose with the pulse rate, 20.4 kHz would give about 53 mW
  (an estimate, not run), within the goal of 56.7 mW.
- `make equiv-power`, the comparison with release 2.2, leaves 155 to 309
  points undecided with the synthesis at 8.33 ns and is no longer a step.
  The function rests on `make equiv-disable` against release 4.0, on `make
  equiv-speed`, which proved release 4.0 equal to release 3.0 at commit
  6c6f3f8, and on release 3.0's comparison with 2.2.
- Neither macro has metal fill, and the kit's density rules were not run on
  them; the chip's fill must bring the macros within them.
- The platform holds one RC extraction model, so the three SPEF corners of
  each build are equal and no view carries the RC spread; the sign-off
  scales the nominal capacitance by 1.12 and 0.88 in its place.
- The sign-off's RTL comparison rests some registers on random simulation
  rather than a proof (339 of 11,614 compare points at `dbf`, 618 of
  13,936 at `dbf2`).
- The equivalence proof cannot pair a register with its copies, so the
  copies are checked structurally and folded first.
- The timing models leave out exceptions given with `-through` or `-to` and
  have no typical-corner shift model. Capture-mode timing, test patterns and
  a memory test were not made.
- The sign-off builds its mutants flattened, so the gating checks do not run
  in its draws, and mutants that change only power are listed in
  `tb/plan.rst`, section 6.6, not caught.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` and the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and may be a link
to a cache folder. Every target builds the level `dbf` unless `LEVEL=dbf2`
or `LEVEL=dbfc` is given; `dbf2` builds in `build/dbf2/` and `dbfc` in
`build/dbfc/`. The finished layout is the
flow's own from the RTL. `LAYOUT_FROM=change` makes `make final` take a
metal-only change on the released base instead. The change in `flow/eco/`
is release 2.2's on the release 2.1 base, and `make change` with it runs at
commit 1462faf; it is not a step of `make signoff` or `make ci`.

| Command | What it does |
|---|---|
| `make ci` | The test command, for the three levels: sign-off lock, design, bench, coverage and mutants; model and unit tests; the mutant proofs; the gating checks; synthesis, the lane-count and revision checks; the comparison with release 4.0; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan check; own checks on the placed netlist |
| `make model` | Reference model, its accuracy test against floating point, directed cases and vectors |
| `make unit` | Unit tests of the arithmetic, the register file and the top at both lane counts |
| `make bench`, `make extra-bench` | The top testbench's runs of the design description, and the extra benches' runs, the disable bench's sweeps among them |
| `make mutant-compare` (and `LEVEL=dbf2`, `MUTANTS=...`) | Each mutant of `tb/mutants` applied to a copy of the RTL, with every bench run of the sign-off on the copy and on the RTL and the port traces compared |
| `make gating-bench` (and `LEVEL=dbf2`), `make gating-faults` | The clock gating checks bound into the top bench and the scan bench with every gate forced open; the same checks on damaged copies of the RTL, each of which must fail |
| `make power-loads`, `make power-breakdown` (and `LEVEL=dbf2`) | Each register group's loads on the workload; the sign-off's power by class, unit, register group and SRAM |
| `make synth`, `make equiv-disable` (any `LEVEL`) | Synthesis, and its comparison with release 4.0: register by register against release 4.0's RTL synthesized by this tree's script, each clock gate read as an enable, differing only at the sequencer points that `formal/disable_points.txt` names, and the netlist proved equal to this tree's RTL at every output |
| `make equiv-speed` (and `LEVEL=dbf2`) | Release 4.0's comparison with release 3.0, register by register against release 3.0's RTL synthesized at 8.33 ns (`formal/speed_points.txt`) and at every port against release 3.0's RTL. It runs at commit 6c6f3f8 and is not a step since release 5.2, whose sequencer differs from release 3.0's |
| `make equiv-power` with `RELEASE_CANDIDATE` set to `releases/3.0/synth/named.v` in the level's build folder | Release 3.0's synthesis, as `make equiv-speed` leaves it, against release 2.2's, differing only at the points that `formal/power_points.txt` names |
| `make base` (and `LEVEL=dbf2`, `LEVEL=dbfc`) | The base of metal-only changes rebuilt from its release commit (release 5.2 at every level) and checked against `flow/base.sha256`; the level's `base/` folder keeps the routed database, DEF, GDS, constraints and logs |
| `make frame` (and `LEVEL=dbf2`) | The frame whose outline, pins and pin order the layout keeps, release 4.0's routed layout, rebuilt from its commit (6c6f3f8) by the base's recipe and checked against `flow/frame.sha256`, in the level's `frame/` folder; the sign-off's frame check and `make handoff-lef-check` compare with it |
| `make equiv-compact LEVEL=dbfc` | `dbfc`'s synthesis against `dbf`'s release 4.0 synthesis rebuilt from its commit, register by register, differing at none of the points (`formal/compact_points.txt`). It runs at commit 95f138f and is not a step since release 5.2 |
| `make global-route`, `make trial-report LEVEL=dbfc DBFC_TRIAL=A` | The layout to the first global route; a trial outline's densities, slow-corner timing by class, channel track use and congestion map (`runs/area-1.rst`) |
| `make final`, `make change` | The finished layout with its GDS layer check; a metal-only change on the base |
| `make signoff`, `make signoff LEVEL=dbf2`, `make signoff LEVEL=dbfc` | Every stage from a clean checkout: the free-space check, the RTL checks, the gating checks and synthesis with the comparison against release 4.0, the base and the frame, the layout to GDS, the project's own checks on the routed netlist, the hand-off views with their checks, the sign-off with its frame check and the faults of the own checks, and the flow's timing against the sign-off's |
| `make change-report`, `make change-picture` (and `LEVEL=dbf2`) | Each used spare with what it implements, the new nets with length and slack, the spares left and the rerouted nets; the layout picture with the change marked |
| `make handoff`, `make handoff LEVEL=dbf2` | The hand-off views: GDS, abstract LEF, routed netlist, SPEF and functional Liberty at the slow, typical and fast corners, shift-mode Liberty at the slow and fast corners, and the stand-alone SDC of both modes, with their check |
| `make handoff-checks`, `make handoff-lef-check` (and `LEVEL=dbf2`) | The stand-alone constraints against the sign-off's slacks, the timing models against flat timing, and the abstract against the frame's, or at `LEVEL=dbfc` against the level's own routed DEF |
| `make pin-order-check`, `make pin-order-check-routed` (any `LEVEL`) | Each signal pin's edge and its order along the edge in the placed or routed DEF against `dbf`'s release 4.0 layout (`flow/dbf_pin_order.txt`, printed by `make pin-order-reference`) |
| `make spare-report` (and `LEVEL=dbf2`) | Spare cells by type and cluster with those left free, each register's distance to its nearest cluster, and the revision tie pairs |
| `make timing-correlation` (and `LEVEL=dbf2`) | The flow's routed timing against the sign-off's, worst slacks and the 20 worst endpoints by corner and mode |
| `make speed-classes SPEED_SIGNOFF=DIR` (and `LEVEL=dbf2`) | The failing endpoints of a sign-off run at every corner and mode with their worst paths, sorted by class, each bank's read path against the read budget, and estimates of the read path fixes (`runs/speed-1.rst`) |
| `make floorplan-picture` (and `LEVEL=dbf2`, `LEVEL=dbfc`) | The floorplan picture, with the units, spare clusters and pin edges in colour. At `LEVEL=dbfc` the region unit (`UNIT_REGIONS_TCL`) and the read captures have their own colours and the region box is outlined, while the window shares the beam output's colour and spares are marked only |
| `make unit-report LEVEL=dbfc` | Each unit's cells, area, share in its region and register span on the finished layout, with each region box's density (`unit_report.txt` in the layout's `reports/`) |
| `make scan-order-check`, `make scan-order-fault` (and `LEVEL=dbf2`) | Each bank's read captures as one run on one chain in the placed DEF; the same check on a copy with one capture moved out of its run, which must fail |
| `make gates-picture` (and `LEVEL=dbf2`) | The layout picture with the clock gates of release 3.0 and the registers behind them |
| `make captures-picture` (and `LEVEL=dbf2`) | The layout picture with each bank's read captures in the bank's colour, its capture gate and SRAM clock driver marked, and each SRAM labelled with its bank |

The project's own checks cover what the sign-off does not measure: the
lane-count check (`make lane-check`), the revision check on the synthesized
and routed netlists (`make revision-check`, `make revision-check-routed`),
the comparison with release 4.0 (`make equiv-disable`), the gating checks
(`make gating-bench`), the base's and the frame's sums (`make base-check`,
`make frame-check`), the four-state reset check (`make xprop`), the loop and
gate latencies and the pulse against the model on a netlist (`make
latency`), the scan shift simulation (`make scan-sim`), the read captures'
runs on the scan chains (`make scan-order-check`), the GDS layer check
(`make gds-check`), the clock report with each read capture against its SRAM
(`make clock-report`), the equivalence
of the routed netlist with its register copies folded (`make
equiv-routed`), the views' check (`make handoff-check`), the hand-off
constraint and model checks (`make handoff-checks`) and the abstract's
outline and pins against the frame's (`make handoff-lef-check`). The sign-off plants a fault in each
of these but the clock report and the placed-netlist checks, and fails if
the check passes it (`tb/plan.rst`, section 7).

The specification is `doc/plan.rst` (design, arithmetic, memories, pipeline,
clocking, floorplan, the metal-only change in section 8.5, release 2.2 in
section 8.6 and release 3.0 in section 8.7, and the two-lane derivative in
section 10, and the compact derivative in section 11) and
`doc/interface.rst` (ports and registers). The chip team's datasheets are
`doc/integration.rst` for `dbf`, `doc/integration_dbf2.rst` for `dbf2` and
`doc/integration_dbfc.rst` for `dbfc`.
The design review is `doc/design_review.rst`, the verification plan
`tb/plan.rst`, the runs are in `runs/runs.rst`, the layout flow is described
in `flow/README.rst`, and the tools and the step each one runs are in
`tools/README.rst`.

### Running the sign-off

`make signoff` needs 35 GB free on the file system of `build/` and stops at
its first step, `disk-check`, when less is free. It prints both figures, as
in this run with the figure set too high (`make signoff SIGNOFF_DISK_GB=200`).

```
disk-check: FAIL, make signoff needs 200 GB free on the file system of build/, it has 102.5 GB
=== step disk-check: FAIL in 0 s
=== stopped after disk-check
```

The sign-off plants each of its 13 faults in a copy of the project and its
build, and the 13 copies exist at once. It places them under `/var/tmp`,
which on this machine shares one file system with the build cache. Below 3 GB
the whole build is copied, and above it only the files that the run reads,
the faults' `needs` and files of at most 1 MB. The figure was measured on
the release 2.2 builds of both levels, less the base's release tree, which
`make base` now removes once the base's sums pass. The files that a copy
takes by that rule were listed and summed, and the build was measured with
`du` after the run, less the folder of the separate release run.

The following table gives the measured sizes and the figure.

| Part | `dbf` | `dbf2` |
|---|---|---|
| One fault copy | 1.62 GB | 2.00 GB |
| 13 fault copies | 21.1 GB | 26.1 GB |
| Build at the end of `make signoff` | 3.1 GB | 3.8 GB |
| Sum | 24.2 GB | 29.9 GB |
| Needed, with about 5 GB of margin | 35 GB | 35 GB |

The margin covers what the faults' commands write in their copies and the
sign-off's logs. Note that the whole build of `dbf2` now lies below 3 GB and
is copied whole, so a `dbf2` copy holds more than with the release tree
(0.72 GB), while a `dbf` copy holds less (2.84 GB before). Two runs side by
side on one file system need the sum of their figures. `SIGNOFF_DISK_GB`
sets the figure.
