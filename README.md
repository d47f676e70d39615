# Caminha-DBF Doppler beamformer

`dbf` forms 64 Doppler beams for each of 128 range gates of a pulsed radar
altimeter. Each beat from the range-compression block carries a gate's newest
sample and the sample leaving its 64-pulse window. The steering unit rotates
both by the Doppler-centroid phase of their pulses, an update lane runs a
damped recursive sliding DFT over the gate's 64 accumulators, held with
SEC-DED protection in eight 1024x64 SRAMs, and a Hann window sends two tagged
beams per cycle to the stack builder. Configuration and status are on an APB
slave. The block is a flat macro on IHP SG13G2 at 106 MHz (9.43 ns) at the
slow corner, built with one update lane (the lane count nearest the 33,000
cells of the size target at the first synthesis).

![Routed layout: the SRAM rows along the north and south edges, the lane and steering logic in the centre channel, signal and clock wires over the SRAMs](runs/routed.png)

The picture shows the routed layout of the release 1.0 run, made by
`make route-picture` at commit ae167b0.

## Targets and results

The following table gives each target against its measured result. Every
figure comes from the release 1.0 run at commit ae167b0
(`runs/release-1.0.rst`): the sign-off of the routed GDS from a clean
checkout by `make signoff`, with the project's own checks, unless the last
column names another record.

| Target | Limit | Measured | Record |
|---|---|---|---|
| Core clock, setup at the slow corner | 9.43 ns, 0.3 ns uncertainty | +1.006 ns | |
| Setup, typical and fast corners | >= 0 | +3.482 ns, +4.275 ns | |
| Hold, 50 ps uncertainty | >= 0 at every corner | +0.071 ns fast, +0.158 ns typical, +0.288 ns slow | |
| APB clock | 20 ns, asynchronous | met in every corner, 141 crossings checked | |
| Scan shift mode | 40 ns (25 MHz) | setup +7.846 ns slow, hold +0.089 ns fast | |
| Port delays | sample 3.5 ns, beam 3.8 ns, APB 9.0 ns | met, port skew 0.054 ns | |
| Read to write-back | one latency, at most 7 cycles | 7 cycles for all 25,280 reads (routed netlist) | |
| Beat to the gate's last beam | <= 112 cycles with one lane | 81 cycles (routed netlist and RTL bench) | |
| Pulse, gates back to back | <= 8,272 cycles with one lane | 8,209 cycles | |
| Die area, fixed at RTL freeze | <= 4,729,800 um2 | 4,729,796 um2 (4,314.72 x 1,096.20 um) | |
| Starting utilization | 54% | 54.0% at the frozen outline, 56.2% routed | `runs/rtl-freeze.rst` |
| Size | about 33,000 cells | 33,804 placed, 27,500 synthesized | |
| Signals on Metal1 to Metal5, TopMetal2 for the chip | | no wire above Metal5, no TopMetal2 shape | |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS pass, 0 antenna faults | |
| Static IR drop | <= 2% per rail | 0.069% VDD, 0.061% VSS at the chip grid's feed points | |
| Line and branch coverage | 90% | 99.6%, 98.8% | |
| Mutants caught, all and control | 85%, 70% | 93%, 70% | |
| Register copies | listed, equivalent | freeze register and 3 copies, +0.19 ns setup; routed netlist proved | `runs/duplication-2.rst` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked, 19 checks passed | `runs/handoff-1.rst` |

## Release 1.0

Release 1.0 is commit ae167b0. From a clean checkout of it, `make signoff`
rebuilt every stage from the RTL to GDS and ended in SIGNOFF PASS with every
own check passing, `signoff run signoff/dbf.toml --release` ended in SIGNOFF
PASS, and `make handoff` built and checked the views. The commits after it
add only the release record, its row in the run table and this README.

Closed: every target above, with the lane count that the first synthesis
chose and the outline fixed at RTL freeze. The RTL is frozen at a637b50
(`runs/rtl-freeze.rst`).

Open, and stated in the records:

- The block has no metal fill and the kit's density rules were not run on
  it; the chip's fill must bring the macro's area within them.
- The platform holds one RC extraction model, so the three SPEF corners are
  equal and no view carries the RC spread; the sign-off scales the nominal
  capacitance by 1.12 and 0.88 in its place.
- Eight mutants survive the bench (two of all, six of control), listed with
  the reasons found for each in `runs/release-1.0.rst`; those reasons are
  reasoning, not proofs. The sign-off set 16 further mutants aside by its
  own rule.
- The sign-off's RTL comparison rests 347 of 11,590 compare points on random
  simulation rather than a proof.
- The equivalence proof cannot pair a register with its copies, so the
  copies are checked structurally and folded first (`runs/duplication-2.rst`).
- The model's accuracy bound for a weak tone allows the beam port's
  half-LSB rounding on top of 1% (`doc/plan.rst`).
- The timing models leave out exceptions given with `-through` or `-to`,
  have no typical-corner shift model, and were not compared with flat
  timing of the block (`runs/handoff-1.rst`). Capture-mode timing, test
  patterns and a memory test were not made.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` and the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off lock, design, bench, coverage and mutants; model and unit tests; synthesis; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan check; own checks on the placed netlist |
| `make model` | Reference model, its accuracy test against floating point, directed cases and vectors |
| `make unit` | Unit tests of the arithmetic, the register file and the top |
| `make synth`, `make place`, `make final` | Synthesis, placement, and routing to GDS |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off and the project's own checks on the routed netlist |
| `make handoff` | The hand-off views: GDS, abstract LEF, routed netlist, SPEF and functional Liberty at the slow, typical and fast corners, shift-mode Liberty at the slow and fast corners, and both SDC files, with their check |
| `make all` | Every result, including the pictures, the hand-off views and the routed register-copy report against a layout without copies |

The project's own checks cover what the sign-off does not measure: the
four-state reset check (`make xprop`), the loop and gate latencies against
the model on a netlist (`make latency`), the scan shift simulation (`make
scan-sim`), the GDS layer check (`make gds-check`), the clock report (`make
clock-report`), the equivalence of the routed netlist with its register
copies folded (`make equiv-routed`) and the views' check (`make
handoff-check`).

The specification is `doc/plan.rst` (design, arithmetic, memories, pipeline,
clocking, floorplan) and `doc/interface.rst` (ports and registers). The chip
team's datasheet for placing the macro is `doc/integration.rst`. The design
review is `doc/design_review.rst`, the runs are in `runs/runs.rst`, the
layout flow is described in `flow/README.rst`, and the tools and the step
each one runs are in `tools/README.rst`.
