#!/usr/bin/python3
# =============================================================================
#  make_vectors.py    Random beat and pair vectors from the model
# =============================================================================

import argparse
import sys
import time

import numpy as np

import dbf_model as dbf

GATES = dbf.GATES
MIN_PULSES = dbf.WINDOW + 3     # the double error must land after the window
COHERENT_GATE = 3               # steered DC, drives window saturation


# =============================================================================
#  Writer
# =============================================================================

class Writer:
    def __init__(self, model, stream):
        self.model = model
        self.stream = stream
        self.rails = 0
        self.limit = False

    def cfg(self, offset, slope):
        self.stream.write(f"cfg {offset:06x} {slope:06x}\n")
        self.model.set_config(offset, slope, True)
        self.model.restart()

    def inject(self, gate, beam, bit_a, bit_b, both):
        self.stream.write(f"inject {gate:02x} {beam:02x} {bit_a:02x} "
                          f"{bit_b:02x} {int(both)}\n")
        self.model.arm_injection(gate, beam, bit_a, bit_b, both)

    def beat(self, first, word):
        self.stream.write(f"beat {int(first)} {word:016x}\n")
        pairs = self.model.beat(first, word)
        for gate, pair, data in pairs or ():
            self.stream.write(f"pair {gate:02x} {pair:02x} {data:016x}\n")
            for shift in (0, 16, 32, 48):
                if (data >> shift) & 0xFFFF in (0x7FFF, 0x8000):
                    self.rails += 1
        top = (1 << (dbf.ACC_BITS - 1)) - 1
        if self.model.acc_re[COHERENT_GATE, 0] == top:
            self.limit = True
        return pairs


# =============================================================================
#  Stimulus
# =============================================================================

class Source:
    """Beat words with full-scale values and mostly consistent leaving data."""

    def __init__(self, rng):
        self.rng = rng
        self.history = {}

    def sample(self):
        if self.rng.random() < 0.15:
            return [int(v) for v in self.rng.choice([-32768, -32767, 32767],
                                                    size=2)]
        return [int(v) for v in self.rng.integers(-32768, 32768, size=2)]

    def word(self, model, pulse, gate):
        if gate == COHERENT_GATE:
            new = self.coherent(model, pulse)
            old = [-v for v in self.coherent(model, pulse - dbf.WINDOW)]
        else:
            new = self.sample()
            old = self.history.get((pulse - dbf.WINDOW, gate))
            if old is None or self.rng.random() < 0.3:
                old = self.sample()
        self.history[(pulse, gate)] = new
        self.history.pop((pulse - dbf.WINDOW, gate), None)
        return dbf.pack_beat(*new, *old)

    @staticmethod
    def coherent(model, pulse):
        # the leaving sample is negated, so the beam 0 sum keeps growing
        phase = (pulse * (model.offset + COHERENT_GATE * model.slope)) \
            & dbf.PHASE_MASK
        turn = np.exp(2j * np.pi * phase / (1 << dbf.PHASE_BITS)) * 32767
        return [int(np.floor(turn.real + 0.5)), int(np.floor(turn.imag + 0.5))]


def write_vectors(seed, pulses, stream):
    rng = np.random.default_rng(seed)
    model = dbf.Dbf()
    out = Writer(model, stream)
    source = Source(rng)

    def config():
        return int(rng.integers(1 << 24)), int(rng.integers(1 << 24))

    def send_pulse(pulse, flags=None):
        for gate in range(GATES):
            first = gate == 0 if flags is None else flags.get(gate, gate == 0)
            out.beat(first, source.word(model, pulse, gate))

    # short run cut by a restart in mid-pulse
    out.cfg(*config())
    for _ in range(3):
        out.beat(False, source.word(model, 0, 0))
    send_pulse(0)
    for gate in range(50):
        out.beat(gate == 0, source.word(model, 1, gate))
    out.inject(120, 7, int(rng.integers(dbf.CODE_BITS)), 0, False)

    # main run
    out.cfg(*config())
    source.history.clear()
    out.beat(False, source.word(model, 0, 5))
    out.beat(False, source.word(model, 0, 6))
    frame_error = pulses // 4
    single = pulses // 2
    double = pulses - 3
    for pulse in range(pulses - 1):
        flags = None
        if pulse == frame_error:
            flags = {77: True}
        if pulse == frame_error + 1:
            flags = {0: False}
        if pulse == single:
            out.inject(40, 17, 54, 0, False)
            out.inject(41, 18, int(rng.integers(dbf.CODE_BITS)), 0, False)
        if pulse == single + 2:
            out.inject(42, 19, 60, 62, True)
        if pulse == double:
            bit_a, bit_b = (int(v) for v in rng.choice(dbf.CODE_BITS, 2,
                                                       replace=False))
            out.inject(100, 33, bit_a, bit_b, True)
        send_pulse(pulse, flags)

    # the double error restarted the block at the last boundary
    if model.framed or not model.ecc_fatal:
        raise RuntimeError("double error did not restart the block")
    source.history.clear()
    out.beat(False, source.word(model, 0, 9))
    send_pulse(0)

    # every planned event must have happened
    problems = []
    if not model.frame_error:
        problems.append("no frame error")
    if model.ecc_single != 2 or model.ecc_double != 1:
        problems.append(f"errors counted {model.ecc_single} single, "
                        f"{model.ecc_double} double")
    if out.rails == 0:
        problems.append("window never saturated")
    if problems:
        raise RuntimeError(", ".join(problems))
    return out.rails, out.limit


# =============================================================================
#  Replay check
# =============================================================================

def check_vectors(path):
    model = dbf.Dbf()
    expected = []
    beats = pairs = 0
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            kind, values = fields[0], [int(v, 16) for v in fields[1:]]
            if kind == "cfg":
                if expected:
                    raise ValueError(f"line {number}: pairs missing")
                model.set_config(values[0], values[1], True)
                model.restart()
            elif kind == "inject":
                model.arm_injection(values[0], values[1], values[2],
                                    values[3], bool(values[4]))
            elif kind == "beat":
                if expected:
                    raise ValueError(f"line {number}: pairs missing")
                expected = list(model.beat(bool(values[0]), values[1]) or ())
                beats += 1
            elif kind == "pair":
                if not expected or tuple(values) != expected.pop(0):
                    raise ValueError(f"line {number}: pair differs")
                pairs += 1
            else:
                raise ValueError(f"line {number}: unknown record {kind}")
    if expected:
        raise ValueError("file ends before the last gate's pairs")
    if pairs == 0:
        raise ValueError("no pairs in the file")
    return beats, pairs


# =============================================================================
#  Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s SEED N OUT | --check FILE")
    parser.add_argument("seed", type=int, nargs="?")
    parser.add_argument("pulses", type=int, nargs="?")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--check", metavar="FILE",
                        help="replay FILE through the model")
    args = parser.parse_args()
    started = time.time()

    if args.check:
        beats, pairs = check_vectors(args.check)
        print(f"{args.check}: {beats} beats, {pairs} pairs agree with the "
              f"model ({time.time() - started:.1f} s)")
        return 0

    if args.out is None:
        parser.error("SEED N OUT are required")
    if args.pulses < MIN_PULSES:
        parser.error(f"N must be at least {MIN_PULSES}")
    with open(args.out, "w") as stream:
        rails, limit = write_vectors(args.seed, args.pulses, stream)
    print(f"{args.out}: seed {args.seed}, {args.pulses} pulses, "
          f"{rails} clipped beams, accumulator limit "
          f"{'reached' if limit else 'not reached'} "
          f"({time.time() - started:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
