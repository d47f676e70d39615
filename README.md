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
metal-programmable revision field in their base layers. Release 2.2 is the
first change made in metal only: it keeps the base layers of release 2.1 and
changes the function through spare cells wired on Metal1 to Metal5.

| Level | Lanes | Pulse, limit | Pulse rate | Die | Spare cells | State |
|---|---|---|---|---|---|---|
| `dbf` | 1 | 8,209 cycles, at most 8,272 | 12.8 kHz at the limit | 4,314.72 x 1,096.20 um | 506 in 23 clusters, 35 used by release 2.2 | release 2.2 |
| `dbf2` | 2 | 4,113 cycles, at most 4,176 | 25.4 kHz at the limit, 18 kHz needed | 4,592.64 x 1,096.20 um | 572 in 26 clusters, 35 used by release 2.2 | release 2.2 |

![Routed layout of dbf with the metal-only change of release 2.2: the 35 spare cells that the change uses in red, the 94 nets it rewired in yellow, the other spare cells in green, and the SRAMs in outline](runs/change.png)

The picture shows the change of release 2.2 on the routed layout of `dbf`,
drawn by `scripts/change_picture.tcl` (`make change-picture`, as of commit
ac0db37, which counts the spare tie-highs) from the routed DEF and change
report of the release 2.2 run at commit 1462faf (`runs/release-2.2.rst`). The long net from the beam output at
the bottom to the status registers at the west end carries the held-pair
signal of `BEAM_STALL`. The same picture of `dbf2` is
`runs/dbf2-change.png`, and the floorplans by unit, made from the release 2.1
layouts that the change keeps, are `runs/floorplan.png` and
`runs/dbf2-floorplan.png`.

## Targets and results

Every figure in the two tables comes from the release 2.2 run at commit
1462faf (`runs/release-2.2.rst`): `make signoff` and `make signoff
LEVEL=dbf2` from clean checkouts, each the base rebuilt from release 2.1, the
metal-only change on it, the sign-off of the changed GDS with its frozen
check, the project's own checks and the checked hand-off views, unless the
last column names another record. Port and clock-domain slacks are the
sign-off's own, per port group, as the hand-off constraint check lists them.
A figure that moved from release 2.1 gives the old value, and
`runs/release-2.2.rst` gives the cause of each.

### `dbf`, one lane

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at the slow corner | 9.43 ns, 0.3 ns uncertainty | +1.030 ns | |
| Setup, typical and fast corners | >= 0 | +3.300 ns, +4.042 ns (+3.307, +4.088 in 2.1) | |
| Hold, 50 ps uncertainty | >= 0.05 ns at every corner (plan 8.2) | +0.109 ns fast, +0.193 ns typical, +0.323 ns slow | |
| APB clock | 20 ns, asynchronous | setup +7.802 ns slow, hold +0.171 ns fast; 143 crossings checked (141 in 2.1) | |
| Scan shift mode | 40 ns (25 MHz) | setup +7.802 ns slow, hold +0.111 ns fast | |
| Sample link ports | 3.5 ns of 9.43 ns | inputs: setup +1.854 ns slow, hold +0.183 ns fast; `sample_ready`: setup +3.941 ns | |
| Beam link ports | 3.8 ns of 9.43 ns | outputs: setup +2.048 ns slow (+2.197 in 2.1), hold +0.226 ns fast; `beam_ready`: setup +2.927 ns | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +5.741 ns slow (+6.487 in 2.1), hold +0.177 ns fast; outputs: setup +9.041 ns | |
| Port registers' clock skew | | 0.095 ns | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads (routed netlist) | |
| Beat to the gate's last beam | <= 112 cycles with one lane | 81 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 8,272 cycles with one lane | 8,209 cycles (routed netlist and RTL bench) | |
| Lane count | 1, from the design description | 1 in the RTL's ID register and in the synthesized netlist | |
| Outline | a strip of about 4:1 | die 4,314.72 x 1,096.20 um (3.94:1), core 4,294.56 x 1,073.52 um (4.00:1) | `runs/rtl-freeze.rst` |
| Die area, fixed at RTL freeze | <= 4,729,800 um2 | 4,729,796 um2 | |
| Starting utilization | 54% | 54.0% at the frozen outline, 56.4% routed | `runs/rtl-freeze.rst` |
| Pin sides | sample link north, beam link south, APB, clocks, reset and scan west | north 67 pins, south 78, west 103, none elsewhere | `doc/integration_pins.rst` |
| Size | about 33,000 cells | 34,413 placed, none added by the change; 27,655 synthesized (27,703 in 2.1), 3,068 flip-flops (3,061) | |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 for the chip | signals up to Metal5; grid of Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps; no TopMetal2 shape | |
| Metal-only change | base layers, pins, outline and the layers above Metal5 as in 2.1 | frozen check: 0 changes to base layers, pins, pin order, outline and TopVia1 to TopMetal2; cells 10 added and 7 removed by name (the 7 spare flip-flops renamed as their registers, and 3 spare tie-highs counted as added once the change connected them, each with its base name and place), 0 moved, 0 resized; 94 nets rerouted; abstract equal to the base's | `runs/change-dbf.rst` |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS pass, 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.073% worst rail at the chip grid's feed points | |
| Power on the workload | | 53.6 mW at the typical corner, SRAMs 22.2 mW, leakage 12.5 uW | |
| Line and branch coverage | 90% | 99.6%, 99.0% (99.6%, 98.9% with the bench alone) | |
| Mutants caught, all and control | 85%, 70% | 93%, 70% on the sign-off's draw, with both benches and with the bench alone; seeds 1 and 2: 87%, 80% and 83%, 95% with both benches, seed 2 one mutant under the bar | `tb/plan.rst` |
| Register copies | listed, equivalent | freeze register and 2 copies; routed netlist proved | |
| Same logic as release 2.1 | but for the change | synthesized netlist compared with release 2.1's: 6 points differ and 7 registers are new, exactly those listed in `flow/eco/points.txt` | |
| Spare cells | about 1 to 2%, near the control logic | 506 cells in 23 clusters (1.5%); release 2.2 uses 35 (7 flip-flops, 25 gates, 3 tie-highs) and leaves 471 | `doc/integration_spares.rst` |
| Revision field | `ID` bits 15:8 set in metal | 0x02 from 8 tie pairs (bits 0 and 1 moved to the other cell), read over APB in the RTL and the routed netlist's simulation, and from the routed netlist's ties | |
| Faults of the own checks | each fails on its bad input | 13 of 13 in the sign-off | `tb/plan.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (19 checks); stand-alone SDC within 5 ps of the sign-off at every endpoint; every model arc within 10 ps optimistic and 100 ps pessimistic of flat timing | `doc/integration.rst` |

### `dbf2`, two lanes

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at the slow corner | 9.43 ns, 0.3 ns uncertainty | +0.773 ns | |
| Setup, typical and fast corners | >= 0 | +3.349 ns, +4.083 ns (+3.384, +4.103 in 2.1) | |
| Hold, 50 ps uncertainty | >= 0.05 ns at every corner (plan 8.2) | +0.090 ns fast, +0.165 ns typical, +0.290 ns slow | |
| APB clock | 20 ns, asynchronous | setup +7.552 ns slow, hold +0.167 ns fast; 143 crossings checked (141 in 2.1) | |
| Scan shift mode | 40 ns (25 MHz) | setup +7.552 ns slow, hold +0.108 ns fast | |
| Sample link ports | 3.5 ns of 9.43 ns | inputs: setup +2.142 ns slow (+2.261 in 2.1), hold +0.160 ns fast; `sample_ready`: setup +4.461 ns | |
| Beam link ports | 3.8 ns of 9.43 ns | outputs: setup +2.084 ns slow (+2.144 in 2.1), hold +0.232 ns fast; `beam_ready`: setup +3.320 ns | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +4.969 ns slow (+5.783 in 2.1), hold +0.187 ns fast; outputs: setup +9.118 ns | |
| Port registers' clock skew | | 0.063 ns | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads of both lanes (routed netlist) | |
| Beat to the gate's last beam | <= 80 cycles | 49 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 4,176 cycles | 4,113 cycles (routed netlist and RTL bench) | |
| Lane count | 2, from the design description | 2 in the RTL's ID register and in the synthesized netlist | |
| Outline | the released height, 54% at the first floorplan | die 4,592.64 x 1,096.20 um (4.19:1), core 4,572.48 x 1,073.52 um (4.26:1) | `runs/dbf2-layout-1.rst` |
| Die area, fixed at the first floorplan | <= 5,034,500 um2 | 5,034,452 um2 | |
| Starting utilization | 54% | 54.0% at the fixed outline, 56.6% routed | `runs/dbf2-layout-1.rst` |
| Pin sides | sample link north, beam link south, APB, clocks, reset and scan west | north 67 pins, south 78, west 103, none elsewhere | `doc/integration_pins_dbf2.rst` |
| Size | at most 66,000 cells | 48,623 placed, none added by the change; 41,156 synthesized (41,139 in 2.1), 3,840 flip-flops (3,833) | |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 for the chip | signals up to Metal5; grid of Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps; no TopMetal2 shape | |
| Metal-only change | base layers, pins, outline and the layers above Metal5 as in 2.1 | frozen check: 0 changes to base layers, pins, pin order, outline and TopVia1 to TopMetal2; cells 10 added and 7 removed by name (the 7 spare flip-flops renamed as their registers, and 3 spare tie-highs counted as added once the change connected them, each with its base name and place), 0 moved, 0 resized; 94 nets rerouted; abstract equal to the base's | `runs/change-dbf2.rst` |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS pass, 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.069% worst rail at the chip grid's feed points | |
| Power on the workload | | 55.7 mW at the typical corner, SRAMs 20.2 mW, leakage 14.8 uW | |
| Line and branch coverage | 90% | 99.6%, 99.0% (99.6%, 98.9% with the bench alone) | |
| Mutants caught, all and control | 85%, 70% | 93%, 80% on the sign-off's draw (90%, 80% with the bench alone); seeds 1 and 2 not run on release 2.2 | `tb/plan.rst` |
| Register copies | listed, equivalent | freeze register and 3 copies; routed netlist proved | `runs/dbf2-duplication-1.rst` |
| Shared nets | sources between the lanes | 70 steering registers (86 output bits) between x = 2,371 and 2,476 um, between the lanes; +1.45 ns setup | `doc/plan.rst` |
| Same logic as release 2.1 | but for the change | synthesized netlist compared with release 2.1's: 6 points differ and 7 registers are new, exactly those listed in `flow/eco/points.txt` | |
| Spare cells | about 1 to 2%, near the control logic | 572 cells in 26 clusters (1.2%); release 2.2 uses 35 (7 flip-flops, 25 gates, 3 tie-highs) and leaves 537 | `doc/integration_spares_dbf2.rst` |
| Revision field | `ID` bits 15:8 set in metal | 0x02 from 8 tie pairs (bits 0 and 1 moved to the other cell), read over APB in the RTL and the routed netlist's simulation, and from the routed netlist's ties | |
| Faults of the own checks | each fails on its bad input | 13 of 13 in the sign-off | `tb/plan.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (19 checks); stand-alone SDC within 5 ps of the sign-off at every endpoint; every model arc within 10 ps optimistic and 100 ps pessimistic of flat timing | `doc/integration_dbf2.rst` |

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
`make base` rebuilds the release 2.1 layout from its commit and checks it
against committed sums, `make change` maps the new logic onto spare cells
and routes the changed nets, and the sign-off's frozen check compares the
result with the base. From clean checkouts of it, `make signoff` and `make signoff LEVEL=dbf2`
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

Closed: items A to D of the change at both levels, with tests that the
interface sets; the change points against release 2.1, named in
`flow/eco/points.txt`; the base and its sums (`flow/base.sha256`); the change
as scripted stages with its report and picture; the hand-off views with the
abstract shown equal to the base's; and the timing-model miss of release 2.1
at `beam_ready`, whose cause was the timer's joint-input delay calculation
in the views' session (`doc/design_review.rst`, finding 29).

Open, and stated in the records:

- Seed 2 of the mutant draw at `dbf` catches 83.3% of all mutants with both
  benches, one mutant under the 85% bar. Its survivors are proved
  equivalent, change only timing that the interface leaves open, or cannot be
  reached through the ports (`tb/plan.rst`, section 6.3). Seeds 1 and 2 of
  `dbf2` were not run on release 2.2.
- Two survivors of the seed draws, the staged-ENABLE term and the
  `disable_command` term of the sequencer, were found unreachable from the
  ports by reading, not by proof.
- The spare flip-flops on the clock trees keep the port-register skew of
  release 2.1 (0.095 ns at `dbf`, 0.054 ns in release 2.0) and the read
  capture of `dbf2` 0.15 ns before its SRAM clock.
- Neither macro has metal fill, and the kit's density rules were not run on
  them; the chip's fill must bring the macros within them.
- The platform holds one RC extraction model, so the three SPEF corners of
  each build are equal and no view carries the RC spread; the sign-off scales
  the nominal capacitance by 1.12 and 0.88 in its place.
- The sign-off's RTL comparison rests 338 of 11,608 (`dbf`) and 640 of 13,933 (`dbf2`) compare points on random
  simulation rather than a proof, the registers behind the multipliers and
  their sums.
- The equivalence proof cannot pair a register with its copies, so the
  copies are checked structurally and folded first.
- The model's accuracy bound for a weak tone allows the beam port's
  half-LSB rounding on top of 1% (`doc/plan.rst`).
- The timing models leave out exceptions given with `-through` or `-to` and
  have no typical-corner shift model. Capture-mode timing, test patterns and
  a memory test were not made.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` and the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and may be a link
to a cache folder. Every target builds the level `dbf` unless `LEVEL=dbf2`
is given, and `dbf2` builds in `build/dbf2/`. The finished layout is the
metal-only change on the release 2.1 base. The placement targets, and with
them the early checks of `make ci`, still run the flow on the current RTL,
and `LAYOUT_FROM=rtl` makes `make final` take that flow's routed layout as
the finished one.

| Command | What it does |
|---|---|
| `make ci` | The test command, for both levels: sign-off lock, design, bench, coverage and mutants; model and unit tests; the mutant proofs; synthesis, the lane-count and revision checks; the change points against release 2.1; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan check; own checks on the placed netlist |
| `make model` | Reference model, its accuracy test against floating point, directed cases and vectors |
| `make unit` | Unit tests of the arithmetic, the register file and the top at both lane counts |
| `make bench`, `make extra-bench` | The top testbench's runs of the design description, and the extra bench's runs |
| `make synth`, `make equiv-change` | Synthesis, and its comparison with release 2.1's, which must differ exactly at the listed points |
| `make base` (and `LEVEL=dbf2`) | Release 2.1 rebuilt from its commit, checked against `flow/base.sha256`; `build/base/` keeps the routed database, DEF, GDS, constraints and logs |
| `make change`, `make final` | The metal-only change on the base, and the finished layout with its GDS layer check |
| `make signoff`, `make signoff LEVEL=dbf2` | Every stage from a clean checkout: the free-space check, the RTL checks and synthesis, the base and the change to GDS, the project's own checks on the routed netlist, the hand-off views with their checks, the sign-off with its frozen check and the faults of the own checks, and the flow's timing against the sign-off's |
| `make change-report`, `make change-picture` (and `LEVEL=dbf2`) | Each used spare with what it implements, the new nets with length and slack, the spares left and the rerouted nets; the layout picture with the change marked |
| `make handoff`, `make handoff LEVEL=dbf2` | The hand-off views: GDS, abstract LEF, routed netlist, SPEF and functional Liberty at the slow, typical and fast corners, shift-mode Liberty at the slow and fast corners, and the stand-alone SDC of both modes, with their check |
| `make handoff-checks`, `make handoff-lef-check` (and `LEVEL=dbf2`) | The stand-alone constraints against the sign-off's slacks, the timing models against flat timing, and the abstract against the base's |
| `make spare-report` (and `LEVEL=dbf2`) | Spare cells by type and cluster with those left free, each register's distance to its nearest cluster, and the revision tie pairs |
| `make timing-correlation` (and `LEVEL=dbf2`) | The flow's routed timing against the sign-off's, worst slacks and the 20 worst endpoints by corner and mode |
| `make floorplan-picture` (and `LEVEL=dbf2`) | The floorplan picture, with the units, spare clusters and pin edges in colour |

The project's own checks cover what the sign-off does not measure: the
lane-count check (`make lane-check`), the revision check on the synthesized
and routed netlists (`make revision-check`, `make revision-check-routed`),
the change points against release 2.1 (`make equiv-change`), the base's sums
(`make base-check`), the four-state reset check (`make xprop`), the loop and
gate latencies and the pulse against the model on a netlist (`make
latency`), the scan shift simulation (`make scan-sim`), the GDS layer check
(`make gds-check`), the clock report (`make clock-report`), the equivalence
of the routed netlist with its register copies folded (`make
equiv-routed`), the views' check (`make handoff-check`), the hand-off
constraint and model checks (`make handoff-checks`) and the abstract against
the base's (`make handoff-lef-check`). The sign-off plants a fault in each
of these but the clock report and the placed-netlist checks, and fails if
the check passes it (`tb/plan.rst`, section 7).

The specification is `doc/plan.rst` (design, arithmetic, memories, pipeline,
clocking, floorplan, the metal-only change in section 8.5 and release 2.2 in
section 8.6, and the two-lane derivative in section 10) and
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
