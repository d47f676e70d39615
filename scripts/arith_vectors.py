#!/usr/bin/env python3
# =============================================================================
# arith_vectors.py
# Expected values for the arithmetic unit testbenches
# =============================================================================

import argparse
import math
import pathlib
import random

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
DAMPING = 1.0 - 2.0 ** -15


# =============================================================================
# Reference formulas
# =============================================================================

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


TABLE = [round(32768 * math.sin(2 * math.pi * i / 1024)) for i in range(256)] + [32767]


def sincos(phase):
    rounded = ((phase + (1 << 13)) >> 14) % 1024
    quadrant, index = divmod(rounded, 256)
    up, down = TABLE[index], TABLE[256 - index]
    return {
        0: (down, up),
        1: (-up, down),
        2: (-down, -up),
        3: (up, -down),
    }[quadrant]


def twiddle(beam):
    angle = 2 * math.pi * beam / 64
    re = math.trunc(32768 * DAMPING * math.cos(angle))
    im = math.trunc(32768 * DAMPING * math.sin(angle))
    power = complex_power(re, im, 64)
    correction_re = rnd(power[0], 15 * 63) - 32704
    correction_im = rnd(power[1], 15 * 63)
    return re, im, correction_re, correction_im


def complex_power(re, im, exponent):
    result = (1, 0)
    for _ in range(exponent):
        result = (result[0] * re - result[1] * im, result[0] * im + result[1] * re)
    return result


def cmul(operand, twiddle_value):
    t_re, t_im = operand
    w_re, w_im = twiddle_value
    u_re = w_re * t_re - w_im * t_im
    u_im = w_re * t_im + w_im * t_re
    return sat(rnd(u_re, 23), 24), sat(rnd(u_im, 23), 24)


def rotate(sample, phase):
    cosine, sine = sincos(phase)
    i, q = sample
    return rnd(i * cosine + q * sine, 15), rnd(q * cosine - i * sine, 15)


def steer(offset, slope, pulse, gate, new, leaving, leave_zero):
    base = pulse * offset
    step = pulse * slope
    phase = (base + gate * step) & PHASE_MASK
    leave_phase = (phase - 64 * (offset + gate * slope)) & PHASE_MASK
    new_rotated = rotate(new, phase)
    leave_rotated = (0, 0) if leave_zero else rotate(leaving, leave_phase)
    diff = tuple(256 * n - rnd(32704 * l, 7) for n, l in zip(new_rotated, leave_rotated))
    return diff, leave_rotated


# =============================================================================
# Vector files
# =============================================================================

def hexed(value, width):
    return format(value & ((1 << width) - 1), f"0{(width + 3) // 4}x")


def write(path, rows):
    with open(path, "w") as handle:
        handle.write(f"{len(rows)}\n")
        for row in rows:
            handle.write(" ".join(hexed(value, width) for value, width in row) + "\n")


def sincos_rows(draw):
    phases = []
    for rounded in range(1024):
        center = rounded << 14
        phases += [center, (center - (1 << 13)) & PHASE_MASK, (center + (1 << 13) - 1) & PHASE_MASK]
    phases += [draw.getrandbits(PHASE_BITS) for _ in range(4000)]
    rows = []
    for phase in phases:
        cosine, sine = sincos(phase)
        rows.append([(phase, 24), (cosine, 16), (sine, 16)])
    return rows


def twiddle_rows():
    rows = []
    for beam in range(64):
        re, im, correction_re, correction_im = twiddle(beam)
        rows.append([(beam, 6), (re, 16), (im, 16), (correction_re, 8), (correction_im, 8)])
    return rows


def cmul_rows(draw):
    operand_corners = [-(1 << 32), (1 << 32) - 1, -1, 0, 1, 1 << 31, -(1 << 31)]
    twiddle_corners = [-32768, 32767, -32767, 0, 1, -1]
    twiddle_corners += [value for beam in range(64) for value in twiddle(beam)[:2]]
    cases = []
    for t_re in operand_corners:
        for t_im in operand_corners:
            for w_re, w_im in [(32767, 0), (-32768, -32768), (32767, 32767), (-32768, 32767),
                               (23169, 23169), (0, -32767)]:
                cases.append(((t_re, t_im), (w_re, w_im)))
    for _ in range(6000):
        scale = draw.choice([33, 33, 26, 20, 12])
        operand = tuple(draw.randrange(-(1 << (scale - 1)), 1 << (scale - 1)) for _ in range(2))
        if draw.random() < 0.5:
            twiddle_value = twiddle(draw.randrange(64))[:2]
        elif draw.random() < 0.3:
            twiddle_value = (draw.choice(twiddle_corners), draw.choice(twiddle_corners))
        else:
            twiddle_value = (draw.randrange(-32768, 32768), draw.randrange(-32768, 32768))
        cases.append((operand, twiddle_value))
    rows = []
    for operand, twiddle_value in cases:
        result = cmul(operand, twiddle_value)
        rows.append([(operand[0], 33), (operand[1], 33), (twiddle_value[0], 16),
                     (twiddle_value[1], 16), (result[0], 24), (result[1], 24)])
    return rows


def sample(draw):
    corners = [-32768, 32767, 0, -1]
    if draw.random() < 0.15:
        return draw.choice(corners), draw.choice(corners)
    return draw.randrange(-32768, 32768), draw.randrange(-32768, 32768)


def steer_rows(draw):
    sessions = [(1 << 21, 0, 3, 127), (0, 1 << 21, 2, 127), (PHASE_MASK, PHASE_MASK, 3, 127),
                (draw.getrandbits(24), draw.getrandbits(24), 70, 2)]
    sessions += [(draw.getrandbits(24), draw.getrandbits(24), draw.randrange(2, 7), 12)
                 for _ in range(30)]
    rows = []
    for offset, slope, pulses, extra_gates in sessions:
        for pulse in range(pulses):
            gates = [0] + sorted(draw.sample(range(1, 128), draw.randrange(0, extra_gates + 1)))
            for gate in gates:
                new, leaving = sample(draw), sample(draw)
                leave_zero = pulse < 64 if pulses > 64 else draw.random() < 0.3
                diff, leave = steer(offset, slope, pulse, gate, new, leaving, leave_zero)
                data = (new[0] & 0xFFFF) | (new[1] & 0xFFFF) << 16
                data |= (leaving[0] & 0xFFFF) << 32 | (leaving[1] & 0xFFFF) << 48
                rows.append([(offset, 24), (slope, 24), (int(pulse == 0 and gate == 0), 1),
                             (int(leave_zero), 1), (gate, 7), (data, 64), (diff[0], 26),
                             (diff[1], 26), (leave[0], 17), (leave[1], 17)])
    return rows


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the arithmetic unit test vectors.")
    parser.add_argument("--out", default="build/arith/vectors", help="output folder")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    draw = random.Random(options.seed)

    assert TABLE[0] == 0 and TABLE[255] == 32767
    assert twiddle(0) == (32767, 0, 0, 0)
    assert max(max(abs(c) for c in twiddle(k)[2:]) for k in range(64)) == 69

    write(out / "dbf_sincos.txt", sincos_rows(draw))
    write(out / "dbf_twiddle.txt", twiddle_rows())
    write(out / "dbf_cmul.txt", cmul_rows(draw))
    write(out / "dbf_steer.txt", steer_rows(draw))
    print(f"vectors written to {out}")


if __name__ == "__main__":
    main()
