# Caminha-DBF Doppler beamformer

`dbf` forms 64 Doppler beams for each of 128 range gates of a pulsed radar
altimeter. Each beat from the range-compression block carries a gate's newest
sample and the sample leaving its 64-pulse window. The steering unit rotates
both by the Doppler-centroid phase of their pulses, the update lanes run a
damped recursive sliding DFT over the gate's 64 accumulators, held with
SEC-DED protection in eight 1024x64 SRAMs, and a Hann window sends two tagged
beams per cycle to the stack builder. Configuration and status are on an APB
slave. Each build is a flat macro on IHP SG13G2 at 106 MHz (9.43 ns) at the
slow corner.

The same RTL is built at two levels, which differ only in the lane count that
their design descriptions set. Both carry spare-cell clusters and a
metal-programmable revision field in their base layers. Release 3.0 lowers
the power on the workload by more than 10% at both levels with clock gates
on register groups that hold their value in most cycles, read captures
clocked only after a read, and SRAM data inputs held low between writes. It
keeps the function, the ports, the pins and the outline of release 2.2 and is
laid out again from the RTL.

| Level | Lanes | Pulse, limit | Pulse rate | Die | Spare cells | State |
|---|---|---|---|---|---|---|
| `dbf` | 1 | 8,209 cycles, at most 8,272 | 12.8 kHz at the limit | 4,314.72 x 1,096.20 um | 462 in 21 clusters, all free | release 3.0 |
| `dbf2` | 2 | 4,113 cycles, at most 4,176 | 25.4 kHz at the limit, 18 kHz needed | 4,592.64 x 1,096.20 um | 528 in 24 clusters, all free | release 3.0 |

![Routed layout of dbf in release 3.0: the 28 clock gates of the release as red marks, the registers behind them in yellow, the registers behind the lane gate alone in cyan, and the SRAMs in outline](runs/gates.png)

The picture shows the clock gates of release 3.0 on the routed layout of
`dbf`, drawn by `scripts/gates_picture.tcl` (`make gates-picture`) from the
routed DEF of the release run at commit db27c76 (`runs/release-3.0.rst`).
The gates sit beside their registers: the window and the beam output in the
centre, the read captures beside each bank's SRAM pins, and the register
file at the west end. The same picture of `dbf2` is `runs/dbf2-gates.png`.
The change of release 2.2 on the release 2.1 layouts is
`runs/change.png` and `runs/dbf2-change.png`.

## Targets and results

Every figure in the two tables comes from the release 3.0 run at commit
db27c76 (`runs/release-3.0.rst`): `make signoff` and `make signoff
LEVEL=dbf2` from clean checkouts, each the layout built from the RTL, the
sign-off of its GDS with the frame check against release 2.2's outline and
pins, the project's own checks and the checked hand-off views, unless the
last column names another record. Port and clock-domain slacks are the
sign-off's own, per port group, as the hand-off constraint check lists them.
A figure that moved from release 2.2 gives the old value, and
`runs/release-3.0.rst` gives the cause of each.

### `dbf`, one lane

| Target | Limit | Measured | Record |
|---|---|---|---|
| Power on the workload | at most 48.2 mW, 10% below release 2.2 | 42.7 mW at the typical corner (53.6 in 2.2): clock network 4.02, flip-flops 8.95, other logic 10.23, SRAMs 19.49, leakage 0.013 mW | `runs/power-3.0-dbf.rst` |
| Core clock, setup at the slow corner | 9.43 ns, 0.3 ns uncertainty | +0.815 ns (+1.030 in 2.2) | |
| Setup, typical and fast corners | >= 0 | +3.214 ns, +4.044 ns (+3.300, +4.042 in 2.2) | |
| Hold, 50 ps uncertainty | >= 0.05 ns at every corner (plan 8.2) | +0.077 ns fast (+0.109 in 2.2), +0.165 ns typical, +0.301 ns slow | |
| APB clock | 20 ns, asynchronous | setup +8.089 ns slow, hold +0.161 ns fast | |
| Scan shift mode | 40 ns (25 MHz) | setup +7.948 ns slow, hold +0.117 ns fast | |
| Sample link ports | 3.5 ns of 9.43 ns | inputs: setup +1.703 ns slow (+1.854 in 2.2), hold +0.198 ns fast; `sample_ready`: setup +3.754 ns | |
| Beam link ports | 3.8 ns of 9.43 ns | outputs: setup +2.189 ns slow, hold +0.190 ns fast; `beam_ready`: setup +3.021 ns | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +6.960 ns slow (+5.741 in 2.2), hold +0.190 ns fast; outputs: setup +9.092 ns | |
| Port registers' clock skew | | 0.125 ns (0.095 in 2.2, 0.054 in 2.0): the read captures, counted as port registers, are kept after their SRAM | `runs/release-3.0.rst` |
| Read captures after their SRAM | no capture clocked first | every bank's earliest capture 0.091 to 0.194 ns after its SRAM at the slow corner | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads (routed netlist) | |
| Beat to the gate's last beam | <= 112 cycles with one lane | 81 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 8,272 cycles with one lane | 8,209 cycles (routed netlist and RTL bench) | |
| Lane count | 1, from the design description | 1 in the RTL's ID register and in the synthesized netlist | |
| Outline, pins | as in release 2.2 | die 4,314.72 x 1,096.20 um, pins and pin order unchanged (frame check), abstract's outline and pins equal to the base's | |
| Die area, fixed at RTL freeze | <= 4,729,800 um2 | 4,729,796 um2 | |
| Utilization | 54% at the start | 56.4% routed | |
| Size | about 33,000 cells | 34,991 placed (34,413 in 2.2); 28,197 synthesized (27,655), 3,068 flip-flops | |
| Clock gates | beside their registers, forced open by `scan_en` | 28 new gates over 1,794 flip-flops, with the lane gate 84% of the flip-flops gated; 614 tree buffers and inverters (519 in 2.2) | `doc/integration.rst` |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 for the chip | signals up to Metal5; grid of Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps; no TopMetal2 shape | |
| DRC, LVS, antennas | clean, no waiver | 0 DRC markers with the kit's extra rules, LVS pass (0 opens, 0 shorts), 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.076% worst rail at the chip grid's feed points | |
| Line and branch coverage | 90% | 99.6%, 96.8% | |
| Mutants caught, all and control | 85%, 70% | 93.3%, 75.0% on the sign-off's draw; seeds 1 and 2: 90%, 90% and 87%, 95%, all with both benches | `tb/plan.rst` |
| Register copies | listed, equivalent | freeze register and 2 copies; routed netlist proved | |
| Same function as release 2.2 | every output and register but those named | synthesized netlist compared with release 2.2's, gates read as enables: 880 points differ, all named in `formal/power_points.txt` | |
| Spare cells | about 1 to 2%, near the control logic | 462 cells in 21 clusters (1.3%), all free (506 in 23 in 2.2) | `doc/integration_spares.rst` |
| Revision field | `ID` bits 15:8 set in metal | 0x02, as in release 2.2 | |
| Faults of the own checks | each fails on its bad input | 13 of 13 in the sign-off | `tb/plan.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (19 checks); stand-alone SDC within 5 ps of the sign-off at every endpoint; every model arc within 10 ps optimistic and 100 ps pessimistic of flat timing | `doc/integration.rst` |

### `dbf2`, two lanes

| Target | Limit | Measured | Record |
|---|---|---|---|
| Power on the workload | at most 50.1 mW, 10% below release 2.2 | 47.2 mW at the typical corner (55.7 in 2.2): clock network 4.72, flip-flops 11.87, other logic 11.74, SRAMs 18.90, leakage 0.015 mW | `runs/power-3.0-dbf2.rst` |
| Core clock, setup at the slow corner | 9.43 ns, 0.3 ns uncertainty | +0.811 ns (+0.773 in 2.2) | |
| Setup, typical and fast corners | >= 0 | +3.255 ns, +4.024 ns (+3.349, +4.083 in 2.2) | |
| Hold, 50 ps uncertainty | >= 0.05 ns at every corner (plan 8.2) | +0.072 ns fast (+0.090 in 2.2), +0.160 ns typical, +0.335 ns slow | |
| APB clock | 20 ns, asynchronous | setup +7.875 ns slow, hold +0.150 ns fast | |
| Scan shift mode | 40 ns (25 MHz) | setup +7.875 ns slow, hold +0.119 ns fast | |
| Sample link ports | 3.5 ns of 9.43 ns | inputs: setup +2.116 ns slow, hold +0.139 ns fast; `sample_ready`: setup +4.606 ns | |
| Beam link ports | 3.8 ns of 9.43 ns | outputs: setup +1.901 ns slow (+2.084 in 2.2), hold +0.229 ns fast; `beam_ready`: setup +3.306 ns | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +6.703 ns slow (+4.969 in 2.2), hold +0.192 ns fast; outputs: setup +7.993 ns (+9.118 in 2.2) | |
| Port registers' clock skew | | 0.103 ns (0.063 in 2.2): the read captures, counted as port registers, are kept after their SRAM | `runs/release-3.0.rst` |
| Read captures after their SRAM | no capture clocked first | every bank's earliest capture 0.078 to 0.205 ns after its SRAM at the slow corner | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads of both lanes (routed netlist) | |
| Beat to the gate's last beam | <= 80 cycles | 49 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 4,176 cycles | 4,113 cycles (routed netlist and RTL bench) | |
| Lane count | 2, from the design description | 2 in the RTL's ID register and in the synthesized netlist | |
| Outline, pins | as in release 2.2 | die 4,592.64 x 1,096.20 um, pins and pin order unchanged (frame check), abstract's outline and pins equal to the base's | |
| Die area, fixed at the first floorplan | <= 5,034,500 um2 | 5,034,452 um2 | |
| Utilization | 54% at the start | 56.6% routed | |
| Size | at most 66,000 cells | 49,179 placed (48,623 in 2.2); 41,657 synthesized (41,156), 3,840 flip-flops | |
| Clock gates | beside their registers, forced open by `scan_en` | 26 new gates over 1,698 flip-flops, with the two lane gates 85% of the flip-flops gated; 752 tree buffers and inverters (649 in 2.2) | `doc/integration_dbf2.rst` |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 for the chip | signals up to Metal5; grid of Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps; no TopMetal2 shape | |
| DRC, LVS, antennas | clean, no waiver | 0 DRC markers with the kit's extra rules, LVS pass (0 opens, 0 shorts), 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.053% worst rail at the chip grid's feed points | |
| Line and branch coverage | 90% | 99.6%, 97.1% | |
| Mutants caught, all and control | 85%, 70% | 93.3%, 85.0% on the sign-off's draw; seeds 1 and 2: 90%, 95% and 87%, 95%, all with both benches | `tb/plan.rst` |
| Register copies | listed, equivalent | freeze register and 3 copies; routed netlist proved | `runs/dbf2-duplication-1.rst` |
| Same function as release 2.2 | every output and register but those named | synthesized netlist compared with release 2.2's, gates read as enables: 880 points differ, all named in `formal/power_points.txt` | |
| Spare cells | about 1 to 2%, near the control logic | 528 cells in 24 clusters (1.1%), all free (572 in 26 in 2.2) | `doc/integration_spares_dbf2.rst` |
| Revision field | `ID` bits 15:8 set in metal | 0x02, as in release 2.2 | |
| Faults of the own checks | each fails on its bad input | 13 of 13 in the sign-off | `tb/plan.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (19 checks); stand-alone SDC within 5 ps of the sign-off at every endpoint; every model arc within 10 ps optimistic and 100 ps pessimistic of flat timing but one: the shift-mode model's `apb_clk` minimum period at the fast corner, 0.105 ns pessimistic (listed miss) | `doc/integration_dbf2.rst` |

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
failed on one figure, listed below (`runs/release-3.0.rst`).
The commits after it add the release record, this README, the datasheets'
figures and the pictures, and make `make base` name release 3.0 as the base
of later metal-only changes, with sums from two rebuilds of each level that
agree with each other and with the release runs' layouts.

Closed: the breakdown of release 2.2 by class, unit, register group and SRAM
(`runs/power-2.2.rst`), with the reason that `dbf2` reports less SRAM power
than `dbf`; the power goals of both levels; the function held, shown by the
locked bench, the comparison with release 2.2, the gating checks
(`tb/plan.rst`, section 9), coverage and the mutant draws, the default draw
and seeds 1 and 2 at both levels; full scan with every gate open in shift;
the layouts with every read capture after its SRAM; the hand-off views with
the abstract's outline and pins equal to release 2.2's; and the findings of
the release 2.2 review (its record's commit, the three tie-highs, the seed
draws and the sign-off's disk space).

Open, and stated in the records:

- The shift-mode timing model of `dbf2` at the fast corner gives `apb_clk`
  a minimum period 0.105 ns above flat timing, against the check's 0.100 ns,
  so `make handoff-checks LEVEL=dbf2` fails on that one figure and `make
  signoff LEVEL=dbf2` ends with that step failed. The model is
  pessimistic, and the shift clock runs at 40 ns.
- The port registers' clock skew is 0.125 ns at `dbf` and 0.103 ns at
  `dbf2`, not release 2.0's 0.054 ns. The sign-off counts the read captures
  among the port registers, and the buffers that keep them after their SRAM
  put them late.
- Measure (d), sizing down cells on paths with slack, was not made: the
  flow's power-recovery step stops on its two-corner session, and no own
  script for it was written.
- The spare clusters are fewer than in release 2.2 (21 against 23 at `dbf`,
  24 against 26 at `dbf2`), since the placement rule dropped two
  control-logic sites at each level.
- The sign-off builds its mutants flattened, so the gating checks do not run
  in its draws, and mutants that change only power (a gate held open, an
  extra SRAM read) are listed in `tb/plan.rst`, section 6.6, not caught.
  Three survivors there were not compared at the ports.
- A direct comparison of the new synthesis with a reference netlist of
  release 2.2's RTL left 610 points undecided, so the function rests on the
  netlist comparison and the sign-off's RTL proofs of each release.
- Neither macro has metal fill, and the kit's density rules were not run on
  them; the chip's fill must bring the macros within them.
- The platform holds one RC extraction model, so the three SPEF corners of
  each build are equal and no view carries the RC spread; the sign-off scales
  the nominal capacitance by 1.12 and 0.88 in its place.
- The sign-off's RTL comparison rests 331 of 3,071 (`dbf`) and 618 of 3,852
  (`dbf2`) registers on random simulation rather than a proof.
- The equivalence proof cannot pair a register with its copies, so the
  copies are checked structurally and folded first.
- The timing models leave out exceptions given with `-through` or `-to` and
  have no typical-corner shift model. Capture-mode timing, test patterns and
  a memory test were not made.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` and the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and may be a link
to a cache folder. Every target builds the level `dbf` unless `LEVEL=dbf2`
is given, and `dbf2` builds in `build/dbf2/`. The finished layout is the
flow's own from the RTL. `LAYOUT_FROM=change` makes `make final` take a
metal-only change on the released base instead, as release 2.2 was made.

| Command | What it does |
|---|---|
| `make ci` | The test command, for both levels: sign-off lock, design, bench, coverage and mutants; model and unit tests; the mutant proofs; the gating checks; synthesis, the lane-count and revision checks; the comparison with release 2.2; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan check; own checks on the placed netlist |
| `make model` | Reference model, its accuracy test against floating point, directed cases and vectors |
| `make unit` | Unit tests of the arithmetic, the register file and the top at both lane counts |
| `make bench`, `make extra-bench` | The top testbench's runs of the design description, and the extra bench's runs |
| `make mutant-compare` (and `LEVEL=dbf2`, `MUTANTS=...`) | Each mutant of `tb/mutants` applied to a copy of the RTL, with every bench run of the sign-off on the copy and on the RTL and the port traces compared |
| `make gating-bench` (and `LEVEL=dbf2`), `make gating-faults` | The clock gating checks bound into the top bench and the scan bench with every gate forced open; the same checks on damaged copies of the RTL, each of which must fail |
| `make power-loads`, `make power-breakdown` (and `LEVEL=dbf2`) | Each register group's loads on the workload; the sign-off's power by class, unit, register group and SRAM |
| `make synth`, `make equiv-speed` (and `LEVEL=dbf2`) | Synthesis, and its comparison with release 3.0's: register by register against release 3.0's RTL synthesized at the new period, each clock gate read as an enable, differing only at the points that `formal/speed_points.txt` names, and both netlists proved equal to release 3.0's RTL at every port |
| `make equiv-power` with `RELEASE_CANDIDATE` set to `releases/3.0/synth/named.v` in the level's build folder | Release 3.0's synthesis, as `make equiv-speed` leaves it, against release 2.2's, differing only at the points that `formal/power_points.txt` names |
| `make base` (and `LEVEL=dbf2`) | The base of metal-only changes rebuilt from its release commit and checked against `flow/base.sha256`; `build/base/` keeps the routed database, DEF, GDS, constraints and logs |
| `make final`, `make change` | The finished layout with its GDS layer check; a metal-only change on the base |
| `make signoff`, `make signoff LEVEL=dbf2` | Every stage from a clean checkout: the free-space check, the RTL checks, the gating checks and synthesis with the comparison against release 3.0, the base for the frame, the layout to GDS, the project's own checks on the routed netlist, the hand-off views with their checks, the sign-off with its frame check and the faults of the own checks, and the flow's timing against the sign-off's |
| `make change-report`, `make change-picture` (and `LEVEL=dbf2`) | Each used spare with what it implements, the new nets with length and slack, the spares left and the rerouted nets; the layout picture with the change marked |
| `make handoff`, `make handoff LEVEL=dbf2` | The hand-off views: GDS, abstract LEF, routed netlist, SPEF and functional Liberty at the slow, typical and fast corners, shift-mode Liberty at the slow and fast corners, and the stand-alone SDC of both modes, with their check |
| `make handoff-checks`, `make handoff-lef-check` (and `LEVEL=dbf2`) | The stand-alone constraints against the sign-off's slacks, the timing models against flat timing, and the abstract against the base's |
| `make spare-report` (and `LEVEL=dbf2`) | Spare cells by type and cluster with those left free, each register's distance to its nearest cluster, and the revision tie pairs |
| `make timing-correlation` (and `LEVEL=dbf2`) | The flow's routed timing against the sign-off's, worst slacks and the 20 worst endpoints by corner and mode |
| `make speed-classes SPEED_SIGNOFF=DIR` (and `LEVEL=dbf2`) | The failing endpoints of a sign-off run at every corner and mode with their worst paths, sorted by class, each bank's read path against the read budget, and estimates of the read path fixes (`runs/speed-1.rst`) |
| `make floorplan-picture` (and `LEVEL=dbf2`) | The floorplan picture, with the units, spare clusters and pin edges in colour |
| `make scan-order-check`, `make scan-order-fault` (and `LEVEL=dbf2`) | Each bank's read captures as one run on one chain in the placed DEF; the same check on a copy with one capture moved out of its run, which must fail |
| `make gates-picture` (and `LEVEL=dbf2`) | The layout picture with the clock gates of release 3.0 and the registers behind them |
| `make captures-picture` (and `LEVEL=dbf2`) | The layout picture with each bank's read captures in the bank's colour, its capture gate and SRAM clock driver marked, and each SRAM labelled with its bank |

The project's own checks cover what the sign-off does not measure: the
lane-count check (`make lane-check`), the revision check on the synthesized
and routed netlists (`make revision-check`, `make revision-check-routed`),
the comparison with release 3.0 (`make equiv-speed`), the gating checks
(`make gating-bench`), the base's sums (`make base-check`), the four-state reset check (`make xprop`), the loop and
gate latencies and the pulse against the model on a netlist (`make
latency`), the scan shift simulation (`make scan-sim`), the read captures'
runs on the scan chains (`make scan-order-check`), the GDS layer check
(`make gds-check`), the clock report with each read capture against its SRAM
(`make clock-report`), the equivalence
of the routed netlist with its register copies folded (`make
equiv-routed`), the views' check (`make handoff-check`), the hand-off
constraint and model checks (`make handoff-checks`) and the abstract's
outline and pins against the base's (`make handoff-lef-check`). The sign-off plants a fault in each
of these but the clock report and the placed-netlist checks, and fails if
the check passes it (`tb/plan.rst`, section 7).

The specification is `doc/plan.rst` (design, arithmetic, memories, pipeline,
clocking, floorplan, the metal-only change in section 8.5, release 2.2 in
section 8.6 and release 3.0 in section 8.7, and the two-lane derivative in
section 10) and
`doc/interface.rst` (ports and registers). The chip team's datasheets are
`doc/integration.rst` for `dbf` and `doc/integration_dbf2.rst` for `dbf2`.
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
