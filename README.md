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

![Placed layout](runs/placed.png)

The specification is `doc/plan.rst` (design, arithmetic, memories, pipeline,
clocking, floorplan) and `doc/interface.rst` (ports and registers). The
design review is `doc/design_review.rst`.

## Targets and results

The following table gives each target of the statement of work against the
measured result, with the run and the commit that made it. Run records are in
`runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 9.43 ns | setup slack +1.006 ns | `runs/signoff-1.rst`, e64ee2f |
| Hold, fast corner | >= 0 | +0.071 ns (shift mode +0.089 ns) | `runs/signoff-1.rst`, e64ee2f |
| Placed setup slack | >= -0.47 ns | +0.758 ns | `runs/placement-4.rst`, 852a058 |
| Synthesized cells | about 33,000 | 27,577 with one lane, 41,087 with two (first synthesis) | `runs/synthesis.rst`, 4695a56 |
| Outline, frozen | 54% start, about 4:1 | core 4,294.56 x 1,073.52 um, die 4,314.72 x 1,096.20 um | `runs/rtl-freeze.rst`, 5a3a47f |
| Read to write-back | 7 cycles, every beam | 7 cycles for all 25,280 reads (routed netlist) | `runs/signoff-1.rst`, e64ee2f |
| Beat to gate's last beam | <= 112 with one lane | 81 cycles | `runs/signoff-1.rst`, e64ee2f |
| Pulse, gates back to back | 8,192 + fill with one lane | 8,209 cycles | `runs/signoff-1.rst`, e64ee2f |
| Signals on Metal1 to Metal5, nothing on TopMetal2 | | no wire above Metal5, no TopMetal2 shape | `runs/signoff-1.rst`, e64ee2f |
| DRC, LVS, antennas | clean | 0 markers, LVS pass, 0 antenna faults | `runs/signoff-1.rst`, e64ee2f |
| Static IR drop | <= 2% per rail | 0.07% at the chip grid's feed points | `runs/signoff-1.rst`, e64ee2f |
| Line and branch coverage | 90% | 99.6% and 98.8% | `runs/signoff-1.rst`, e64ee2f |
| Mutants caught, all and control | 85%, 70% | 93%, 70% | `runs/signoff-1.rst`, e64ee2f |

## Status

The RTL is frozen at a637b50 (`runs/rtl-freeze.rst`); a later RTL change
needs a reason from a report, a review or a failing test. The whole sign-off
on the routed GDS gave SIGNOFF OPEN: every check passed but two goals, so the
block is not signed off. What is open stands in `signoff/pending`:

- The locked goals `bench_pulse_cycles` (4,176) and `bench_gate_latency`
  (80) are the two-lane figures. The one lane built takes 8,209 and 81
  cycles, within the 8,272 and 112 that the statement of work allows for one
  lane, so these limits misstate the requirements for the lane count chosen.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` and the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off lock, design, bench, coverage and mutants; model and unit tests; synthesis; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan check |
| `make model` | Reference model, its accuracy test against floating point, directed cases and vectors |
| `make unit` | Unit tests of the arithmetic, the register file and the top |
| `make synth`, `make place`, `make final` | Synthesis, placement, and routing to GDS |
| `make handoff` | The hand-off views from the final layout: GDS, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist and SDC, with their check |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off and the project's own checks |

The project's own checks cover what the sign-off does not measure: the
four-state reset check (`make xprop`), the loop and gate latencies on a
netlist (`make latency`), the scan shift simulation (`make scan-sim`), the
GDS layer check (`make gds-check`) and the clock report (`make
clock-report`). The SDC sets no clock-path slew limit, so no own slew check
is needed. The register copies made after placement are checked against
their originals and folded in before the equivalence proof
(`scripts/merge_copies.py`), because the proof could not pair one register
with several copies.

The documents are `doc/plan.rst`, `doc/interface.rst` and
`doc/design_review.rst`; the runs are in `runs/runs.rst`, and the layout
flow is described in `flow/README.rst`.
