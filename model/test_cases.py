#!/usr/bin/python3
# =============================================================================
#  test_cases.py    Directed tests of the beamformer model
# =============================================================================

import math
import sys
import time
import traceback

import numpy as np

import dbf_model as dbf

GATES = dbf.GATES
BEAMS = dbf.BEAMS
MASK = dbf.PHASE_MASK


# =============================================================================
#  Helpers
# =============================================================================

def random_pulses(rng, count, full_scale=0.2):
    """Random beats as (count, 128, 4) arrays of new I, Q, leaving I, Q."""
    data = rng.integers(-32768, 32768, size=(count, GATES, 4))
    corner = rng.random((count, GATES, 4)) < full_scale
    extreme = rng.choice([-32768, -32767, 32767], size=(count, GATES, 4))
    return np.where(corner, extreme, data)


def words(pulse):
    return [dbf.pack_beat(*pulse[g]) for g in range(GATES)]


def new_model(offset=0x123456, slope=0x00ABCD, **options):
    model = dbf.Dbf(**options)
    model.set_config(offset, slope, True)
    return model


def feed(model, pulse, first_gate=0):
    """Send one pulse beat by beat, return its 128 gates of pairs."""
    gates = []
    for g, word in enumerate(words(pulse)):
        gates.append(model.beat(g == first_gate, word))
    return gates


def pairs_of(out_re, out_im):
    return [dbf.gate_pairs(g, out_re[g], out_im[g]) for g in range(GATES)]


def unpack_pair(data):
    return [dbf.signed(data >> shift, 16) for shift in (0, 16, 32, 48)]


def beams_of(pairs):
    beams = {}
    for _, p, data in pairs:
        fields = unpack_pair(data)
        beams[2 * p] = tuple(fields[:2])
        beams[2 * p + 1] = tuple(fields[2:])
    return beams


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# =============================================================================
#  Scalar reference, written straight from the arithmetic of the plan
# =============================================================================

def scalar_gate(acc, pulse, gate, offset, slope, beat):
    def rnd(x, m):
        return (x + (1 << (m - 1))) >> m

    def sat(x, width):
        return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, x))

    def cos_sin(phase):
        p = ((phase + (1 << 13)) >> 14) % 1024
        q, i = divmod(p, 256)
        table = dbf.SINE
        return [(table[256 - i], table[i]), (-table[i], table[256 - i]),
                (-table[256 - i], -table[i]), (table[i], -table[256 - i])][q]

    def rotate(x_re, x_im, phase):
        c, s = cos_sin(phase)
        return rnd(x_re * c + x_im * s, 15), rnd(x_im * c - x_re * s, 15)

    new_re, new_im, leave_re, leave_im = beat
    phase = (pulse * offset + gate * ((pulse * slope) % 2 ** 24)) % 2 ** 24
    n_re, n_im = rotate(new_re, new_im, phase)
    l_re, l_im = rotate(leave_re, leave_im,
                        (phase - 64 * (offset + gate * slope)) % 2 ** 24)
    if pulse < 64:
        l_re = l_im = 0
    d_re = 256 * n_re - rnd(32704 * l_re, 7)
    d_im = 256 * n_im - rnd(32704 * l_im, 7)

    updated = []
    for k in range(BEAMS):
        w_re, w_im = dbf.TWIDDLE[k]
        c_re, c_im = dbf.CORRECTION[k]
        dk_re = d_re - rnd(c_re * l_re - c_im * l_im, 7)
        dk_im = d_im - rnd(c_re * l_im + c_im * l_re, 7)
        t_re = 256 * acc[k][0] + dk_re
        t_im = 256 * acc[k][1] + dk_im
        updated.append((sat(rnd(w_re * t_re - w_im * t_im, 23), 24),
                        sat(rnd(w_re * t_im + w_im * t_re, 23), 24)))

    beams = []
    for k in range(BEAMS):
        beams.append(tuple(
            sat((2 * updated[k][c] - updated[k - 1][c]
                 - updated[(k + 1) % BEAMS][c] + 64) // 128, 16)
            for c in (0, 1)))
    return updated, beams


# =============================================================================
#  Tables and arithmetic
# =============================================================================

def test_tables():
    check(dbf.SINE[0] == 0 and dbf.SINE[255] == 32767, "sine table ends")
    check(dbf.SINE[256] == 32767, "T[256] stands for 32767")
    check(dbf.TWIDDLE[0] == (32767, 0), "W_0")
    check(dbf.CORRECTION[0] == (0, 0), "D_0")

    largest = max(max(abs(a), abs(b)) for a, b in dbf.CORRECTION)
    where = [k for k, (a, b) in enumerate(dbf.CORRECTION)
             if max(abs(a), abs(b)) == largest]
    check(largest == 69 and where == [8, 24, 40, 56],
          f"largest correction {largest} at {where}")
    check(sum(1 for c in dbf.CORRECTION if c != (0, 0)) == 60,
          "correction needed on 60 beams")

    for k, (w_re, w_im) in enumerate(dbf.TWIDDLE):
        check(math.hypot(w_re, w_im) < 32767.0 + 1e-9, f"|W_{k}| < r")
        power = complex(w_re, w_im) / 32768
        approx = 32768 * power ** 64
        c_re, c_im = dbf.LEAVING[k]
        check(abs(approx.real - c_re) < 1 and abs(approx.imag - c_im) < 1,
              f"C_{k} against floating point")


def test_wide_integers():
    rng = np.random.default_rng(1)
    size = 4096

    def draw(width):
        low, high = -(1 << (width - 1)), (1 << (width - 1))
        values = rng.integers(low, high, size=size)
        values[:4] = [low, high - 1, low + 1, 0]
        return values

    inputs = {"x": (draw(16), draw(16)), "l": (draw(17), draw(17)),
              "n": (draw(17), draw(17)), "s": (draw(24), draw(24)),
              "acc": (draw(24),)}
    phase = draw(25) & MASK
    k = rng.integers(0, BEAMS, size=size)

    results = []
    for cast in (lambda v: v, lambda v: v.astype(object)):
        x, l, n, s, acc = ([cast(v) for v in inputs[key]]
                           for key in ("x", "l", "n", "s", "acc"))
        rotated = dbf.steer(*x, phase)
        d = dbf.difference(*n, *l)
        e = dbf.corrected(*d, *l, dbf.D_RE[k], dbf.D_IM[k])
        updated = dbf.update(*s, *e, dbf.W_RE[k], dbf.W_IM[k])
        beams = dbf.window(acc[0].reshape(-1, BEAMS))
        results.append([np.asarray(v, dtype=object)
                        for v in (*rotated, *d, *e, *updated, beams)])

    for narrow, wide in zip(*results):
        check(np.array_equal(narrow, wide), "int64 path differs")
    top = (1 << 23) - 1
    check(np.any(results[0][6] == top), "accumulator saturation not reached")


def test_scalar_reference():
    rng = np.random.default_rng(2)
    offset, slope = 0x9E3779, 0x7F4A7C
    model = new_model(offset, slope)
    traced = (0, 1, 77, 127)
    acc = {g: [(0, 0)] * BEAMS for g in traced}
    for n, pulse in enumerate(random_pulses(rng, 68)):
        for g, word in enumerate(words(pulse)):
            pairs = model.beat(g == 0, word)
            if g not in traced:
                continue
            acc[g], beams = scalar_gate(acc[g], n, g, offset, slope,
                                        tuple(int(v) for v in pulse[g]))
            check([p for _, p, _ in pairs] == list(range(1, 32)) + [0],
                  "pair order")
            for gate, p, data in pairs:
                check(gate == g, "gate tag")
                expected = [*beams[2 * p], *beams[2 * p + 1]]
                check(unpack_pair(data) == expected,
                      f"pulse {n} gate {g} pair {p} differs from reference")


def test_pulse_matches_beats():
    rng = np.random.default_rng(3)
    fast, slow = new_model(), new_model()
    for n, pulse in enumerate(random_pulses(rng, 70)):
        if n in (10, 11, 66):
            for model in (fast, slow):
                model.arm_injection(5 + n, n % BEAMS, 3, 40, both=n == 66)
        out = fast.run_pulse(*(pulse[:, c] for c in range(4)))
        check(pairs_of(*out) == feed(slow, pulse), f"pulse {n} differs")
        for name in ("ecc_single", "ecc_double", "ecc_last", "pulse",
                     "framed", "status_word"):
            check(getattr(fast, name) == getattr(slow, name), name)
    check(fast.ecc_double == 1 and fast.ecc_fatal and fast.pulse == 2,
          "double error restart")


# =============================================================================
#  Framing, restart and enable
# =============================================================================

def test_framing():
    rng = np.random.default_rng(4)
    pulse = random_pulses(rng, 1)[0]
    model, reference = new_model(), new_model()

    for word in words(pulse)[:5]:
        check(model.beat(False, word) is None, "beat before framing kept")
    check(not model.framed, "framed without a first flag")

    sent = words(pulse)
    for g, word in enumerate(sent):
        wrong = g == 5 or g == 9
        first = (g == 0) != wrong
        got = model.beat(first, word)
        check(got == reference.beat(g == 0, word), f"gate {g} not as counted")
        check(got[0][0] == g, "gate tag")
        check(model.frame_error == (g >= 5), f"FRAME_ERROR at gate {g}")
    got = model.beat(False, sent[0])
    check(got[0][0] == 0 and model.frame_error, "clear first flag on gate 0")

    model.clear_status(frame_error=True)
    check(not model.frame_error and model.status_word & 0x8 == 0,
          "FRAME_ERROR clear")
    model.beat(False, sent[0])
    model.beat(True, sent[0])
    check(model.frame_error, "first flag on gate 2 not flagged")


def test_restart_resets_pulse_count():
    rng = np.random.default_rng(5)
    first, second = random_pulses(rng, 70), random_pulses(rng, 66)
    model, fresh = new_model(), new_model()
    for pulse in first:
        feed(model, pulse)
    check(model.pulse == 70, "pulse count")

    model.beat(True, words(second[0])[0])
    model.restart()
    check(model.pulse == 0 and not model.framed, "restart state")
    check(model.beat(False, words(second[0])[0]) is None,
          "framing after restart")
    for n, pulse in enumerate(second):
        check(feed(model, pulse) == feed(fresh, pulse),
              f"pulse {n} after restart differs from a fresh block")


def test_leaving_zero_first_window():
    rng = np.random.default_rng(6)
    data = random_pulses(rng, 65)
    quiet = data.copy()
    quiet[:, :, 2:] = 0
    noisy, silent = new_model(), new_model()
    for n in range(65):
        a = noisy.run_pulse(*(data[n, :, c] for c in range(4)))
        b = silent.run_pulse(*(quiet[n, :, c] for c in range(4)))
        same = all(np.array_equal(x, y) for x, y in zip(a, b))
        check(same == (n < 64), f"pulse {n}: leaving sample used {not same}")


def test_enable():
    rng = np.random.default_rng(7)
    data = random_pulses(rng, 3)
    model = new_model()
    feed(model, data[0])
    for word in words(data[1])[:40]:
        model.beat(False, word)

    # disable at the pulse boundary
    model.write_ctrl(False)
    check(model.ready, "disable before the boundary")
    for g, word in enumerate(words(data[1])[40:], start=40):
        model.beat(False, word)
    check(not model.ready and model.status_word & 1 == 0, "still running")
    try:
        model.beat(True, words(data[2])[0])
        raise AssertionError("beat taken while disabled")
    except RuntimeError:
        pass

    # enabling restarts, enable while enabled does not
    model.write_ctrl(True)
    check(model.ready and model.pulse == 0 and not model.framed,
          "enable did not restart")
    feed(model, data[0])
    model.write_ctrl(True)
    check(model.pulse == 1 and model.framed, "enable while enabled restarted")

    # disable while unframed stops at once
    model.restart()
    model.write_ctrl(False)
    check(not model.ready, "unframed block kept running")


def test_config_takes_effect_at_restart():
    rng = np.random.default_rng(8)
    data = random_pulses(rng, 4)
    model, reference = new_model(0x111111, 0x222222), \
        new_model(0x111111, 0x222222)
    feed(model, data[0])
    feed(reference, data[0])
    model.set_config(0x333333, 0x444444, True)
    check(feed(model, data[1]) == feed(reference, data[1]),
          "configuration used before a restart")
    model.restart()
    changed = new_model(0x333333, 0x444444)
    check(feed(model, data[2]) == feed(changed, data[2]),
          "configuration not taken at the restart")


def test_lanes():
    rng = np.random.default_rng(9)
    data = random_pulses(rng, 66)
    one, two = new_model(lanes=1), new_model(lanes=2)
    check(one.id_word == 0xDBF00101 and two.id_word == 0xDBF00102, "ID")
    for pulse in data:
        a = one.run_pulse(*(pulse[:, c] for c in range(4)))
        b = two.run_pulse(*(pulse[:, c] for c in range(4)))
        check(all(np.array_equal(x, y) for x, y in zip(a, b)),
              "lane count changes the output")


# =============================================================================
#  Error correction
# =============================================================================

def run_pair(data, arm_at, arm, until):
    """Run an injected and a clean block, return both and their outputs."""
    hit, clean = new_model(), new_model()
    outputs = []
    for n in range(until):
        if n == arm_at:
            arm(hit)
        outputs.append((feed(hit, data[n]), feed(clean, data[n])))
    return hit, clean, outputs


def test_single_error():
    rng = np.random.default_rng(10)
    data = random_pulses(rng, 6)
    for bit_a, bit_b, both, counted in ((7, 0, False, 1), (50, 0, False, 1),
                                        (60, 0, False, 0), (12, 12, True, 1),
                                        (20, 58, True, 1), (56, 63, True, 0)):
        hit, clean, outputs = run_pair(
            data, 2, lambda m: m.arm_injection(3, 40, bit_a, bit_b, both), 6)
        for n, (a, b) in enumerate(outputs):
            check(a == b, f"bit {bit_a}: output changed at pulse {n}")
        check(hit.ecc_single == counted and hit.ecc_double == 0,
              f"bit {bit_a}/{bit_b}: counted {hit.ecc_single}")
        check(not hit.ecc_fatal, "single error fatal")
        if counted:
            check(hit.ecc_last == 8 * 3 + 40 // 8,
                  f"ECC_LAST {hit.ecc_last:x}")


def test_double_error():
    rng = np.random.default_rng(11)
    data = random_pulses(rng, 8)
    gate, beam = 10, 5
    hit, clean, outputs = run_pair(
        data, 3, lambda m: m.arm_injection(gate, beam, 2, 33, True), 4)
    check(all(a == b for a, b in outputs), "flip seen before its read")
    check(hit.status_word & 0x20 == 0, "injection still armed")

    # the read of pulse 4 zeroes the sum before its update
    zeroed = new_model()
    for n in range(4):
        feed(zeroed, data[n])
    zeroed.acc_re[gate, beam] = 0
    zeroed.acc_im[gate, beam] = 0
    expected, reference = feed(zeroed, data[4]), feed(clean, data[4])

    hit.set_config(0x0F0F0F, 0x00F00F, True)
    for g, word in enumerate(words(data[4])):
        got = hit.beat(g == 0, word)
        check(got == expected[g], f"gate {g} after the double error")
        ours, theirs = beams_of(got), beams_of(reference[g])
        changed = {k for k in range(BEAMS) if ours[k] != theirs[k]}
        check(changed == ({4, 5, 6} if g == gate else set()),
              f"gate {g} beams changed {sorted(changed)}")
        check(hit.framed == (g < GATES - 1), f"restart before the boundary, "
              f"gate {g}")

    check(hit.ecc_fatal and hit.ecc_double == 1 and hit.ecc_single == 0,
          "ECC_FATAL and count")
    check(hit.ecc_last == (8 * gate + beam // 8) | (beam % 8) << 10 | 1 << 16,
          f"ECC_LAST {hit.ecc_last:x}")
    check(hit.pulse == 0 and hit.status_word & 0x4 == 0, "no restart")
    check(not hit.acc_re.any() and not hit.acc_im.any(), "banks not cleared")

    # the restart keeps the core's configuration, not the new registers
    check(hit.beat(False, words(data[5])[0]) is None, "framing after restart")
    fresh = new_model()
    check(feed(hit, data[5]) == feed(fresh, data[5]),
          "pulse 0 after the error restart")
    check(hit.ecc_fatal, "ECC_FATAL not sticky")
    hit.clear_status(ecc_fatal=True, count_clear=True)
    check(not hit.ecc_fatal and hit.ecc_double == 0, "status clear")


def test_late_double_error():
    rng = np.random.default_rng(13)
    data = random_pulses(rng, 8)
    gate, beam = GATES - 1, 9

    # read in pulse 4, after its gate-127 beat, so pulse 5 runs whole
    for whole in (False, True):
        hit, clean, outputs = run_pair(
            data, 3, lambda m: m.arm_injection(gate, beam, 4, 20, True), 5)
        check(hit.ecc_fatal and hit.ecc_double == 1, "double error in gate 127")
        check(hit.framed and hit.pulse == 5, "restart at the gate-127 beat of "
              "the error's own pulse")
        if whole:
            out_re, out_im = hit.run_pulse(*(data[5][:, i] for i in range(4)))
            got = pairs_of(out_re, out_im)
        else:
            got = feed(hit, data[5])
        check(all(g is not None for g in got), "pulse after the error cut")
        check(not hit.framed and hit.pulse == 0, "no restart at the next "
              "gate-127 beat")

    # a block that stops at that boundary restarts at once
    hit, clean, outputs = run_pair(
        data, 3, lambda m: m.arm_injection(gate, beam, 4, 20, True), 4)
    words_4 = words(data[4])
    for g in range(GATES):
        if g == 100:
            hit.write_ctrl(False)
        hit.beat(g == 0, words_4[g])
    check(not hit.enable and not hit.framed and not hit.fatal_pending,
          "stopped block not restarted at once")


def test_injection_lifecycle():
    rng = np.random.default_rng(12)
    data = random_pulses(rng, 4)

    model = new_model()
    model.arm_injection(0, 0, 1)
    check(model.status_word & 0x20, "INJECT_ARMED")
    model.restart()
    check(model.status_word & 0x20, "restart dropped the injection")
    feed(model, data[0])
    feed(model, data[1])
    check(model.ecc_single == 1, "armed injection lost at restart")

    model.arm_injection(1, 1, 1)
    model.core_reset()
    check(model.status_word & 0x20 == 0 and model.ecc_single == 0,
          "core reset kept injection or counter")
    feed(model, data[0])
    feed(model, data[1])
    check(model.ecc_single == 0, "injection survived a core reset")

    model.arm_injection(2, 2, 1, 2, True)
    model.arm_injection(2, 3, 1)
    feed(model, data[2])
    feed(model, data[3])
    check(model.ecc_single == 1 and model.ecc_double == 0,
          "new arming did not replace the old")
    check(model.ecc_last == 8 * 2 + 0 | 3 << 10, "replaced target")


def test_counters_saturate():
    rng = np.random.default_rng(13)
    data = random_pulses(rng, 3)
    model = new_model()
    model.ecc_single = dbf.COUNT_MAX - 1
    model.arm_injection(4, 4, 4)
    feed(model, data[0])
    model.arm_injection(4, 4, 4)
    feed(model, data[1])
    feed(model, data[2])
    check(model.ecc_single == dbf.COUNT_MAX, f"counter {model.ecc_single}")
    model.clear_status(count_clear=True)
    check(model.ecc_single == 0, "COUNT_CLEAR")


# =============================================================================
#  Saturation
# =============================================================================

def test_window_saturation():
    # corners at 45 degree steps with a 45 degree phase step: a bin 8 tone
    # that the steering puts onto the axes
    model = new_model(1 << 21, 0)
    clipped = 0
    for n in range(130):
        quarter = (n * 2) % 4
        corner = [(1, 1), (-1, 1), (-1, -1), (1, -1)][quarter]
        new_re = np.full(GATES, 32767 * corner[0])
        new_im = np.full(GATES, 32767 * corner[1])
        old = [(1, 1), (-1, 1), (-1, -1), (1, -1)][((n - 64) * 2) % 4]
        out_re, out_im = model.run_pulse(new_re, new_im,
                                         np.full(GATES, 32767 * old[0]),
                                         np.full(GATES, 32767 * old[1]))
        free = [dbf.rnd(2 * x - np.roll(x, 1, axis=-1)
                        - np.roll(x, -1, axis=-1), 7)
                for x in (model.acc_re, model.acc_im)]
        for out, raw in zip((out_re, out_im), free):
            over = (raw > 32767) | (raw < -32768)
            check(np.array_equal(out[~over], raw[~over]), "window rounding")
            check(np.all(out[over] == np.where(raw[over] > 0, 32767, -32768)),
                  "window clip value")
            clipped += int(over.sum())
    check(clipped > 0, "full-scale corner did not saturate the window")


def test_accumulator_saturation():
    # DC on beam 0 with the leaving sample of opposite sign keeps adding
    model = new_model(0, 0)
    top = (1 << 23) - 1
    for n in range(200):
        full = np.full(GATES, 32767)
        model.run_pulse(full, full, -full, -full)
    check(model.acc_re[0, 0] == top and model.acc_im[0, 0] == top,
          f"accumulator at {model.acc_re[0, 0]}")


# =============================================================================
#  Runner
# =============================================================================

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    started = time.time()
    passed = failed = 0
    for name, test in tests:
        begin = time.time()
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc(limit=3)
            continue
        passed += 1
        print(f"pass  {name:<36}{time.time() - begin:6.1f} s")
    print(f"run time {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
