#!/usr/bin/python3
# =============================================================================
#  test_accuracy.py    Model accuracy against a floating-point sliding DFT
# =============================================================================

import argparse
import sys
import time

import numpy as np

import dbf_model as dbf

# =============================================================================
#  Test settings
# =============================================================================

HOLD        = 30000             # pulses with the tone on
LIMIT       = 0.01              # allowed deviation and residue
UNCLIPPED   = 32740             # largest ten that stays off the rails
FULL_SCALE  = 32767
WEAK        = 200
CORNER      = 32767             # I and Q of a corner sample
OFFSET      = 0x2A5C3B
SLOPE       = 0x01D4E7
SEED        = 20
CHECKPOINTS = (1000, 3000, 10000)

# The beam port rounds each component to a whole LSB. That rounding is
# allowed on top of the 1% limit, because at amplitude 200 one LSB is
# already half of it.
PORT_ROUNDING = 0.5 * np.sqrt(2)

R_IDEAL     = 1 - 2.0 ** -15
W_IDEAL     = R_IDEAL * np.exp(2j * np.pi * np.arange(dbf.BEAMS) / dbf.BEAMS)
C_IDEAL     = R_IDEAL ** dbf.WINDOW
RAIL_HIGH   = (1 << (dbf.OUT_BITS - 1)) - 1
RAIL_LOW    = -(1 << (dbf.OUT_BITS - 1))


# =============================================================================
#  Tone run
# =============================================================================

def hann(x):
    return (2 * x - np.roll(x, 1, axis=-1) - np.roll(x, -1, axis=-1)) / 128


def run_tones(model, amplitude, beam, start, offset, slope, hold):
    """Hold one bin-centred tone per gate, then stop it for one window."""
    with np.errstate(divide="ignore", invalid="ignore"):
        return tone_run(model, amplitude, beam, start, offset, slope, hold)


def tone_run(model, amplitude, beam, start, offset, slope, hold):
    gates = np.arange(dbf.GATES)
    model.set_config(offset, slope, True)
    model.restart()

    sent = np.zeros((dbf.WINDOW, dbf.GATES, 2), dtype=np.int64)
    history = np.zeros((dbf.WINDOW, dbf.GATES), dtype=complex)
    state = np.zeros((dbf.GATES, dbf.BEAMS), dtype=complex)
    held = np.zeros((dbf.WINDOW, dbf.GATES), dtype=complex)
    ideal = np.zeros((dbf.WINDOW, dbf.GATES), dtype=complex)
    peak = np.zeros(dbf.GATES, dtype=np.int64)
    rail = np.zeros(dbf.GATES, dtype=np.int64)
    trend = {}

    for n in range(hold + dbf.WINDOW):
        slot = n % dbf.WINDOW
        level = amplitude if n < hold else np.zeros_like(amplitude)

        # ideal steered tone
        angle = 2 * np.pi * ((beam * n) % dbf.BEAMS) / dbf.BEAMS + start
        tone = level * np.exp(1j * angle)

        # port samples, turned by the block's own phase law
        phase = (n * offset + gates * ((n * slope) & dbf.PHASE_MASK)) \
            & dbf.PHASE_MASK
        sample = tone * np.exp(2j * np.pi * phase / (1 << dbf.PHASE_BITS))
        new = np.stack([np.floor(sample.real + 0.5),
                        np.floor(sample.imag + 0.5)], axis=-1).astype(np.int64)
        if new.max() > RAIL_HIGH or new.min() < RAIL_LOW:
            raise ValueError("tone does not fit the sample port")
        leave = sent[slot].copy()
        sent[slot] = new

        out_re, out_im = model.run_pulse(new[:, 0], new[:, 1],
                                         leave[:, 0], leave[:, 1])
        out = out_re + 1j * out_im

        # ideal recursion
        gone = history[slot].copy()
        history[slot] = tone
        state = W_IDEAL * (state + tone[:, None] - C_IDEAL * gone[:, None])
        reference = hann(state)

        # records
        if n < hold:
            on_re, on_im = out_re[gates, beam], out_im[gates, beam]
            peak = np.maximum(peak, np.maximum(np.abs(on_re), np.abs(on_im)))
            rail += (on_re == RAIL_HIGH) | (on_re == RAIL_LOW) \
                | (on_im == RAIL_HIGH) | (on_im == RAIL_LOW)
        if hold - dbf.WINDOW <= n < hold:
            held[slot] = out[gates, beam]
            ideal[slot] = reference[gates, beam]
        if n + 1 in CHECKPOINTS and n < hold:
            trend[n + 1] = np.abs(out[gates, beam]) \
                / np.abs(reference[gates, beam])

    trend[hold] = np.min(np.abs(held) / np.abs(ideal), axis=0)
    return {"held": held, "ideal": ideal, "after": out, "peak": peak,
            "rail": rail, "trend": trend}


# =============================================================================
#  Evaluation
# =============================================================================

def evaluate(name, run, rows, amplitude, beam):
    held = run["held"][:, rows]
    ideal = run["ideal"][:, rows]
    size = np.abs(ideal).mean(axis=0)

    # worst pulse of each beam, then worst beam
    deviation = np.abs(held) / np.abs(ideal) - 1
    excess = (np.abs(np.abs(held) - np.abs(ideal)) - PORT_ROUNDING) \
        / np.abs(ideal)
    pulse = np.argmax(excess, axis=0)
    column = np.arange(rows.size)
    w = int(np.argmax(excess[pulse, column]))

    # residue one window after the stop, on every beam
    residue = np.abs(run["after"][rows]).max(axis=1) / size
    r = int(np.argmax(residue))

    return {
        "name":      name,
        "amplitude": int(round(amplitude[rows[0]])),
        "beam":      int(beam[rows[w]]),
        "gain":      float(np.abs(held[pulse[w], w]) / amplitude[rows[w]]),
        "ideal":     float(np.abs(ideal[pulse[w], w]) / amplitude[rows[w]]),
        "deviation": float(deviation[pulse[w], w]),
        "allowed":   float(LIMIT + PORT_ROUNDING / size[w]),
        "residue":   float(residue[r]),
        "residue_allowed": float(LIMIT + PORT_ROUNDING / size[r]),
        "peak":      int(run["peak"][rows].max()),
        "rail":      int(run["rail"][rows].sum()),
    }


def accurate(result):
    return (abs(result["deviation"]) < result["allowed"]
            and result["residue"] < result["residue_allowed"])


def print_table(results):
    print(f"{'case':<18}{'amplitude':>10}{'beam':>6}{'gain':>10}"
          f"{'ideal':>10}{'deviation':>11}{'residue':>10}{'limit':>9}"
          f"{'peak':>8}{'rail':>6}  result")
    for r in results:
        print(f"{r['name']:<18}{r['amplitude']:>10}{r['beam']:>6}"
              f"{r['gain']:>10.5f}{r['ideal']:>10.5f}"
              f"{100 * r['deviation']:>10.3f}%{100 * r['residue']:>9.3f}%"
              f"{100 * r['allowed']:>8.3f}%{r['peak']:>8}{r['rail']:>6}"
              f"  {r['verdict']}")
    print()


def print_trend(trend, groups):
    print("worst gain against ideal during the hold")
    print(f"{'pulses':>8}" + "".join(f"{name:>18}" for name, _ in groups))
    for pulses in sorted(trend):
        print(f"{pulses:>8}" + "".join(
            f"{trend[pulses][rows].min():>18.5f}" for _, rows in groups))
    print()


# =============================================================================
#  Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pulses", type=int, default=HOLD,
                        help="pulses with the tone on")
    parser.add_argument("--whole-lsb", action="store_true",
                        help="round the steered difference to whole LSBs")
    parser.add_argument("--no-leaving-correction", action="store_true",
                        help="drop the leaving correction D_k")
    parser.add_argument("--expect-fail", action="store_true",
                        help="succeed only if the weak tone misses")
    args = parser.parse_args()
    started = time.time()
    faulty = args.whole_lsb or args.no_leaving_correction

    def build():
        return dbf.Dbf(frac_bits=0 if args.whole_lsb else dbf.FRAC_BITS,
                       leaving_correction=not args.no_leaving_correction)

    variant = "as specified"
    if args.whole_lsb:
        variant = "with the steered difference in whole LSBs"
    if args.no_leaving_correction:
        variant = "without the leaving correction"
    print(f"model {variant}, tone held {args.pulses} pulses\n")

    gates = np.arange(dbf.GATES)
    lower, upper = gates[:dbf.BEAMS], gates[dbf.BEAMS:]
    rng = np.random.default_rng(SEED)
    start = rng.uniform(0, 2 * np.pi, dbf.GATES)
    results, misses = [], []

    # unclipped and weak tones on every beam
    beam = gates % dbf.BEAMS
    amplitude = np.where(gates < dbf.BEAMS, UNCLIPPED, WEAK)
    run = run_tones(build(), amplitude, beam, start, OFFSET, SLOPE,
                    args.pulses)
    trend = run["trend"]
    for name, rows in (("largest unclipped", lower), ("weak tone", upper)):
        result = evaluate(name, run, rows, amplitude, beam)
        passed = accurate(result) and result["rail"] == 0
        result["verdict"] = "pass" if passed else "MISS"
        if not passed:
            misses.append(name)
        results.append(result)

    if not faulty:
        # full scale reaches the rails on the beams that gain most
        amplitude = np.where(gates < dbf.BEAMS, FULL_SCALE, 0)
        run = run_tones(build(), amplitude, beam, start, OFFSET, SLOPE,
                        args.pulses)
        result = evaluate("full scale", run, lower, amplitude, beam)
        clipped = result["rail"] > 0
        result["verdict"] = "saturates" if clipped else "MISS, unclipped"
        if not clipped:
            misses.append(result["name"])
        results.append(result)

        # corner samples steered onto the axes clip hard
        beam = np.resize([8, 24, 40, 56], dbf.GATES)
        amplitude = np.where(gates < 4, CORNER * np.sqrt(2), 0.0)
        start = np.full(dbf.GATES, np.pi / 4)
        run = run_tones(build(), amplitude, beam, start,
                        1 << (dbf.PHASE_BITS - 3), 0, 4 * dbf.WINDOW)
        result = evaluate("corner", run, gates[:4], amplitude, beam)
        clipped = result["rail"] > 0 and result["deviation"] < -LIMIT
        result["verdict"] = "saturates" if clipped else "MISS, unclipped"
        if not clipped:
            misses.append(result["name"])
        results.append(result)

    print_table(results)
    print_trend(trend, [("largest unclipped", lower), ("weak tone", upper)])
    print(f"run time {time.time() - started:.1f} s")

    if args.expect_fail:
        if "weak tone" in misses:
            print("faulty model rejected at the weak tone, as expected")
            return 0
        print("FAIL: the faulty model passed the weak tone case")
        return 1
    if misses:
        print("FAIL: " + ", ".join(misses))
        return 1
    print("accuracy: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
