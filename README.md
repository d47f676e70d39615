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
metal-programmable revision field in their base layers, so that a later fix
can be made in metal only.

| Level | Lanes | Pulse, limit | Pulse rate | Die | Spare cells | State |
|---|---|---|---|---|---|---|
| `dbf` | 1 | 8,209 cycles, at most 8,272 | 12.8 kHz at the limit | 4,314.72 x 1,096.20 um | 506 in 23 clusters | release 2.1 |
| `dbf2` | 2 | 4,113 cycles, at most 4,176 | 25.4 kHz at the limit, 18 kHz needed | 4,592.64 x 1,096.20 um | 572 in 26 clusters | release 2.1 |

![Floorplan of dbf2: SRAM banks in two rows with the lane each serves, lanes in yellow, steering in cyan, window in magenta, beam output in red, APB registers in dark green, sequencer in purple, spare clusters as green crosses, and the three pin edges](runs/dbf2-floorplan.png)

The picture shows the floorplan of `dbf2` by unit, made by `make
floorplan-picture LEVEL=dbf2` from the routed layout of the release 2.1 run
at commit c799091 (`runs/release-2.1.rst`). The same picture of `dbf` is
`runs/floorplan.png`, and the routed pictures of release 2.0 are
`runs/dbf2-routed.png` and `runs/routed.png`.

## Targets and results

Every figure in the two tables comes from the release 2.1 run at commit
c799091 (`runs/release-2.1.rst`): `make signoff` and `make signoff
LEVEL=dbf2` from clean checkouts, each the sign-off of the routed GDS with
the project's own checks and the checked hand-off views, unless the last
column names another record. Port and clock-domain slacks are the sign-off's
own, per port group, as the hand-off constraint check lists them.

### `dbf`, one lane

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at the slow corner | 9.43 ns, 0.3 ns uncertainty | +1.030 ns | |
| Setup, typical and fast corners | >= 0 | +3.307 ns, +4.088 ns | |
| Hold, 50 ps uncertainty | >= 0.05 ns at every corner (plan 8.2) | +0.109 ns fast, +0.193 ns typical, +0.323 ns slow | |
| APB clock | 20 ns, asynchronous | setup +7.802 ns slow, hold +0.171 ns fast; 141 crossings checked | |
| Scan shift mode | 40 ns (25 MHz) | setup +7.802 ns slow, hold +0.111 ns fast | |
| Sample link ports | 3.5 ns of 9.43 ns | inputs: setup +1.865 ns slow, hold +0.183 ns fast; `sample_ready`: setup +3.941 ns | |
| Beam link ports | 3.8 ns of 9.43 ns | outputs: setup +2.197 ns slow, hold +0.226 ns fast; `beam_ready`: setup +2.955 ns | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +6.487 ns slow, hold +0.177 ns fast; outputs: setup +9.042 ns | |
| Port registers' clock skew | | 0.095 ns (0.054 ns in release 2.0) | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads (routed netlist) | |
| Beat to the gate's last beam | <= 112 cycles with one lane | 81 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 8,272 cycles with one lane | 8,209 cycles (routed netlist and RTL bench) | |
| Lane count | 1, from the design description | 1 in the RTL's ID register and in the synthesized netlist | |
| Outline | a strip of about 4:1 | die 4,314.72 x 1,096.20 um (3.94:1), core 4,294.56 x 1,073.52 um (4.00:1) | `runs/rtl-freeze.rst` |
| Die area, fixed at RTL freeze | <= 4,729,800 um2 | 4,729,796 um2 | |
| Starting utilization | 54% | 54.0% at the frozen outline, 56.4% routed | `runs/rtl-freeze.rst` |
| Pin sides | sample link north, beam link south, APB, clocks, reset and scan west | north 67 pins, south 78, west 103, none elsewhere | `doc/integration_pins.rst` |
| Size | about 33,000 cells | 34,413 placed, 27,703 synthesized, 3,061 flip-flops | |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 for the chip | signals up to Metal5; grid of Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps; no TopMetal2 shape | |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS pass, 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.072% worst rail at the chip grid's feed points | |
| Power on the workload | | 53.6 mW at the typical corner, SRAMs 22.2 mW, leakage 12.5 uW | |
| Line and branch coverage | 90% | 99.6%, 99.0% (98.8% with the locked testbench alone) | |
| Mutants caught, all and control | 85%, 70% | 93%, 70% on the sign-off's draw; seeds 1 and 2: 80%, 80% and 83%, 95% with both benches | `tb/plan.rst` |
| Register copies | listed, equivalent | freeze register and 2 copies; routed netlist proved | |
| Same logic as releases 1.0 and 2.0 | | synthesized netlist proved equal to both, register by register | |
| Spare cells | about 1 to 2%, near the control logic | 506 cells in 23 clusters (1.5%), 46 flip-flops on the clock trees; register to nearest cluster 154 um median, 374 um worst | `doc/integration_spares.rst` |
| Revision field | `ID` bits 15:8 set in metal, 0x01 | 0x01 from 8 tie pairs, read over APB in the RTL and the routed netlist's simulation, and from the routed netlist's ties | |
| Faults of the own checks | each fails on its bad input | 11 of 11 in the sign-off | `tb/plan.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (19 checks); stand-alone SDC within 5 ps of the sign-off at every endpoint; model arcs within 10 ps optimistic and 100 ps pessimistic of flat timing, but for the falling hold arc of `beam_ready` in the slow models, 106 ps pessimistic (a listed miss) | `doc/integration.rst` |

### `dbf2`, two lanes

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at the slow corner | 9.43 ns, 0.3 ns uncertainty | +0.773 ns | |
| Setup, typical and fast corners | >= 0 | +3.384 ns, +4.103 ns | |
| Hold, 50 ps uncertainty | >= 0.05 ns at every corner (plan 8.2) | +0.090 ns fast, +0.165 ns typical, +0.290 ns slow | |
| APB clock | 20 ns, asynchronous | setup +7.553 ns slow, hold +0.166 ns fast; 141 crossings checked | |
| Scan shift mode | 40 ns (25 MHz) | setup +7.553 ns slow, hold +0.108 ns fast | |
| Sample link ports | 3.5 ns of 9.43 ns | inputs: setup +2.261 ns slow, hold +0.160 ns fast; `sample_ready`: setup +4.461 ns | |
| Beam link ports | 3.8 ns of 9.43 ns | outputs: setup +2.144 ns slow, hold +0.232 ns fast; `beam_ready`: setup +3.323 ns | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +5.783 ns slow, hold +0.181 ns fast; outputs: setup +9.134 ns | |
| Port registers' clock skew | | 0.063 ns (0.055 ns in release 2.0) | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads of both lanes (routed netlist) | |
| Beat to the gate's last beam | <= 80 cycles | 49 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 4,176 cycles | 4,113 cycles (routed netlist and RTL bench) | |
| Lane count | 2, from the design description | 2 in the RTL's ID register and in the synthesized netlist | |
| Outline | the released height, 54% at the first floorplan | die 4,592.64 x 1,096.20 um (4.19:1), core 4,572.48 x 1,073.52 um (4.26:1) | `runs/dbf2-layout-1.rst` |
| Die area, fixed at the first floorplan | <= 5,034,500 um2 | 5,034,452 um2 | |
| Starting utilization | 54% | 54.0% at the fixed outline, 56.6% routed | `runs/dbf2-layout-1.rst` |
| Pin sides | sample link north, beam link south, APB, clocks, reset and scan west | north 67 pins, south 78, west 103, none elsewhere | `doc/integration_pins_dbf2.rst` |
| Size | at most 66,000 cells | 48,623 placed, 41,139 synthesized, 3,833 flip-flops | |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 for the chip | signals up to Metal5; grid of Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps; no TopMetal2 shape | |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS pass, 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.068% worst rail at the chip grid's feed points | |
| Power on the workload | | 55.7 mW at the typical corner, SRAMs 20.2 mW, leakage 14.8 uW | |
| Line and branch coverage | 90% | 99.6%, 99.0% (98.8% with the locked testbench alone) | |
| Mutants caught, all and control | 85%, 70% | 93%, 80% on the sign-off's draw (90%, 80% without the extra bench); seeds 1 and 2: 87%, 95% with both benches | `tb/plan.rst` |
| Register copies | listed, equivalent | freeze register and 3 copies; routed netlist proved | `runs/dbf2-duplication-1.rst` |
| Shared nets | sources between the lanes | 70 steering registers (86 output bits) between x = 2,371 and 2,476 um, between the lanes; +1.45 ns setup | `doc/plan.rst` |
| Spare cells | about 1 to 2%, near the control logic | 572 cells in 26 clusters (1.2%), 52 flip-flops on the clock trees; register to nearest cluster 156 um median, 437 um worst | `doc/integration_spares_dbf2.rst` |
| Revision field | `ID` bits 15:8 set in metal, 0x01 | 0x01 from 8 tie pairs, read over APB in the RTL and the routed netlist's simulation, and from the routed netlist's ties | |
| Faults of the own checks | each fails on its bad input | 11 of 11 in the sign-off | `tb/plan.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (19 checks); stand-alone SDC within 5 ps of the sign-off at every endpoint; every model arc within 10 ps optimistic and 100 ps pessimistic of flat timing | `doc/integration_dbf2.rst` |

## Releases

Release 1.0 is commit ae167b0, the one-lane block. Release 2.0 is commit
ed1dbf2, which added the two-lane derivative `dbf2`. Release 2.1 is commit
c799091, which puts spare-cell clusters and a metal-programmable revision
field into the base layers of both levels and keeps their function. From
clean checkouts of it, `make signoff` and `make signoff LEVEL=dbf2` each
rebuilt every stage from the RTL to GDS and ended in SIGNOFF PASS, and
`signoff run signoff/dbf.toml --release` and `signoff run signoff/dbf2.toml
--release` ended in SIGNOFF PASS (`runs/release-2.1.rst`). Every own check
passed but the timing-model check of `dbf`, listed below. The commits after
it add the release record, this README, the datasheets' figures, the
floorplan pictures, the timing correlation record, the plan's size rows, the
run table, log excerpts and a table fix in the interface, and three changes
to checks, each run again on its own: the floorplan check counts the spare
flip-flops apart from the scan chains (CI had failed on them), the two
acknowledge-reset mutant proofs share one harness (all six tasks end as
required), and the tools check asks for the formal tools.

Closed: every target above at both levels, with the findings of the review
of release 2.0 as `runs/release-2.1.rst` gives them. Each level's netlist is
proved equal to release 2.0's, and the one-lane netlist also to release
1.0's. The plan describes how a metal-only change is made on this base
(`doc/plan.rst`, section 8.5).

Open, and stated in the records:

- The slow timing models of `dbf` fail the project's model check: their
  falling hold arc at `beam_ready` lies 0.106 ns above flat timing, where
  the check allows 0.100 ns. The rising arc agrees within 0.001 ns, the
  error is on the safe side, and the model's arc matches the flat path
  without the delay of its last gate, an XNOR2, which was not traced
  further in the model writer.
- On seeds 1 and 2 of the mutant draw, both benches catch 80% and 83.3% of
  all mutants at `dbf`, under the 85% bar; the sign-off's own draw passes at
  both levels. One survivor was neither caught nor proved, and the reasons
  given for the others that are not proved rest on reading
  (`tb/plan.rst`, section 6).
- A possible race of an `ENABLE` clear with a double-error restart was found
  by reading the RTL and has not been simulated (`doc/design_review.rst`,
  finding 26). The function of this release is held as released, so it is
  left for the next metal-only change to confirm and mend.
- The spare flip-flops hang on the clock trees, which raised the skew of the
  port registers (0.095 ns at `dbf`, against 0.054 ns) and moved the read
  capture of `dbf2` 0.15 ns earlier against its SRAM clock, so its setup
  slack fell from +0.926 to +0.773 ns.
- Neither macro has metal fill, and the kit's density rules were not run on
  them; the chip's fill must bring the macros within them.
- The platform holds one RC extraction model, so the three SPEF corners of
  each build are equal and no view carries the RC spread; the sign-off scales
  the nominal capacitance by 1.12 and 0.88 in its place.
- The sign-off's RTL comparison rests 338 of 11,587 compare points (`dbf`)
  and 641 of 13,912 (`dbf2`) on random simulation rather than a proof, the
  registers behind the multipliers and their sums.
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
is given, and `dbf2` builds in `build/dbf2/`.

| Command | What it does |
|---|---|
| `make ci` | The test command, for both levels: sign-off lock, design, bench, coverage and mutants; model and unit tests; the mutant proofs; synthesis, the lane-count and revision checks; the equivalence with the releases; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan check; own checks on the placed netlist |
| `make model` | Reference model, its accuracy test against floating point, directed cases and vectors |
| `make unit` | Unit tests of the arithmetic, the register file and the top at both lane counts |
| `make synth`, `make place`, `make final` | Synthesis, placement, and routing to GDS (add `LEVEL=dbf2`) |
| `make signoff`, `make signoff LEVEL=dbf2` | Every stage from a clean checkout to GDS, the project's own checks on the routed netlist, the hand-off views with their checks, the sign-off with the faults of the own checks, and the flow's timing against the sign-off's |
| `make handoff`, `make handoff LEVEL=dbf2` | The hand-off views: GDS, abstract LEF, routed netlist, SPEF and functional Liberty at the slow, typical and fast corners, shift-mode Liberty at the slow and fast corners, and the stand-alone SDC of both modes, with their check |
| `make handoff-checks` (and `LEVEL=dbf2`) | The stand-alone constraints against the sign-off's slacks, and the timing models against flat timing |
| `make spare-report` (and `LEVEL=dbf2`) | Spare cells by type and cluster, each register's distance to its nearest cluster, and the revision tie pairs |
| `make timing-correlation` (and `LEVEL=dbf2`) | The flow's routed timing against the sign-off's, worst slacks and the 20 worst endpoints by corner and mode |
| `make floorplan-picture` (and `LEVEL=dbf2`) | The floorplan picture, with the units, spare clusters and pin edges in colour |
| `make all` (and `LEVEL=dbf2`) | Every result, including the pictures, the hand-off views, the routed register-copy report against a layout without copies, the shared-net report and the spare report |

The project's own checks cover what the sign-off does not measure: the
lane-count check (`make lane-check`), the revision check on the synthesized
and routed netlists (`make revision-check`, `make revision-check-routed`),
the equivalence of each level's netlist with release 2.0's, and of the
one-lane netlist with release 1.0's (`make equiv-release`), the four-state reset check (`make
xprop`), the loop and gate latencies and the pulse against the model on a
netlist (`make latency`), the scan shift simulation (`make scan-sim`), the
GDS layer check (`make gds-check`), the clock report (`make clock-report`),
the equivalence of the routed netlist with its register copies folded (`make
equiv-routed`), the views' check (`make handoff-check`) and the hand-off
constraint and model checks (`make handoff-checks`). The sign-off plants a
fault in each of these but the clock report and the placed-netlist checks,
and fails if the check passes it (`tb/plan.rst`, section 7).

The specification is `doc/plan.rst` (design, arithmetic, memories, pipeline,
clocking, floorplan, and the two-lane derivative in section 10) and
`doc/interface.rst` (ports and registers). The chip team's datasheets are
`doc/integration.rst` for `dbf` and `doc/integration_dbf2.rst` for `dbf2`.
The design review is `doc/design_review.rst`, the verification plan
`tb/plan.rst`, the runs are in `runs/runs.rst`, the layout flow is described
in `flow/README.rst`, and the tools and the step each one runs are in
`tools/README.rst`.
