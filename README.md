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
| Core clock, slow corner | 9.43 ns | setup slack +1.069 ns | sign-off groups, `runs/route-2.rst`, 85c3692 |
| Hold, fast corner | >= 0 | +0.061 ns (shift mode +0.069 ns) | `runs/route-2.rst`, 85c3692 |
| Placed setup slack | >= -0.47 ns | +0.758 ns | `runs/placement-4.rst`, 852a058 |
| Synthesized cells | about 33,000 | 27,577 (one lane); 41,087 with two | `runs/synthesis.rst`, 4695a56 |
| Outline | 54% start, about 4:1 | core 4,296.96 x 1,073.52 um, 54.0% | `runs/placement-4.rst`, 852a058 |
| Read to write-back | 7 cycles, every beam | 7 cycles, 25,280 of 25,280 reads (placed netlist) | `make latency-netlist`, 8f114c6 |
| Beat to gate's last beam | <= 112 (one lane) | 81 cycles | bench `workload`, 7696af4 |
| Pulse, gates back to back | 8,192 + fill (one lane) | 8,209 cycles | bench `workload`, 7696af4 |
| Signals on Metal1 to Metal5, nothing on TopMetal2 | | 0 TopMetal2 shapes | `make gds-check`, 4e55b55 |
| Router and antenna faults | 0 | 0 and 0 | `runs/route-2.rst`, 85c3692 |
| Static IR drop | <= 2% per rail | 1.06% (flow estimate, all straps fed) | `runs/route-2.rst`, 85c3692 |
| Line and branch coverage | 90% | 99.4% and 98.7% | sign-off coverage, 7696af4 |

## Status

The block is not signed off. What is open stands in `signoff/pending`:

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
| `make ci` | The test command: sign-off lock, design, bench and mutants; model and unit tests; synthesis; the flow through global placement with its checks; equivalence of the placed netlist; the early sign-off; the floorplan check |
| `make model` | Reference model, its accuracy test against floating point, directed cases and vectors |
| `make unit` | Unit tests of the arithmetic, the register file and the top |
| `make synth`, `make place`, `make final` | Synthesis, placement, and routing to GDS |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off and the project's own checks |

The project's own checks cover what the sign-off does not measure: the
four-state reset check (`make xprop`), the loop and gate latencies on a
netlist (`make latency`), the scan shift simulation, the GDS layer check and
the clock report.
