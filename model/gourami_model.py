# Gourami-DPD reference model

import math

import numpy as np

BLOCK = 256
NEW_SAMPLES = 224
OVERLAP = 32
PROBE_COUNT = 16
IDENTITY = 8192

# Halving stages and separation sums that reached +32768 before their
# saturation, counted for the tests
range_events = {"halving": 0, "separation": 0}


# Number formats

def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def _clamp(v, low, high):
    if isinstance(v, np.ndarray):
        return np.clip(v, low, high)
    return min(max(v, low), high)


def sat16(v):
    return _clamp(v, -32768, 32767)


def sat24(v):
    return _clamp(v, -(1 << 23), (1 << 23) - 1)


def usat24(v):
    return _clamp(v, 0, (1 << 24) - 1)


def bitrev8(i):
    return int(format(i, "08b")[::-1], 2)


BITREV = np.array([bitrev8(i) for i in range(BLOCK)], dtype=np.int64)


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def pack16(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def unpack16(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack_coefficients(h1r, h1i, h2r, h2i):
    return (((h1r & 0xFFFF) << 48) | ((h1i & 0xFFFF) << 32)
            | ((h2r & 0xFFFF) << 16) | (h2i & 0xFFFF))


def unpack_coefficients(word):
    return tuple(signed(word >> shift, 16) for shift in (48, 32, 16, 0))


def pack24(high, low):
    return ((high & 0xFFFFFF) << 24) | (low & 0xFFFFFF)


def identity_word(k):
    if k == 0:
        return pack_coefficients(IDENTITY, 0, IDENTITY, 0)
    return pack_coefficients(IDENTITY, 0, 0, 0)


# Twiddle table

def _round_away(v):
    return int(math.copysign(math.floor(abs(v) + 0.5), v))


TWIDDLE_RE = np.array([_round_away(16384 * math.cos(2 * math.pi * e / 256))
                       for e in range(256)], dtype=np.int64)
TWIDDLE_IM = np.array([-_round_away(16384 * math.sin(2 * math.pi * e / 256))
                       for e in range(256)], dtype=np.int64)

HALVING_STAGES = {"forward": 0xFF, "observe": 0xFF, "inverse": 0x03}


# FFT engine

def _butterfly_stage(v, stage, mask):
    if mask >> stage & 1:
        result = rnd(v, 1)
        range_events["halving"] += int(np.count_nonzero(
            (result > 32767) | (result < -32768)))
        return sat16(result)
    return sat16(v)


def fft_engine(re, im, tag):
    mask = HALVING_STAGES[tag]
    re = np.array(re, dtype=np.int64).reshape(BLOCK)
    im = np.array(im, dtype=np.int64).reshape(BLOCK)

    # Conjugate inverse input
    if tag == "inverse":
        im = sat16(-im)

    for q in range(4):
        length = BLOCK >> (2 * q)
        quarter = length // 4
        xr = re.reshape(-1, 2, 2, quarter)
        xi = im.reshape(-1, 2, 2, quarter)

        # BF2I over n1
        ur = np.stack([xr[:, 0] + xr[:, 1], xr[:, 0] - xr[:, 1]], axis=1)
        ui = np.stack([xi[:, 0] + xi[:, 1], xi[:, 0] - xi[:, 1]], axis=1)
        ur = _butterfly_stage(ur, 2 * q, mask)
        ui = _butterfly_stage(ui, 2 * q, mask)

        # Multiply u[1][1] by -j
        swap = ur[:, 1, 1].copy()
        ur[:, 1, 1] = ui[:, 1, 1]
        ui[:, 1, 1] = -swap

        # BF2II over n2
        vr = np.stack([ur[:, :, 0] + ur[:, :, 1], ur[:, :, 0] - ur[:, :, 1]], axis=2)
        vi = np.stack([ui[:, :, 0] + ui[:, :, 1], ui[:, :, 0] - ui[:, :, 1]], axis=2)
        vr = _butterfly_stage(vr, 2 * q + 1, mask)
        vi = _butterfly_stage(vi, 2 * q + 1, mask)

        # Apply twiddles after pairs 0 to 2
        if q < 3:
            n3 = np.arange(quarter).reshape(1, 1, quarter)
            k1 = np.array([0, 1]).reshape(2, 1, 1)
            k2 = np.array([0, 1]).reshape(1, 2, 1)
            e = n3 * (k1 + 2 * k2) * (BLOCK // length)
            wr = TWIDDLE_RE[e]
            wi = TWIDDLE_IM[e]
            pr = vr * wr - vi * wi
            pi = vr * wi + vi * wr
            vr = sat16(rnd(pr, 14))
            vi = sat16(rnd(pi, 14))

        re = vr.reshape(BLOCK)
        im = vi.reshape(BLOCK)

    # Conjugate inverse output
    if tag == "inverse":
        im = sat16(-im)
    return re, im


def positions_to_bins(re, im):
    return np.asarray(re)[BITREV], np.asarray(im)[BITREV]


# Frames into the engine

def square(x):
    return min(rnd(x * x, 13), 8191)


def forward_frame(samples256):
    re = np.array([4 * int(x) for x in samples256], dtype=np.int64)
    im = np.array([4 * square(int(x)) for x in samples256], dtype=np.int64)
    return re, im


def observation_frame(adc256):
    re = np.array([4 * int(o) for o in adc256], dtype=np.int64)
    return re, np.zeros(BLOCK, dtype=np.int64)


# Probe tones

def rotate_probe(ar, ai, k, n):
    r = (7 * k * n) % 8
    if r % 2:
        ar, ai = rnd((ar - ai) * 23170, 15), rnd((ar + ai) * 23170, 15)
        turns = (r - 1) // 2
    else:
        turns = r // 2
    for _ in range(turns):
        ar, ai = -ai, ar
    return ar, ai


def probe_value(k, probe_table, probe_enable, block_n):
    if not probe_enable:
        return 0, 0
    for entry in probe_table:
        if entry is None:
            continue
        bin_index, enable, ar, ai = entry
        if enable and bin_index == k:
            return rotate_probe(ar, ai, k, block_n % 8)
    return 0, 0


# Spectral unit

def separate(z_bins_re, z_bins_im, k):
    a, b = int(z_bins_re[k]), int(z_bins_im[k])
    c, d = int(z_bins_re[256 - k]), int(z_bins_im[256 - k])
    x = (rnd(a + c, 1), rnd(b - d, 1))
    x2 = (rnd(b + d, 1), rnd(c - a, 1))
    for v in x + x2:
        if v > 32767 or v < -32768:
            range_events["separation"] += 1
    x = (sat16(x[0]), sat16(x[1]))
    x2 = (sat16(x2[0]), sat16(x2[1]))
    return x, x2


def spectral(z_re, z_im, coef_words, probe_table, probe_enable, block_n):
    zr, zi = positions_to_bins(z_re, z_im)
    y = [None] * 129
    x2_values = [None] * 129

    # Combine bins 1 to 127
    for k in range(1, 128):
        (xr, xi), (x2r, x2i) = separate(zr, zi, k)
        h1r, h1i, h2r, h2i = unpack_coefficients(coef_words[k])
        pr, pi = probe_value(k, probe_table, probe_enable, block_n)
        sum_re = h1r * xr - h1i * xi + h2r * x2r - h2i * x2i
        sum_im = h1r * xi + h1i * xr + h2r * x2i + h2i * x2r
        y[k] = (sat16(rnd(sum_re, 13) + pr), sat16(rnd(sum_im, 13) + pi))
        x2_values[k] = (x2r, x2i)

    # Combine DC and Nyquist
    h1dc, h2dc, h1nyq, h2nyq = unpack_coefficients(coef_words[0])
    for k, h1, h2 in ((0, h1dc, h2dc), (128, h1nyq, h2nyq)):
        xr, x2r = int(zr[k]), int(zi[k])
        y[k] = (sat16(rnd(h1 * xr + h2 * x2r, 13)), 0)
        x2_values[k] = (x2r, 0)

    # Fill the bank
    bank = [0] * 256
    for m in range(1, 128):
        bank[m] = pack16(*y[m])
        bank[128 + m] = pack16(*x2_values[m])
    bank[0] = pack16(y[0][0], y[128][0])
    bank[128] = pack16(x2_values[0][0], x2_values[128][0])

    # Order the inverse input naturally
    y_natural = []
    for n in range(256):
        if n <= 128:
            y_natural.append(y[n])
        else:
            yr, yi = y[256 - n]
            y_natural.append((yr, sat16(-yi)))
    return bank, y_natural


def inverse_frame(bank):
    y0, y128 = unpack16(bank[0])
    y_natural = []
    for n in range(256):
        if n == 0:
            y_natural.append((y0, 0))
        elif n == 128:
            y_natural.append((y128, 0))
        elif n < 128:
            y_natural.append(unpack16(bank[n]))
        else:
            yr, yi = unpack16(bank[256 - n])
            y_natural.append((yr, sat16(-yi)))
    return y_natural


def inverse_transform(y_natural):
    re = [v[0] for v in y_natural]
    im = [v[1] for v in y_natural]
    out_re, out_im = fft_engine(re, im, "inverse")
    natural_re, natural_im = positions_to_bins(out_re, out_im)
    return natural_re, natural_im


# Reciprocal

RECIP_R0 = [(2 * 524288 + (16 + i)) // (2 * (16 + i)) for i in range(17)]
RECIP_S = [RECIP_R0[i] - RECIP_R0[i + 1] for i in range(16)]


def recip(p):
    assert 0 < p < (1 << 24)
    e = p.bit_length() - 1
    m = (p << (23 - e)) & 0xFFFFFF
    seg = (m >> 19) & 0xF
    t = (m >> 7) & 0xFFF
    return RECIP_R0[seg] - rnd(RECIP_S[seg] * t, 12), e


# Averager

def new_accumulators():
    return [[0] * 128 for _ in range(3)]


def accumulator_fields(words):
    c1 = signed(words[0] >> 24, 24), signed(words[0], 24)
    c2 = signed(words[1] >> 24, 24), signed(words[1], 24)
    p1, p2 = (words[2] >> 24) & 0xFFFFFF, words[2] & 0xFFFFFF
    return c1, c2, p1, p2


def averager_accumulate(acc, o_positions, bank):
    o_re, o_im = o_positions
    for i in range(2, 256, 2):
        k = bitrev8(i)
        o = int(o_re[i]), int(o_im[i])
        y = unpack16(bank[k])
        x2 = unpack16(bank[128 + k])
        (c1r, c1i), (c2r, c2i), p1, p2 = accumulator_fields(
            [acc[0][k], acc[1][k], acc[2][k]])

        # Correlate against conj(Y) and conj(X2)
        c1r = sat24(c1r + sat24(rnd(o[0] * y[0] + o[1] * y[1], 12)))
        c1i = sat24(c1i + sat24(rnd(o[1] * y[0] - o[0] * y[1], 12)))
        c2r = sat24(c2r + sat24(rnd(o[0] * x2[0] + o[1] * x2[1], 12)))
        c2i = sat24(c2i + sat24(rnd(o[1] * x2[0] - o[0] * x2[1], 12)))

        # Add the powers
        p1 = usat24(p1 + rnd(y[0] * y[0] + y[1] * y[1], 12))
        p2 = usat24(p2 + rnd(x2[0] * x2[0] + x2[1] * x2[1], 12))

        acc[0][k] = pack24(c1r, c1i)
        acc[1][k] = pack24(c2r, c2i)
        acc[2][k] = pack24(p1, p2)
    return acc


# Delay removal

PHASOR_ONE = 1 << 15
SLOPE_LAG = 16
CORDIC_STEPS = 16
CORDIC_START = 318375
HALF_TURN = 1 << 19
CORDIC_ANGLE = [round(math.atan(2.0 ** -i) * HALF_TURN / math.pi) for i in range(CORDIC_STEPS)]
ENERGY_LIMIT = (1 << 21) - 1
DELAY_NEAR = 7


def magnitude_bits(v):
    return v if v >= 0 else ~v


def leading_one(v):
    return max(v.bit_length() - 1, 0)


def slope_order():
    # Visit bins in strides of the lag, so that each pair arrives back to back
    return [SLOPE_LAG * (j % 8) + j // 8 for j in range(128)]


def delay_angle(c1_words):
    """Return the residual angle per bin of the set's delay slope, or None.

    c1_words holds accumulator 0 of the set for bins 0 to 127; bin 0 counts
    as zero. The angle has HALF_TURN as a half turn and is -2*pi*t/256 for a
    residual delay of t samples. None means that the estimate fails its
    coherence test.
    """
    fields = [(0, 0)] + [(signed(w >> 24, 24), signed(w, 24)) for w in c1_words[1:128]]

    # Scale the cross-spectra to 16 bits by the set's largest magnitude
    mask = 0
    for cr, ci in fields:
        mask |= magnitude_bits(cr) | magnitude_bits(ci)
    shift = max(leading_one(mask) - 14, 0)

    # Correlate bins SLOPE_LAG apart and sum the energy
    wr = wi = energy = 0
    pr = pi = 0
    for j, k in enumerate(slope_order()):
        ar, ai = fields[k][0] >> shift, fields[k][1] >> shift
        if j % 8 == 0:
            pr = pi = 0
        wr += ar * pr + ai * pi
        wi += ai * pr - ar * pi
        energy += ar * ar + ai * ai
        pr, pi = ar, ai

    # Normalize the sum to 17 bits
    mask = magnitude_bits(wr) | magnitude_bits(wi)
    if mask == 0:
        return None
    f = leading_one(mask)
    x = (wr << 15) >> f
    y = (wi << 15) >> f
    limit = min((energy << 15) >> f, ENERGY_LIMIT)

    # Measure the angle of the sum, from the negated sum in the left half-plane
    angle = 0
    if x < 0:
        angle = HALF_TURN if y >= 0 else -HALF_TURN
        x, y = -x, -y
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ANGLE[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ANGLE[i]

    # Fail the bins that are not coherent
    if 8 * x < limit:
        return None
    return -rnd(angle, 4)


def angle_phasor(residual):
    # Turn the start vector by the residual angle
    u, v = CORDIC_START, 0
    for i in range(CORDIC_STEPS):
        if residual >= 0:
            u, v, residual = u - (v >> i), v + (u >> i), residual - CORDIC_ANGLE[i]
        else:
            u, v, residual = u + (v >> i), v - (u >> i), residual + CORDIC_ANGLE[i]
    return rnd(u, 4), rnd(v, 4)


def delay_phasor(c1_words):
    """Return the unit phasor exp(-j*2*pi*t/256) of the set's delay slope.

    The result is (vr, vi) with 32768 as 1.0, and the identity when the
    estimate fails its coherence test.
    """
    residual = delay_angle(c1_words)
    if residual is None:
        return PHASOR_ONE, 0
    return angle_phasor(residual)


def failing_set_writes(kept):
    # Write a failing set, turned by the identity, only before a kept set has passed
    return not kept


def rotator_step(z, phasor):
    zr, zi = z
    vr, vi = phasor
    return rnd(zr * vr - zi * vi, 15), rnd(zr * vi + zi * vr, 15)


def rotator_phasors(phasor):
    z = (PHASOR_ONE, 0)
    values = []
    for _ in range(128):
        values.append(z)
        z = rotator_step(z, phasor)
    return values


def averager_update(acc_bin_words, h_word, step, rotation=(PHASOR_ONE, 0)):
    (c1r, c1i), (c2r, c2i), p1, p2 = accumulator_fields(acc_bin_words)

    # Skip weak bins
    if p1 < 64:
        return None

    # Estimate the link gain
    r1, e1 = recip(p1)
    g1r = sat16(rnd(c1r * r1, e1 + 2))
    g1i = sat16(rnd(c1i * r1, e1 + 2))

    # Estimate the second-order residual
    if p2 >= 64:
        r2, e2 = recip(p2)
        e2r = sat16(rnd(c2r * r2, e2 + 2))
        e2i = sat16(rnd(c2i * r2, e2 + 2))
    else:
        e2r, e2i = 0, 0

    h1r, h1i, h2r, h2i = unpack_coefficients(h_word)

    # Turn H1 by the bin's delay phasor for the loop products
    zr, zi = rotation
    qr = sat16(rnd(h1r * zr - h1i * zi, 15))
    qi = sat16(rnd(h1r * zi + h1i * zr, 15))

    # Step H1 towards the inverse link
    tr = sat16(rnd(g1r * qr - g1i * qi, 13))
    ti = sat16(rnd(g1r * qi + g1i * qr, 13))
    ur, ui = sat16(8192 - tr), sat16(-ti)
    d1r = sat16(rnd(h1r * ur - h1i * ui, 13))
    d1i = sat16(rnd(h1r * ui + h1i * ur, 13))
    new_h1r = sat16(h1r + rnd(d1r, step))
    new_h1i = sat16(h1i + rnd(d1i, step))

    # Drive the second-order residual down
    d2r = sat16(rnd(e2r * qr - e2i * qi, 13))
    d2i = sat16(rnd(e2r * qi + e2i * qr, 13))
    new_h2r = sat16(h2r - rnd(d2r, step))
    new_h2i = sat16(h2i - rnd(d2i, step))
    return pack_coefficients(new_h1r, new_h1i, new_h2r, new_h2i)


# Coefficient store

class CoefficientStore:
    def __init__(self):
        self.copies = [[identity_word(k), identity_word(k)] for k in range(128)]
        self.active = [0] * 128
        self.written = [False] * 128
        self.configured = [False] * 128
        self.swap_pending = False

    def read(self, k):
        return self.copies[k][self.active[k]]

    def active_set(self):
        return [self.read(k) for k in range(128)]

    def configure(self, k, word):
        self.copies[k][1 - self.active[k]] = word
        self.written[k] = True
        self.configured[k] = True

    def update(self, k, word):
        if self.configured[k]:
            return False
        self.copies[k][1 - self.active[k]] = word
        self.written[k] = True
        return True

    def commit(self):
        self.swap_pending = True

    def boundary(self):
        if not self.swap_pending:
            return False
        for k in range(128):
            if self.written[k]:
                self.active[k] ^= 1
            self.written[k] = False
            self.configured[k] = False
        self.swap_pending = False
        return True


# Full chain

class Chain:
    def __init__(self, samples, config=None):
        config = dict(config or {})
        self.samples = [int(x) for x in samples]
        self.blocks = config.get("blocks", len(self.samples) // NEW_SAMPLES)
        self.store = CoefficientStore()
        self.probe_table = [None] * config.get("probe_count", PROBE_COUNT)
        self.probe_enable = config.get("probe_enable", False)
        self.coefficient_loads = config.get("coefficients", [])
        self.probe_writes = config.get("probes", [])
        self.output = []
        self.banks = {}
        self.frames = {}

    def frame(self, n):
        start = NEW_SAMPLES * n - OVERLAP
        values = []
        for index in range(start, start + BLOCK):
            inside = 0 <= index < len(self.samples)
            values.append(self.samples[index] if inside else 0)
        return values

    def apply_configuration(self, n):
        for block, words in self.coefficient_loads:
            if block == n:
                for k, word in words.items():
                    self.store.configure(k, word)
                self.store.commit()
        for block, entry, bin_index, enable, ar, ai in self.probe_writes:
            if block == n:
                self.probe_table[entry] = (bin_index, enable, ar, ai)

    def process(self, n):
        z_re, z_im = fft_engine(*forward_frame(self.frame(n)), "forward")
        bank, y_natural = spectral(z_re, z_im, self.store.active_set(),
                                   self.probe_table, self.probe_enable, n)
        out_re, _ = inverse_transform(y_natural)
        self.banks[n] = bank
        self.frames[n] = out_re
        self.output.extend(int(v) for v in out_re[OVERLAP:])


def run_blocks(samples, config=None):
    chain = Chain(samples, config)
    for n in range(chain.blocks):
        chain.apply_configuration(n)
        chain.store.boundary()
        chain.process(n)
    return np.array(chain.output, dtype=np.int64)


def run_closed_loop(samples, config, observe):
    """Run the chain with the averager closing the loop.

    observe(n, chain) returns the 256 ADC samples of block n's observation
    window. It is called in period n + 2, when chain.output holds the DAC
    samples of every block up to n + 1. A set completed in period c is
    updated in periods c + 1 to c + 4 (32 bins each) and its commit swaps
    in at the start of period c + 5. The set's delay phasor is taken in
    period c from its sums before the last observation is added.

    config["window_moves"] maps an observed block to the move of its window
    against the schedule, +1 for a write count one ahead (clk_obs fast). A
    move discards its set and turns nothing. config["delay_changes"] maps an
    observed block to a change of OBS_DELAY in samples that first moves that
    block's window. The change discards its set, and one beyond DELAY_NEAR
    either way clears the kept mark after the check of that period.

    A set that passes the check is turned by its own estimate, and one that
    passes and is not discarded before its last observation sets the kept
    mark. While the mark is set, a set that fails the check writes nothing
    and does not commit. Without it (from the start, or after a change of
    OBS_DELAY beyond DELAY_NEAR) a failing set is turned by the identity.
    """
    chain = Chain(samples, config)
    observe_enable = config.get("observe_enable", True)
    update_enable = config.get("update_enable", True)
    length = config.get("avg_length", 4) or 1
    step = config.get("step", 4)
    sets = [new_accumulators(), new_accumulators()]
    filling = 0
    observed_in_set = 0
    pass_set = None
    pass_period = 0
    pass_rotation = None
    pass_write = False
    kept = False
    moves = config.get("window_moves", {})
    delay_changes = config.get("delay_changes", {})
    discarded = False
    history = []

    for n in range(chain.blocks):
        chain.apply_configuration(n)
        if chain.store.boundary():
            history.append((n, chain.store.active_set()))

        # Run a quarter of the update pass
        if pass_set is not None:
            acc = sets[pass_set]
            for k in range(32 * pass_period, 32 * pass_period + 32):
                words = [acc[0][k], acc[1][k], acc[2][k]]
                acc[0][k] = acc[1][k] = acc[2][k] = 0
                if k == 0 or not pass_write:
                    continue
                word = averager_update(words, chain.store.read(k), step, pass_rotation[k])
                if word is not None:
                    chain.store.update(k, word)
            pass_period += 1
            if pass_period == 4:
                if pass_write:
                    chain.store.commit()
                pass_set = None

        chain.process(n)

        # Accumulate the observation of block n - 2
        observed = n - 2
        if observe_enable and observed >= 0 and observed % 2 == 0:
            adc = observe(observed, chain)
            o_positions = fft_engine(*observation_frame(adc), "observe")
            if observed_in_set + 1 == 1 << length:
                residual = delay_angle(sets[filling][0])
                slope_usable = residual is not None or failing_set_writes(kept)
                phasor = delay_phasor(sets[filling][0])
                if residual is not None and not discarded:
                    kept = True
            averager_accumulate(sets[filling], o_positions, chain.banks[observed])

            # Discard the set at a window move or an OBS_DELAY change
            if moves.get(observed, 0) != 0 or delay_changes.get(observed, 0) != 0:
                discarded = True

            # Forget the kept set after a change beyond the estimate's range
            if abs(delay_changes.get(observed, 0)) > DELAY_NEAR:
                kept = False

            observed_in_set += 1
            if observed_in_set == 1 << length:
                pass_set, pass_period = filling, 0
                pass_rotation = rotator_phasors(phasor)
                pass_write = update_enable and not discarded and slope_usable
                filling ^= 1
                observed_in_set = 0
                discarded = False
        chain.banks.pop(n - 3, None)
        chain.frames.pop(n - 3, None)

    return np.array(chain.output, dtype=np.int64), history, chain.store


# Configuration packets

def encode_sample_beat(x0, x1):
    return ((x1 & 0x3FFF) << 14) | (x0 & 0x3FFF)


def encode_register_write(addr, val):
    return (0x8 << 28) | ((addr & 0xFFF) << 16) | (val & 0xFFFF)


def encode_coefficient_packet(bin_index, word):
    beats = []
    for index in range(4):
        halfword = (word >> (48 - 16 * index)) & 0xFFFF
        beats.append((0x9 << 28) | (index << 26) | ((bin_index & 0x7F) << 16) | halfword)
    return beats


def encode_probe_packet(entry, bin_index, enable, ar, ai):
    payloads = [ar & 0xFFFF, ai & 0xFFFF, (int(bool(enable)) << 15) | (bin_index & 0x7F)]
    return [(0xA << 28) | (index << 26) | ((entry & 0x3F) << 16) | payload
            for index, payload in enumerate(payloads)]


def parse_beats(beats, probe_count=PROBE_COUNT):
    """Split a beat stream into the events the parser produces, in order."""
    events = []
    coefficient = None
    probe = None
    for beat in beats:
        flags = beat >> 28 & 0xF
        index = beat >> 26 & 0x3
        payload = beat & 0xFFFF

        # Pass sample beats
        if flags == 0x0:
            events.append(("sample", signed(beat, 14)))
            events.append(("sample", signed(beat >> 14, 14)))

        # Decode register writes
        elif flags == 0x8:
            address = beat >> 16 & 0xFFF
            if address <= 2:
                events.append(("register", address, payload))
            else:
                events.append(("malformed", beat))

        # Collect coefficient beats
        elif flags == 0x9:
            bin_index = beat >> 16 & 0x7F
            if beat >> 23 & 0x7:
                coefficient = None
                events.append(("malformed", beat))
            elif index == 0:
                coefficient = (bin_index, [payload])
            elif coefficient and coefficient[0] == bin_index and len(coefficient[1]) == index:
                coefficient[1].append(payload)
                if index == 3:
                    h = coefficient[1]
                    word = (h[0] << 48) | (h[1] << 32) | (h[2] << 16) | h[3]
                    events.append(("coefficient", bin_index, word))
                    coefficient = None
            else:
                coefficient = None
                events.append(("dropped", beat))

        # Collect probe beats
        elif flags == 0xA:
            entry = beat >> 16 & 0x3F
            if index == 3 or beat >> 22 & 0xF or entry >= probe_count:
                probe = None
                events.append(("malformed", beat))
            elif index == 0:
                probe = (entry, [payload])
            elif probe and probe[0] == entry and len(probe[1]) == index:
                probe[1].append(payload)
                if index == 2:
                    ar, ai, control = probe[1]
                    events.append(("probe", entry, control & 0x7F, control >> 15 & 1,
                                   signed(ar, 16), signed(ai, 16)))
                    probe = None
            else:
                probe = None
                events.append(("dropped", beat))

        else:
            events.append(("malformed", beat))
    return events
