# =============================================================================
#  dbf_model.py    Bit-exact transaction model of the beamformer
# =============================================================================

import math

import numpy as np

# =============================================================================
#  Sizes and constants
# =============================================================================

GATES       = 128
BEAMS       = 64
PAIRS       = 32
WINDOW      = 64                # pulses in the sliding window
PHASE_BITS  = 24
PHASE_MASK  = (1 << PHASE_BITS) - 1
TABLE_BITS  = 10                # phase bits seen by the sine table
FRAC_BITS   = 8                 # fraction bits of d and d_k
DAMPED_ONE  = 32704             # c = r^64 = 1 - 2^-9 in Q1.15
ACC_BITS    = 24
OUT_BITS    = 16
BANKS       = 8
CODE_BITS   = 55                # data and check bits of the SEC-DED word
COUNT_MAX   = 0xFFFF
ID_BASE     = 0xDBF00100

PAIR_ORDER  = tuple(range(1, PAIRS)) + (0,)


# =============================================================================
#  Rounding
# =============================================================================

def rnd(x, m):
    return (x + (1 << (m - 1))) >> m


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# =============================================================================
#  Tables
# =============================================================================

def quarter_sine():
    table = [math.floor(32768 * math.sin(2 * math.pi * i / 1024) + 0.5)
             for i in range(256)]
    return table + [32767]


def cosine_sine(table):
    cosine, sine = [], []
    for p in range(1 << TABLE_BITS):
        quadrant, i = divmod(p, 256)
        a, b = table[256 - i], table[i]
        cos_sin = ((a, b), (-b, a), (-a, -b), (b, -a))[quadrant]
        cosine.append(cos_sin[0])
        sine.append(cos_sin[1])
    return cosine, sine


def twiddles():
    r = 1 - 2.0 ** -15
    return [(math.trunc(32768 * r * math.cos(2 * math.pi * k / 64)),
             math.trunc(32768 * r * math.sin(2 * math.pi * k / 64)))
            for k in range(BEAMS)]


def complex_power(re, im, exponent):
    result = (1, 0)
    base = (re, im)
    while exponent:
        if exponent & 1:
            result = (result[0] * base[0] - result[1] * base[1],
                      result[0] * base[1] + result[1] * base[0])
        base = (base[0] * base[0] - base[1] * base[1], 2 * base[0] * base[1])
        exponent >>= 1
    return result


def leaving_factors(twiddle):
    factors = []
    for re, im in twiddle:
        power_re, power_im = complex_power(re, im, WINDOW)
        factors.append((rnd(power_re, 15 * (WINDOW - 1)),
                        rnd(power_im, 15 * (WINDOW - 1))))
    return factors


SINE        = quarter_sine()
COS, SIN    = (np.array(t, dtype=np.int64) for t in cosine_sine(SINE))
TWIDDLE     = twiddles()
LEAVING     = leaving_factors(TWIDDLE)
CORRECTION  = [(re - DAMPED_ONE, im) for re, im in LEAVING]

W_RE        = np.array([w[0] for w in TWIDDLE], dtype=np.int64)
W_IM        = np.array([w[1] for w in TWIDDLE], dtype=np.int64)
D_RE        = np.array([d[0] for d in CORRECTION], dtype=np.int64)
D_IM        = np.array([d[1] for d in CORRECTION], dtype=np.int64)


# =============================================================================
#  Datapath
# =============================================================================
# Every function takes Python integers or integer arrays that broadcast, so the
# same lines serve one beat, a whole pulse, and an object-array run that
# checks the int64 path against unbounded integers.

def steer(x_re, x_im, phase):
    p = ((phase + (1 << (PHASE_BITS - TABLE_BITS - 1)))
         >> (PHASE_BITS - TABLE_BITS)) & ((1 << TABLE_BITS) - 1)
    cos, sin = COS[p], SIN[p]
    return rnd(x_re * cos + x_im * sin, 15), rnd(x_im * cos - x_re * sin, 15)


def difference(n_re, n_im, l_re, l_im, frac=FRAC_BITS):
    return (n_re * (1 << frac) - rnd(DAMPED_ONE * l_re, 15 - frac),
            n_im * (1 << frac) - rnd(DAMPED_ONE * l_im, 15 - frac))


def corrected(d_re, d_im, l_re, l_im, dk_re, dk_im, frac=FRAC_BITS):
    return (d_re - rnd(dk_re * l_re - dk_im * l_im, 15 - frac),
            d_im - rnd(dk_re * l_im + dk_im * l_re, 15 - frac))


def update(s_re, s_im, e_re, e_im, w_re, w_im, frac=FRAC_BITS):
    t_re = s_re * (1 << frac) + e_re
    t_im = s_im * (1 << frac) + e_im
    u_re = w_re * t_re - w_im * t_im
    u_im = w_re * t_im + w_im * t_re
    return (sat(rnd(u_re, 15 + frac), ACC_BITS),
            sat(rnd(u_im, 15 + frac), ACC_BITS))


def window(x):
    lower = np.roll(x, 1, axis=-1)
    upper = np.roll(x, -1, axis=-1)
    return sat(rnd(2 * x - lower - upper, 7), OUT_BITS)


# =============================================================================
#  Beat and pair words
# =============================================================================

def unpack_beat(data):
    return tuple(signed(data >> shift, 16) for shift in (0, 16, 32, 48))


def pack_beat(new_re, new_im, leave_re, leave_im):
    word = 0
    for shift, value in zip((0, 16, 32, 48),
                            (new_re, new_im, leave_re, leave_im)):
        word |= (int(value) & 0xFFFF) << shift
    return word


def gate_pairs(gate, out_re, out_im):
    re = [int(v) & 0xFFFF for v in out_re]
    im = [int(v) & 0xFFFF for v in out_im]
    pairs = []
    for p in PAIR_ORDER:
        even, odd = 2 * p, 2 * p + 1
        data = re[even] | im[even] << 16 | re[odd] << 32 | im[odd] << 48
        pairs.append((gate, p, data))
    return pairs


def memory_place(gate, beam):
    return beam % BANKS, BANKS * gate + beam // BANKS


# =============================================================================
#  Block
# =============================================================================

class Dbf:
    """Beamformer at transaction level.

    frac_bits and leaving_correction exist only to build the two faulty
    variants that the accuracy test must reject.
    """

    def __init__(self, lanes=2, frac_bits=FRAC_BITS, leaving_correction=True):
        if lanes not in (1, 2):
            raise ValueError("lanes must be 1 or 2")
        self.lanes = lanes
        self.frac = frac_bits
        if leaving_correction:
            self.d_re, self.d_im = D_RE, D_IM
        else:
            self.d_re, self.d_im = np.zeros_like(D_RE), np.zeros_like(D_IM)

        # sums, and flipped codeword bits of each stored word
        self.acc_re = np.zeros((GATES, BEAMS), dtype=np.int64)
        self.acc_im = np.zeros((GATES, BEAMS), dtype=np.int64)
        self.flips = np.zeros((GATES, BEAMS), dtype=np.int64)

        self.apb_reset()
        self.core_reset()

    # -------------------------------------------------------------------------
    #  Register side
    # -------------------------------------------------------------------------

    def apb_reset(self):
        self.reg_offset = 0
        self.reg_slope = 0
        self.reg_enable = False

    def set_config(self, offset, slope, enable):
        self.reg_offset = offset & PHASE_MASK
        self.reg_slope = slope & PHASE_MASK
        self.write_ctrl(enable)

    def write_ctrl(self, enable, restart=False):
        rising = enable and not self.reg_enable
        self.reg_enable = bool(enable)
        if restart or rising:
            self._restart(self.reg_offset, self.reg_slope, self.reg_enable)
        elif not enable and self.enable:
            # Stop at once when unframed or exactly at a pulse boundary.
            if self.framed and self.gate != 0:
                self.disable_pending = True
            else:
                self.enable = False

    def restart(self):
        self.write_ctrl(self.reg_enable, restart=True)

    def arm_injection(self, gate, beam, bit_a, bit_b=0, both=False):
        flipped = {bit_a} | ({bit_b} if both else set())
        self.injection = (gate % GATES, beam % BEAMS,
                          sum(1 for bit in flipped if bit < CODE_BITS))

    def clear_status(self, frame_error=False, ecc_fatal=False,
                     count_clear=False):
        if frame_error:
            self.frame_error = False
        if ecc_fatal:
            self.ecc_fatal = False
        if count_clear:
            self.ecc_single = 0
            self.ecc_double = 0

    @property
    def ready(self):
        return self.enable

    @property
    def id_word(self):
        return ID_BASE | self.lanes

    @property
    def status_word(self):
        return (int(self.enable)
                | int(self.framed) << 2
                | int(self.frame_error) << 3
                | int(self.ecc_fatal) << 4
                | int(self.injection is not None) << 5)

    # -------------------------------------------------------------------------
    #  Core side
    # -------------------------------------------------------------------------

    def core_reset(self):
        self.frame_error = False
        self.ecc_fatal = False
        self.ecc_single = 0
        self.ecc_double = 0
        self.ecc_last = 0
        self.injection = None
        self._restart(self.reg_offset, self.reg_slope, self.reg_enable)

    def _restart(self, offset, slope, enable):
        self.offset = offset
        self.slope = slope
        self.enable = enable
        self.acc_re[:] = 0
        self.acc_im[:] = 0
        self.flips[:] = 0
        self.framed = False
        self.gate = 0
        self.pulse = 0
        self.fatal_pending = False
        self.fatal_late = False
        self.disable_pending = False

    def _pulse_boundary(self):
        self.gate = 0
        self.pulse += 1
        if self.fatal_pending:
            self._restart(self.offset, self.slope, self.enable
                          and not self.disable_pending)
            return
        if self.disable_pending:
            self.enable = False
            self.disable_pending = False

        # An error read after the gate-127 beat waits for the next one, or
        # restarts a block that has just stopped at once.
        self.fatal_pending = self.fatal_late
        self.fatal_late = False
        if self.fatal_pending and not self.enable:
            self._restart(self.offset, self.slope, False)

    def beat(self, first, data):
        """Take one beat, return its gate's pairs in sent order, or None."""
        if not self.ready:
            raise RuntimeError("beat offered while sample_ready is low")
        if not self.framed:
            if not first:
                return None
            self.framed = True
        elif bool(first) != (self.gate == 0):
            self.frame_error = True

        gate = self.gate
        new_re, new_im, leave_re, leave_im = unpack_beat(data)
        out_re, out_im = self._process(np.array([gate]),
                                       np.array([new_re]), np.array([new_im]),
                                       np.array([leave_re]),
                                       np.array([leave_im]))
        self.gate += 1
        if self.gate == GATES:
            self._pulse_boundary()
        return gate_pairs(gate, out_re[0], out_im[0])

    def run_pulse(self, new_re, new_im, leave_re, leave_im):
        """Take the 128 beats of one pulse, return beams as (128, 64) arrays.

        The result and the state that follows are those of 128 calls of
        beat() with the first flag set on gate 0 only.
        """
        if not self.ready:
            raise RuntimeError("pulse offered while sample_ready is low")
        if self.framed and self.gate != 0:
            raise RuntimeError("pulse offered in the middle of a pulse")
        self.framed = True
        out = self._process(np.arange(GATES), *(np.asarray(v, dtype=np.int64)
                            for v in (new_re, new_im, leave_re, leave_im)))
        self._pulse_boundary()
        return out

    def _process(self, gates, new_re, new_im, leave_re, leave_im):
        # phases
        a = (self.pulse * self.offset) & PHASE_MASK
        b = (self.pulse * self.slope) & PHASE_MASK
        phase = (a + gates * b) & PHASE_MASK
        leave_phase = (phase - WINDOW * (self.offset + gates * self.slope)) \
            & PHASE_MASK

        # steering
        n_re, n_im = steer(new_re, new_im, phase)
        if self.pulse < WINDOW:
            l_re = np.zeros_like(n_re)
            l_im = np.zeros_like(n_im)
        else:
            l_re, l_im = steer(leave_re, leave_im, leave_phase)
        d_re, d_im = difference(n_re, n_im, l_re, l_im, self.frac)

        # read with error check
        flips = self.flips[gates]
        single = flips == 1
        double = flips >= 2
        s_re = np.where(double, 0, self.acc_re[gates])
        s_im = np.where(double, 0, self.acc_im[gates])
        self._count_errors(gates, single, double)

        # lanes
        l_re, l_im = l_re[:, None], l_im[:, None]
        e_re, e_im = corrected(d_re[:, None], d_im[:, None], l_re, l_im,
                               self.d_re, self.d_im, self.frac)
        s_re, s_im = update(s_re, s_im, e_re, e_im, W_RE, W_IM, self.frac)

        # write-back
        self.acc_re[gates] = s_re
        self.acc_im[gates] = s_im
        self.flips[gates] = 0
        if self.injection is not None:
            gate, beam, count = self.injection
            if np.any(gates == gate):
                self.flips[gate, beam] = count
                self.injection = None

        return window(s_re), window(s_im)

    def _count_errors(self, gates, single, double):
        places = np.flatnonzero((single | double).ravel())
        if places.size == 0:
            return
        singles = int(single.sum())
        doubles = int(double.sum())
        self.ecc_single = min(COUNT_MAX, self.ecc_single + singles)
        self.ecc_double = min(COUNT_MAX, self.ecc_double + doubles)

        last = places[-1]
        gate, beam = int(gates[last // BEAMS]), int(last % BEAMS)
        bank, word = memory_place(gate, beam)
        self.ecc_last = word | bank << 10 | int(double.flat[last]) << 16

        # Every read of gate 127 comes after its own beat. The model has no
        # timing, so gate 126 counts as read before the gate-127 beat.
        if doubles:
            self.ecc_fatal = True
            late = int(double[gates == GATES - 1].sum())
            if late:
                self.fatal_late = True
            if doubles > late:
                self.fatal_pending = True
