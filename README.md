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
their design descriptions set.

| Level | Lanes | Pulse, limit | Pulse rate | Die | State |
|---|---|---|---|---|---|
| `dbf` | 1 | 8,209 cycles, at most 8,272 | 12.8 kHz at the limit | 4,314.72 x 1,096.20 um | release 1.0, signed off again in release 2.0 |
| `dbf2` | 2 | 4,113 cycles, at most 4,176 | 25.4 kHz at the limit, 18 kHz needed | 4,592.64 x 1,096.20 um | release 2.0 |

![Routed layout of dbf2: the SRAM rows along the north and south edges, even banks west and odd banks east, each lane beside its own banks in the centre gap, the steering, window and beam output between the lanes](runs/dbf2-routed.png)

The picture shows the routed layout of `dbf2`, made by `make route-picture
LEVEL=dbf2` at commit 7194a26 (`runs/dbf2-layout-1.rst`). The picture of
`dbf` is `runs/routed.png`.

## Targets and results

Every figure in the two tables comes from the release 2.0 run at commit
ed1dbf2 (`runs/release-2.0.rst`): `make signoff` and `make signoff
LEVEL=dbf2` from clean checkouts, each the sign-off of the routed GDS with
the project's own checks and the checked hand-off views, unless the last
column names another record. Port and clock-domain slacks are the sign-off's
own, per port group, as the hand-off constraint check lists them.

### `dbf`, one lane

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at the slow corner | 9.43 ns, 0.3 ns uncertainty | +1.006 ns | |
| Setup, typical and fast corners | >= 0 | +3.482 ns, +4.275 ns | |
| Hold, 50 ps uncertainty | >= 0 at every corner | +0.071 ns fast, +0.158 ns typical, +0.288 ns slow | |
| APB clock | 20 ns, asynchronous | setup +8.073 ns slow, hold +0.167 ns fast; 141 crossings checked | |
| Scan shift mode | 40 ns (25 MHz) | setup +7.846 ns slow, hold +0.089 ns fast | |
| Sample link ports | 3.5 ns of 9.43 ns | inputs: setup +2.027 ns slow, hold +0.089 ns fast; `sample_ready`: setup +4.659 ns | |
| Beam link ports | 3.8 ns of 9.43 ns | outputs: setup +2.588 ns slow, hold +0.219 ns fast; `beam_ready`: setup +3.436 ns | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +5.827 ns slow, hold +0.179 ns fast; outputs: setup +9.035 ns | |
| Port registers' clock skew | | 0.054 ns | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads (routed netlist) | |
| Beat to the gate's last beam | <= 112 cycles with one lane | 81 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 8,272 cycles with one lane | 8,209 cycles (routed netlist and RTL bench) | |
| Lane count | 1, from the design description | 1 in the RTL's ID register and in the synthesized netlist | |
| Outline | a strip of about 4:1 | die 4,314.72 x 1,096.20 um (3.94:1), core 4,294.56 x 1,073.52 um (4.00:1) | `runs/rtl-freeze.rst` |
| Die area, fixed at RTL freeze | <= 4,729,800 um2 | 4,729,796 um2 | |
| Starting utilization | 54% | 54.0% at the frozen outline, 56.2% routed | `runs/rtl-freeze.rst` |
| Pin sides | sample link north, beam link south, APB, clocks, reset and scan west | north 67 pins, south 78, west 103, none elsewhere | `doc/integration_pins.rst` |
| Size | about 33,000 cells | 33,804 placed, 27,500 synthesized, 3,061 flip-flops | |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 for the chip | signals up to Metal5; grid of Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps; no TopMetal2 shape | |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS pass, 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.069% VDD, 0.061% VSS at the chip grid's feed points | |
| Power on the workload | | 53.1 mW at the typical corner, SRAMs 22.2 mW | |
| Line and branch coverage | 90% | 99.6%, 99.0% (98.8% without the extra bench) | |
| Mutants caught, all and control | 85%, 70% | 93%, 70% | `tb/plan.rst` |
| Register copies | listed, equivalent | freeze register and 3 copies, +0.19 ns setup; routed netlist proved | `runs/duplication-2.rst` |
| Same logic as release 1.0 | | one-lane netlist proved equal to release 1.0's | |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (19 checks); stand-alone SDC within 5 ps of the sign-off at every endpoint; model arcs within 10 ps optimistic and 100 ps pessimistic of flat timing | `doc/integration.rst` |

### `dbf2`, two lanes

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at the slow corner | 9.43 ns, 0.3 ns uncertainty | +0.926 ns | |
| Setup, typical and fast corners | >= 0 | +3.293 ns, +4.162 ns | |
| Hold, 50 ps uncertainty | >= 0 at every corner | +0.030 ns fast, +0.085 ns typical, +0.164 ns slow | |
| APB clock | 20 ns, asynchronous | setup +7.752 ns slow, hold +0.172 ns fast; 141 crossings checked | |
| Scan shift mode | 40 ns (25 MHz) | setup +7.752 ns slow, hold +0.111 ns fast | |
| Sample link ports | 3.5 ns of 9.43 ns | inputs: setup +1.757 ns slow, hold +0.123 ns fast; `sample_ready`: setup +4.518 ns | |
| Beam link ports | 3.8 ns of 9.43 ns | outputs: setup +2.560 ns slow, hold +0.220 ns fast; `beam_ready`: setup +3.372 ns | |
| APB ports | 9.0 ns of 20 ns | inputs: setup +6.332 ns slow, hold +0.180 ns fast; outputs: setup +8.795 ns | |
| Port registers' clock skew | | 0.055 ns | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads of both lanes (routed netlist) | |
| Beat to the gate's last beam | <= 80 cycles | 49 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 4,176 cycles | 4,113 cycles (routed netlist and RTL bench) | |
| Lane count | 2, from the design description | 2 in the RTL's ID register and in the synthesized netlist | |
| Outline | the released height, 54% at the first floorplan | die 4,592.64 x 1,096.20 um (4.19:1), core 4,572.48 x 1,073.52 um (4.26:1) | `runs/dbf2-layout-1.rst` |
| Die area, fixed at the first floorplan | <= 5,034,452 um2 | 5,034,452 um2 | |
| Starting utilization | 54% | 54.0% at the fixed outline, 56.4% routed | `runs/dbf2-layout-1.rst` |
| Pin sides | sample link north, beam link south, APB, clocks, reset and scan west | north 67 pins, south 78, west 103, none elsewhere | `doc/integration_pins_dbf2.rst` |
| Size | at most 66,000 cells | 48,165 placed, 41,143 synthesized, 3,833 flip-flops | |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 for the chip | signals up to Metal5; grid of Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps; no TopMetal2 shape | |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS pass, 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.055% VDD, 0.063% VSS at the chip grid's feed points | |
| Power on the workload | | 54.7 mW at the typical corner, SRAMs 20.2 mW | |
| Line and branch coverage | 90% | 99.6%, 99.0% (98.8% without the extra bench) | |
| Mutants caught, all and control | 85%, 70% | 93%, 80% (90%, 80% without the extra bench) | `tb/plan.rst` |
| Register copies | listed, equivalent | freeze register and 3 copies, +0.20 ns setup, +0.045 ns hold; routed netlist proved | `runs/dbf2-duplication-1.rst` |
| Shared nets | sources between the lanes | 70 steering registers between x = 2,370 and 2,462 um, between the lanes; +1.42 ns setup | `runs/dbf2-layout-1.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (19 checks); stand-alone SDC within 5 ps of the sign-off at every endpoint; model arcs within 10 ps optimistic and 100 ps pessimistic of flat timing | `doc/integration_dbf2.rst` |

## Releases

Release 1.0 is commit ae167b0, the one-lane block. Release 2.0 is commit
ed1dbf2, which adds the two-lane derivative `dbf2` and keeps `dbf` signed
off with the figures of release 1.0. From clean checkouts of it, `make
signoff` and `make signoff LEVEL=dbf2` each rebuilt every stage from the RTL
to GDS and ended in SIGNOFF PASS with every own check passing, and `signoff
run signoff/dbf2.toml --release` ended in SIGNOFF PASS. The commits after it
add only the release record, its rows in the run table, this README, and the
release state in the plan and in the datasheet of `dbf2`.

Closed: every target above at both levels. The one-lane synthesized netlist
is proved equal to release 1.0's, each level's lane count is checked in its
RTL and its netlist, and the outline of `dbf2` was fixed at its first
floorplan (`runs/dbf2-layout-1.rst`).

Open, and stated in the records:

- Neither macro has metal fill, and the kit's density rules were not run on
  them; the chip's fill must bring the macros within them.
- The platform holds one RC extraction model, so the three SPEF corners of
  each build are equal and no view carries the RC spread; the sign-off scales
  the nominal capacitance by 1.12 and 0.88 in its place.
- On a second draw of mutants (seed 2) the locked testbench catches 80% of
  all mutants at both levels, under the 85% bar, and the extra bench raises
  that to 83.3% (`dbf`) and 86.7% (`dbf2`). The sign-off's own draw passes
  at both levels. The survivors' reasons in `tb/plan.rst` are reasoning, not
  proofs.
- The sign-off's RTL comparison rests 347 of 11,590 compare points
  (`dbf`) and 638 of 13,915 (`dbf2`) on random simulation rather than a
  proof.
- The equivalence proof cannot pair a register with its copies, so the
  copies are checked structurally and folded first.
- The model's accuracy bound for a weak tone allows the beam port's
  half-LSB rounding on top of 1% (`doc/plan.rst`).
- The timing models leave out exceptions given with `-through` or `-to` and
  have no typical-corner shift model. Their clock-to-output arcs carry no
  derate, and their reset arcs, minimum pulse widths and table points other
  than an ideal input edge at 20 fF were not compared with flat timing. The
  stand-alone constraints count the port budgets from one named register
  clock pin of each layout. Capture-mode timing, test patterns and a memory
  test were not made.
- The fast-corner hold slack of `dbf2` is 30 ps, the smallest margin of
  either build.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` and the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and may be a link
to a cache folder. Every target builds the level `dbf` unless `LEVEL=dbf2`
is given, and `dbf2` builds in `build/dbf2/`.

| Command | What it does |
|---|---|
| `make ci` | The test command, for both levels: sign-off lock, design, bench, coverage and mutants; model and unit tests; synthesis and the lane-count check; the release equivalence; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan check; own checks on the placed netlist |
| `make model` | Reference model, its accuracy test against floating point, directed cases and vectors |
| `make unit` | Unit tests of the arithmetic, the register file and the top at both lane counts |
| `make synth`, `make place`, `make final` | Synthesis, placement, and routing to GDS (add `LEVEL=dbf2`) |
| `make signoff`, `make signoff LEVEL=dbf2` | Every stage from a clean checkout to GDS, the sign-off, the project's own checks on the routed netlist, and the hand-off views with their checks |
| `make handoff`, `make handoff LEVEL=dbf2` | The hand-off views: GDS, abstract LEF, routed netlist, SPEF and functional Liberty at the slow, typical and fast corners, shift-mode Liberty at the slow and fast corners, and the stand-alone SDC of both modes, with their check |
| `make handoff-checks` (and `LEVEL=dbf2`) | The stand-alone constraints against the sign-off's slacks, and the timing models against flat timing |
| `make all` (and `LEVEL=dbf2`) | Every result, including the pictures, the hand-off views, the routed register-copy report against a layout without copies and the shared-net report |

The project's own checks cover what the sign-off does not measure: the
lane-count check (`make lane-check`), the equivalence of the one-lane netlist
with release 1.0's (`make equiv-release`), the four-state reset check (`make
xprop`), the loop and gate latencies and the pulse against the model on a
netlist (`make latency`), the scan shift simulation (`make scan-sim`), the
GDS layer check (`make gds-check`), the clock report (`make clock-report`),
the equivalence of the routed netlist with its register copies folded (`make
equiv-routed`), the views' check (`make handoff-check`) and the hand-off
constraint and model checks (`make handoff-checks`).

The specification is `doc/plan.rst` (design, arithmetic, memories, pipeline,
clocking, floorplan, and the two-lane derivative in section 10) and
`doc/interface.rst` (ports and registers). The chip team's datasheets are
`doc/integration.rst` for `dbf` and `doc/integration_dbf2.rst` for `dbf2`.
The design review is `doc/design_review.rst`, the verification plan
`tb/plan.rst`, the runs are in `runs/runs.rst`, the layout flow is described
in `flow/README.rst`, and the tools and the step each one runs are in
`tools/README.rst`.
