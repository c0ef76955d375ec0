# Reference model self-test

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gourami_model as gm

rng = np.random.default_rng(2026)
failures = []
figures = {}


def check(name, function):
    print(f"[run ] {name}", flush=True)
    try:
        function()
    except AssertionError as error:
        failures.append(name)
        print(f"[FAIL] {name}: {error}", flush=True)
        return
    print(f"[pass] {name}", flush=True)


def report(key, value):
    figures[key] = value
    print(f"       {key} = {value}", flush=True)


def expect_rejection(name, function):
    try:
        function()
    except AssertionError as error:
        print(f"       rejected as intended ({name}): {error}", flush=True)
        return
    raise AssertionError(f"{name} was accepted")


def identity_set():
    return [gm.identity_word(k) for k in range(128)]


def compare_vectors(expected, actual, tolerance):
    difference = np.max(np.abs(np.asarray(expected) - np.asarray(actual)))
    assert difference <= tolerance, f"vectors differ by {difference} > {tolerance}"
    return difference


# Number formats

def test_number_formats():
    assert gm.rnd(5, 1) == 3 and gm.rnd(-5, 1) == -2 and gm.rnd(-6, 1) == -3
    assert gm.rnd(7, 0) == 7 and gm.rnd(8191, 13) == 1 and gm.rnd(4095, 13) == 0
    assert gm.sat16(40000) == 32767 and gm.sat16(-40000) == -32768
    assert gm.sat24(1 << 23) == (1 << 23) - 1 and gm.usat24(-1) == 0
    assert gm.usat24(1 << 24) == (1 << 24) - 1
    assert gm.bitrev8(1) == 128 and gm.bitrev8(0x0F) == 0xF0 and gm.bitrev8(0x96) == 0x69
    assert gm.square(-8192) == 8191 and gm.square(8191) == 8190 and gm.square(-91) == 1
    assert gm.TWIDDLE_RE[0] == 16384 and gm.TWIDDLE_IM[64] == -16384
    assert gm.TWIDDLE_RE[32] == 11585 and gm.TWIDDLE_IM[32] == -11585


# Forward engine

def test_forward_engine():
    worst_frame = 0.0
    for _ in range(200):
        samples = rng.integers(-8192, 8192, 256)
        re, im = gm.forward_frame(samples)
        z_re, z_im = gm.fft_engine(re, im, "forward")
        bins_re, bins_im = gm.positions_to_bins(z_re, z_im)
        ideal = np.fft.fft(re + 1j * im) / 256
        worst_frame = max(worst_frame, np.max(np.abs(bins_re - ideal.real)),
                          np.max(np.abs(bins_im - ideal.imag)))
    report("forward_error_lsb_sample_frames", round(float(worst_frame), 3))
    assert worst_frame <= 3.0

    worst_complex = 0.0
    for _ in range(200):
        re = rng.integers(-23000, 23000, 256)
        im = rng.integers(-23000, 23000, 256)
        z_re, z_im = gm.fft_engine(re, im, "forward")
        bins_re, bins_im = gm.positions_to_bins(z_re, z_im)
        ideal = np.fft.fft(re + 1j * im) / 256
        worst_complex = max(worst_complex, np.max(np.abs(bins_re - ideal.real)),
                            np.max(np.abs(bins_im - ideal.imag)))
    report("forward_error_lsb_complex_frames", round(float(worst_complex), 3))
    assert worst_complex <= 3.0

    # Check the observation tag against the forward tag
    adc = rng.integers(-8192, 8192, 256)
    frame = gm.observation_frame(adc)
    observed = gm.fft_engine(*frame, "observe")
    forward = gm.fft_engine(*frame, "forward")
    assert np.array_equal(observed[0], forward[0]) and np.array_equal(observed[1], forward[1])


def test_impulse_exact():
    re = np.zeros(256, dtype=np.int64)
    im = np.zeros(256, dtype=np.int64)
    re[0] = 25600
    im[0] = -12800
    z_re, z_im = gm.fft_engine(re, im, "forward")
    assert np.all(z_re == 100) and np.all(z_im == -50)

    # Reject a corrupted copy of the exact answer
    corrupted = z_re.copy()
    corrupted[gm.bitrev8(37)] += 1
    compare_vectors(np.full(256, 100), z_re, 0)
    expect_rejection("corrupted impulse spectrum",
                     lambda: compare_vectors(np.full(256, 100), corrupted, 0))

    # Check the inverse impulse and the position order
    re = np.zeros(256, dtype=np.int64)
    im = np.zeros(256, dtype=np.int64)
    re[0] = 1000
    out_re, out_im = gm.fft_engine(re, im, "inverse")
    assert np.all(out_re == 250) and np.all(out_im == 0)
    re[0] = 0
    re[4] = 4096
    out_re, out_im = gm.fft_engine(re, im, "forward")
    bins_re, bins_im = gm.positions_to_bins(out_re, out_im)
    ideal = np.fft.fft(re) / 256
    compare_vectors(ideal.real, bins_re, 1)
    compare_vectors(ideal.imag, bins_im, 1)


def test_inverse_engine():
    worst = 0.0
    for _ in range(100):
        spectrum = rng.integers(-2000, 2000, 256) + 1j * rng.integers(-2000, 2000, 256)
        out_re, out_im = gm.fft_engine(spectrum.real.astype(np.int64),
                                       spectrum.imag.astype(np.int64), "inverse")
        bins_re, bins_im = gm.positions_to_bins(out_re, out_im)
        ideal = np.fft.ifft(spectrum) * 64
        worst = max(worst, np.max(np.abs(bins_re - ideal.real)),
                    np.max(np.abs(bins_im - ideal.imag)))
    report("inverse_engine_error_lsb", round(float(worst), 3))
    assert worst <= 64


# Round trip through the identity spectral unit

def test_round_trip():
    worst_kept = 0
    worst_all = 0
    worst_position = 0
    for _ in range(200):
        samples = rng.integers(-8192, 8192, 256)
        z_re, z_im = gm.fft_engine(*gm.forward_frame(samples), "forward")
        bank, y_natural = gm.spectral(z_re, z_im, identity_set(), [None] * 32, False, 0)
        assert y_natural == gm.inverse_frame(bank)
        y, _ = gm.inverse_transform(y_natural)
        error = np.abs(y - samples)
        worst_kept = max(worst_kept, int(error[gm.OVERLAP:].max()))
        if error.max() > worst_all:
            worst_all = int(error.max())
            worst_position = int(error.argmax())
    report("round_trip_error_lsb_kept_positions", worst_kept)
    report("round_trip_error_lsb_all_positions", worst_all)
    report("round_trip_worst_position", worst_position)
    assert worst_kept <= 32


def test_spectral_probe_added():
    t = np.arange(256)
    samples = np.round(3000 * np.cos(2 * np.pi * 24 * t / 256 + 0.3)).astype(np.int64)
    z_re, z_im = gm.fft_engine(*gm.forward_frame(samples), "forward")
    zr, zi = gm.positions_to_bins(z_re, z_im)
    coefficients = identity_set()
    coefficients[48] = gm.pack_coefficients(8192, 0, 4096, -2048)
    table = [None] * 32
    table[3] = (48, 1, 1500, -700)
    table[5] = (48, 1, 9999, 9999)
    bank, _ = gm.spectral(z_re, z_im, coefficients, table, True, 3)

    # Recompute bin 48 from its parts
    (xr, xi), (x2r, x2i) = gm.separate(zr, zi, 48)
    pr, pi = gm.rotate_probe(1500, -700, 48, 3)
    expected_re = gm.sat16(gm.rnd(8192 * xr + 4096 * x2r + 2048 * x2i, 13) + pr)
    expected_im = gm.sat16(gm.rnd(8192 * xi + 4096 * x2i - 2048 * x2r, 13) + pi)
    assert gm.unpack16(bank[48]) == (expected_re, expected_im)
    assert gm.unpack16(bank[128 + 48]) == (x2r, x2i)
    assert abs(x2r) + abs(x2i) > 100

    # Check the rotation at a few blocks
    assert gm.rotate_probe(1000, 0, 8, 5) == (1000, 0)
    assert gm.rotate_probe(1000, 0, 12, 1) == (-1000, 0)
    assert gm.rotate_probe(1000, 0, 2, 1) == (0, -1000)
    assert gm.rotate_probe(1000, 0, 2, 3) == (0, 1000)
    assert gm.rotate_probe(1000, 0, 1, 1) == (707, -707)
    assert gm.rotate_probe(1000, 0, 1, 3) == (-707, -707)
    assert gm.rotate_probe(1000, 0, 1, 9) == gm.rotate_probe(1000, 0, 1, 1)

    # Leave probes out while disabled
    bank_off, _ = gm.spectral(z_re, z_im, coefficients, table, False, 3)
    assert gm.unpack16(bank_off[48]) != gm.unpack16(bank[48])


# Full chain

def test_run_blocks_identity():
    blocks = 24
    samples = rng.integers(-8192, 8192, blocks * 224)
    output = gm.run_blocks(samples, {"blocks": blocks})
    assert len(output) == blocks * 224
    worst = int(np.max(np.abs(output - samples)))
    report("identity_chain_error_lsb", worst)
    report("identity_chain_error_rms_lsb", round(float(np.sqrt(np.mean((output - samples) ** 2))), 3))
    assert worst <= 32

    # Load half gain to take effect at block 10
    half = {k: gm.pack_coefficients(4096, 0, 0, 0) for k in range(1, 128)}
    half[0] = gm.pack_coefficients(4096, 0, 4096, 0)
    output = gm.run_blocks(samples, {"blocks": blocks, "coefficients": [(10, half)]})
    before = output[:10 * 224] - samples[:10 * 224]
    after = output[10 * 224:] - samples[10 * 224:] / 2
    report("half_gain_error_lsb", float(np.max(np.abs(after))))
    assert np.max(np.abs(before)) <= 32 and np.max(np.abs(after)) <= 32


def probe_phases(output, k):
    phases = []
    amplitudes = []
    for n in range(len(output) // 224):
        t = np.arange(224 * n, 224 * n + 224)
        omega = 2 * np.pi * k / 256
        basis = np.stack([np.cos(omega * t), np.sin(omega * t)], axis=1)
        (a, b), *_ = np.linalg.lstsq(basis, output[224 * n:224 * n + 224].astype(float), rcond=None)
        phases.append(math.atan2(-b, a))
        amplitudes.append(math.hypot(a, b))
    return np.array(phases), np.array(amplitudes)


def seam_jumps(output, k):
    phases, amplitudes = probe_phases(output, k)
    jumps = np.angle(np.exp(1j * np.diff(phases)))
    return np.degrees(np.max(np.abs(jumps))), amplitudes


def measure_probe(k, blocks=16):
    samples = np.zeros(blocks * 224, dtype=np.int64)
    config = {
        "blocks": blocks,
        "probe_enable": True,
        "probes": [(0, 7, k, 1, 9000, -4000)],
    }
    return seam_jumps(gm.run_blocks(samples, config), k)


def test_probe_continuity():
    for k, kind in ((13, "odd"), (12, "even"), (16, "multiple_of_8")):
        jump, amplitudes = measure_probe(k)
        report(f"probe_seam_jump_deg_bin{k}_{kind}", round(float(jump), 4))
        report(f"probe_amplitude_bin{k}", round(float(np.mean(amplitudes)), 1))
        assert jump < 0.5, f"bin {k} jumps {jump} degrees"
        assert abs(np.mean(amplitudes) - 0.5 * math.hypot(9000, 4000)) < 8

    # Reject a probe that is not rotated
    original = gm.rotate_probe
    gm.rotate_probe = lambda ar, ai, k, n: (ar, ai)
    try:
        jump, _ = measure_probe(12)
        report("probe_seam_jump_deg_bin12_unrotated", round(float(jump), 2))

        def continuity():
            assert jump < 0.5, f"unrotated bin 12 jumps {jump:.1f} degrees"
        expect_rejection("unrotated probe", continuity)
    finally:
        gm.rotate_probe = original


# Reciprocal

def test_recip():
    # Sweep every mantissa, since the error depends on m only
    m = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    seg = (m >> 19) & 0xF
    t = (m >> 7) & 0xFFF
    r0 = np.array(gm.RECIP_R0, dtype=np.int64)
    slope = np.array(gm.RECIP_S, dtype=np.int64)
    r = r0[seg] - gm.rnd(slope[seg] * t, 12)
    relative = r.astype(float) * m.astype(float) / 2.0 ** 38 - 1.0
    report("recip_max_relative_error", float(np.max(np.abs(relative))))
    report("recip_mean_relative_error", float(np.mean(relative)))
    assert np.max(np.abs(relative)) < 2e-3

    # Cross-check the scalar function
    for p in list(rng.integers(64, 1 << 24, 20000)) + [64, 65, (1 << 24) - 1, 1 << 23]:
        p = int(p)
        mantissa, e = gm.recip(p)
        seg_index = ((p << (23 - e)) >> 19) & 0xF
        assert mantissa == r[(p << (23 - e)) - (1 << 23)], p
        assert abs(mantissa * p / 2.0 ** (15 + e) - 1) < 2e-3
        assert 0 <= seg_index < 16 and e == p.bit_length() - 1
    assert gm.recip(1 << 23) == (32768, 23)


# Averager

def test_averager_update_unit():
    words = [gm.pack24(100000, -50000), gm.pack24(0, 0), gm.pack24(100000, 0)]
    identity = gm.pack_coefficients(8192, 0, 0, 0)

    # Check G1 through step 6 with a full step
    h1r, h1i, h2r, h2i = gm.unpack_coefficients(gm.averager_update(words, identity, 0))
    assert abs(h1r - 8192) <= 8 and abs(h1i - 4096) <= 8 and h2r == 0 and h2i == 0

    # Skip a weak bin
    weak = [gm.pack24(10, 0), gm.pack24(0, 0), gm.pack24(63, 500)]
    assert gm.averager_update(weak, identity, 4) is None

    # Accumulate one block by hand
    bank = [0] * 256
    bank[1] = gm.pack16(1000, -200)
    bank[129] = gm.pack16(50, 30)
    o_re = np.zeros(256, dtype=np.int64)
    o_im = np.zeros(256, dtype=np.int64)
    o_re[gm.bitrev8(1)] = 700
    o_im[gm.bitrev8(1)] = 300
    acc = gm.averager_accumulate(gm.new_accumulators(), (o_re, o_im), bank)
    (c1r, c1i), (c2r, c2i), p1, p2 = gm.accumulator_fields([acc[0][1], acc[1][1], acc[2][1]])
    assert (c1r, c1i) == (gm.rnd(700 * 1000 - 300 * 200, 12), gm.rnd(300 * 1000 + 700 * 200, 12))
    assert (c2r, c2i) == (gm.rnd(700 * 50 + 300 * 30, 12), gm.rnd(300 * 50 - 700 * 30, 12))
    assert p1 == gm.rnd(1000 ** 2 + 200 ** 2, 12) and p2 == gm.rnd(50 ** 2 + 30 ** 2, 12)
    assert all(acc[0][k] == 0 for k in range(2, 128))

    # Saturate the powers
    for _ in range(40):
        bank[1] = gm.pack16(32767, 32767)
        gm.averager_accumulate(acc, (o_re, o_im), bank)
    assert (acc[2][1] >> 24) == (1 << 24) - 1


def test_coefficient_store():
    store = gm.CoefficientStore()
    assert store.read(0) == gm.pack_coefficients(8192, 0, 8192, 0)
    assert store.read(5) == gm.pack_coefficients(8192, 0, 0, 0)
    word_a = gm.pack_coefficients(1, 2, 3, 4)
    word_b = gm.pack_coefficients(5, 6, 7, 8)
    word_c = gm.pack_coefficients(9, 10, 11, 12)

    # Hold writes until a committed boundary
    store.configure(5, word_a)
    assert store.read(5) == gm.identity_word(5)
    assert not store.boundary()
    store.commit()
    assert store.boundary()
    assert store.read(5) == word_a and store.read(6) == gm.identity_word(6)

    # Keep an unwritten word over a swap
    store.update(7, word_b)
    store.commit()
    store.boundary()
    store.commit()
    store.boundary()
    assert store.read(5) == word_a and store.read(7) == word_b

    # Let a configuration write win in either order
    assert store.update(9, word_b)
    store.configure(9, word_c)
    store.configure(10, word_c)
    assert not store.update(10, word_b)
    store.commit()
    store.boundary()
    assert store.read(9) == word_c and store.read(10) == word_c

    # Clear the configured bits at the swap
    assert store.update(10, word_b)
    store.commit()
    store.boundary()
    assert store.read(10) == word_b


# Packets

def test_packets():
    assert gm.encode_sample_beat(-1, 1) == (1 << 14) | 0x3FFF
    assert gm.encode_register_write(0x001, 0xBEEF) == 0x8001BEEF
    beats = gm.encode_coefficient_packet(100, 0x1111_2222_3333_4444)
    assert beats == [0x90641111, 0x94642222, 0x98643333, 0x9C644444]
    probe = gm.encode_probe_packet(15, 90, 1, -2, 300)
    assert probe == [0xA00FFFFE, 0xA40F012C, 0xA80F805A]

    stream = [gm.encode_sample_beat(-8192, 8191)]
    stream += beats[:2] + [gm.encode_sample_beat(5, -5)] + beats[2:]
    stream += probe + [gm.encode_register_write(0x000, 0x0447)]
    events = gm.parse_beats(stream)
    assert events == [("sample", -8192), ("sample", 8191), ("sample", 5), ("sample", -5),
                      ("coefficient", 100, 0x1111_2222_3333_4444),
                      ("probe", 15, 90, 1, -2, 300), ("register", 0, 0x0447)]

    # Drop broken packets
    shuffled = [beats[0], beats[2], beats[1], beats[3]]
    assert [e[0] for e in gm.parse_beats(shuffled)] == ["dropped", "dropped", "dropped"]
    other_bin = gm.encode_coefficient_packet(101, 0)
    assert not any(e[0] == "coefficient" for e in gm.parse_beats(beats[:3] + other_bin[3:]))
    assert gm.parse_beats([probe[0] | (3 << 26)])[0][0] == "malformed"
    assert gm.parse_beats(gm.encode_probe_packet(40, 1, 1, 0, 0))[0][0] == "malformed"
    assert gm.parse_beats([0x5000_0000])[0][0] == "malformed"
    assert gm.parse_beats([gm.encode_register_write(0x003, 1)])[0][0] == "malformed"


# Specification findings

def test_halving_range():
    before = gm.range_events["halving"]
    z_re = np.zeros(256, dtype=np.int64)
    z_im = np.zeros(256, dtype=np.int64)
    table = [(10, 1, 32767, 0), (118, 1, -32768, 0)] + [None] * (gm.PROBE_COUNT - 2)
    _, y_natural = gm.spectral(z_re, z_im, identity_set(), table, True, 0)
    assert y_natural[10][0] == 32767 and y_natural[138][0] == -32768
    gm.fft_engine([v[0] for v in y_natural], [v[1] for v in y_natural], "inverse")
    events = gm.range_events["halving"] - before
    report("inverse_halving_values_out_of_range", events)
    assert events > 0


# Closed loop

LINK = 0.8 * np.exp(1j * np.pi / 6)
LINK_DELAY = 24
BAND = (20, 108)


def band_stream(length, rms, low, high):
    spectrum = np.zeros(length // 2 + 1, dtype=complex)
    first = low * length // 256
    last = high * length // 256
    spectrum[first:last] = np.exp(2j * np.pi * rng.random(last - first))
    signal = np.fft.irfft(spectrum, length)
    return np.round(signal * rms / np.std(signal)).astype(np.int64)


def link_kernel():
    # Build a delayed in-band gain of 0.8 at 30 degrees with a windowed Hilbert filter
    taps = np.arange(-LINK_DELAY, LINK_DELAY + 1)
    hilbert = np.where(taps % 2 == 1, 2 / (np.pi * np.where(taps == 0, 1, taps)), 0.0)
    hilbert *= np.hamming(len(taps))
    kernel = abs(LINK) * (math.cos(np.angle(LINK)) * (taps == 0) - math.sin(np.angle(LINK)) * hilbert)
    return kernel


def observe_stream(n, chain):
    # Start the window 32 samples before the block, late by the link delay as OBS_DELAY would
    kernel = link_kernel()
    start = 224 * n - 32 + LINK_DELAY
    stream = np.array(chain.output, dtype=float)
    lead = 2 * LINK_DELAY + 32
    padded = np.concatenate([np.zeros(lead), stream])
    window = []
    for t in range(start, start + 256):
        index = t + lead
        segment = padded[index - 2 * LINK_DELAY:index + 1][::-1]
        window.append(float(np.dot(kernel, segment)))
    return np.clip(np.round(window), -8192, 8191).astype(np.int64)


def observe_frame(n, chain):
    frame = np.asarray(chain.frames[n], dtype=float)
    spectrum = np.fft.fft(frame)
    gain = np.ones(256, dtype=complex)
    gain[1:128] = LINK
    gain[129:] = np.conj(LINK)
    gain[0] = gain[128] = abs(LINK)
    return np.clip(np.round(np.fft.ifft(spectrum * gain).real), -8192, 8191).astype(np.int64)


def kernel_response(k):
    taps = np.arange(2 * LINK_DELAY + 1) - LINK_DELAY
    return complex(np.sum(link_kernel() * np.exp(-2j * np.pi * k * taps / 256)))


def closed_loop(observe, label, blocks, response):
    samples = band_stream(blocks * 224, 1500, *BAND)
    config = {"blocks": blocks, "avg_length": 2, "step": 2}
    _, history, store = gm.run_closed_loop(samples, config, observe)
    errors = []
    phases = []
    second = []
    for k in range(BAND[0] + 2, BAND[1] - 2):
        h1r, h1i, h2r, h2i = gm.unpack_coefficients(store.read(k))
        h1 = (h1r + 1j * h1i) / 8192
        target = 1 / response(k)
        errors.append(abs(h1) / abs(target) - 1)
        phases.append(np.degrees(np.angle(h1 / target)))
        second.append(abs(h2r + 1j * h2i) / 8192)
    report(f"closed_loop_{label}_updates", len(history))
    settled = None
    for index, (block, words) in enumerate(history):
        worst = 0.0
        for k in range(BAND[0] + 2, BAND[1] - 2):
            h1r, h1i, _, _ = gm.unpack_coefficients(words[k])
            worst = max(worst, abs((h1r + 1j * h1i) / 8192 * response(k) - 1))
        if worst < 0.01 and settled is None:
            settled = (index + 1, block)
        if worst >= 0.01:
            settled = None
    report(f"closed_loop_{label}_settled_within_1pct_at_update_and_block", settled)
    report(f"closed_loop_{label}_h1_gain_error_max", round(float(np.max(np.abs(errors))), 5))
    report(f"closed_loop_{label}_h1_phase_error_deg_max", round(float(np.max(np.abs(phases))), 3))
    report(f"closed_loop_{label}_h2_max", round(float(np.max(second)), 5))
    written_outside = [k for k in range(1, 10) if store.read(k) != gm.identity_word(k)]
    assert not written_outside, f"bins outside the band were written: {written_outside}"
    return errors, phases


def test_closed_loop_frame():
    errors, phases = closed_loop(observe_frame, "ideal_window", 200, lambda k: LINK)
    assert np.max(np.abs(errors)) < 0.01 and np.max(np.abs(phases)) < 0.6


def test_closed_loop_stream():
    errors, phases = closed_loop(observe_stream, "stream_window", 200, kernel_response)
    assert np.max(np.abs(errors)) < 0.05 and np.max(np.abs(phases)) < 3


SECOND_ORDER = 0.05
GUARD_BINS = range(8, 40)


def observe_second_order(n, chain):
    frame = np.asarray(chain.frames[n], dtype=float)
    observed = 0.8 * frame + SECOND_ORDER * frame * frame / 8192
    return np.clip(np.round(observed), -8192, 8191).astype(np.int64)


def test_closed_loop_second_order():
    # Put the signal in mid-band, so x squared lands in the probed guard bins
    blocks = 3000
    samples = np.clip(band_stream(blocks * 224, 2500, 60, 100), -8192, 8191)
    probes = [(0, entry, k, 1, 200, 0) for entry, k in enumerate(GUARD_BINS)]
    # The study of the law probes all 32 guard bins, more than the built table holds
    config = {"blocks": blocks, "avg_length": 6, "step": 2, "probe_count": len(GUARD_BINS),
              "probe_enable": True, "probes": probes}
    _, history, store = gm.run_closed_loop(samples, config, observe_second_order)

    # Compare with the H2 at which the observed x squared term vanishes
    target = -SECOND_ORDER * 1.25 ** 2 / 0.8
    gains = []
    second = []
    for k in list(GUARD_BINS)[2:-2]:
        h1r, h1i, h2r, h2i = gm.unpack_coefficients(store.read(k))
        gains.append(abs((h1r + 1j * h1i) / 8192 * 0.8 - 1))
        second.append((h2r + 1j * h2i) / 8192)
    second = np.array(second)
    report("second_order_updates", len(history))
    report("second_order_target_h2", round(target * 8192))
    report("second_order_guard_h1_error_max", round(float(np.max(gains)), 4))
    report("second_order_guard_h2_mean", str(np.round(np.mean(second) * 8192, 1)))
    report("second_order_guard_h2_spread_median", round(float(np.median(np.abs(second / target - 1))), 3))
    assert np.max(gains) < 0.05
    assert abs(np.mean(second) / target - 1) < 0.25
    assert np.max(np.abs(second)) < 3 * abs(target)


def c1_words(values):
    return [gm.pack24(int(round(v.real)), int(round(v.imag))) for v in values]


def phasor_slope(phasor):
    return np.degrees(np.angle(complex(*phasor)))


def test_delay_phasor():
    k = np.arange(128)
    amplitude = 2.0 ** rng.uniform(8, 22, 128)
    for delay in (-7.5, -3.0, -1.0, -0.5, 0.0, 0.37, 1.0, 4.6, 7.5):
        theta = 2 * np.pi * delay / 256
        values = amplitude * np.exp(1j * (theta * k + 0.3))
        phasor = gm.delay_phasor(c1_words(values))
        error = phasor_slope(phasor) + np.degrees(theta)
        report(f"delay_phasor_slope_error_deg_per_bin_at_{delay:+.2f}", round(float(error), 5))
        assert abs(error) < 0.004, f"slope off by {error} degrees per bin at delay {delay}"
        assert abs(abs(complex(*phasor)) / 32768 - 1) < 1e-4

    # Fall back to the identity without coherent neighbours
    lone = np.zeros(128, dtype=complex)
    lone[40] = 3e6
    lone[41] = 1e3j
    assert gm.delay_phasor(c1_words(lone)) == (32768, 0)
    assert gm.delay_phasor([0] * 128) == (32768, 0)

    # Check that an estimate of the wrong sign is caught
    values = amplitude * np.exp(2j * np.pi * 1.0 * k / 256)
    phasor = gm.delay_phasor(c1_words(values))

    def wrong_sign():
        error = -phasor_slope(phasor) + 360 * 1.0 / 256
        assert abs(error) < 0.004, f"slope off by {error} degrees per bin"
    expect_rejection("conjugated phasor", wrong_sign)


def test_rotator_drift():
    worst_gain = 0.0
    worst_phase = 0.0
    for delay in np.linspace(-7.9, 7.9, 41):
        theta = 2 * np.pi * delay / 256
        values = 2.0 ** 20 * np.exp(1j * theta * np.arange(128))
        phasors = gm.rotator_phasors(gm.delay_phasor(c1_words(values)))
        last = complex(*phasors[127]) / 32768
        worst_gain = max(worst_gain, abs(abs(last) - 1))
        worst_phase = max(worst_phase, abs(np.degrees(np.angle(last * np.exp(1j * theta * 127)))))
        assert max(max(abs(zr), abs(zi)) for zr, zi in phasors) < 65536
    report("rotator_bin127_gain_error_max", round(worst_gain, 6))
    report("rotator_bin127_phase_error_deg_max", round(worst_phase, 4))
    assert worst_gain < 0.004 and worst_phase < 0.5


def shift_kernel(offset):
    taps = np.arange(-LINK_DELAY, LINK_DELAY + 1)
    return taps, np.sinc(taps - offset) * np.hamming(len(taps))


def observe_shifted(offset):
    # Window whole or fractional samples late against the block, through the link of gain 0.8 at 30 degrees
    _, kernel = shift_kernel(offset)

    def observe(n, chain):
        frame = np.asarray(chain.output, dtype=float)
        start = 224 * n - 32
        lead = LINK_DELAY + 32
        padded = np.concatenate([np.zeros(lead), frame, np.zeros(lead + 256)])
        window = [float(np.dot(kernel[::-1], padded[t + lead - LINK_DELAY:t + lead + LINK_DELAY + 1]))
                  for t in range(start, start + 256)]
        spectrum = np.fft.fft(window)
        gain = np.ones(256, dtype=complex)
        gain[1:128] = LINK
        gain[129:] = np.conj(LINK)
        gain[0] = gain[128] = abs(LINK)
        return np.clip(np.round(np.fft.ifft(spectrum * gain).real), -8192, 8191).astype(np.int64)
    return observe


def shifted_response(offset):
    # Take the kernel's response without its delay, which the update leaves out of H1
    taps, kernel = shift_kernel(offset)
    return lambda k: LINK * complex(np.sum(kernel * np.exp(-2j * np.pi * k * (taps - offset) / 256)))


def test_closed_loop_window_offsets():
    # Every offset must reach the inverse link, with the delay left out of H1. Three samples
    # outside the block add noise to every bin, so that offset gets a wider bar.
    for offset, gain_bar, phase_bar in ((-1.0, 0.05, 3), (-0.5, 0.05, 3), (0.5, 0.05, 3), (1.0, 0.05, 3),
                                        (3.0, 0.1, 6)):
        label = f"window_{offset:+.1f}"
        errors, phases = closed_loop(observe_shifted(offset), label, 200, shifted_response(offset))
        assert np.max(np.abs(errors)) < gain_bar and np.max(np.abs(phases)) < phase_bar, label


# Sets of four observations: tones alone in sets 0 and 1, wideband in sets 2
# to 11, then two tone-only sets for each wideband one. In set 15 OBS_DELAY
# moves by 8 samples with the link, which clears the kept mark, and in set 18
# the write count steps one ahead, which moves the residual delay from -0.1
# to 0.9 samples. Tone-only sets write, turned by the identity, only while no
# kept set has passed since the start or since the change of OBS_DELAY.
KEPT_TONES = (90, 97, 104)
KEPT_DELAY_BLOCK = 8 * 15 + 2
KEPT_MOVE_BLOCK = 8 * 18 + 2
KEPT_WRITTEN_SETS = (0, 1, 2, 11, 14, 16, 17, 20, 23)
KEPT_SKIPPED_SETS = (12, 13, 15, 18, 19, 21, 22)


def kept_set_kind(block):
    s = block // 8
    if s < 2:
        return "tones"
    return "wide" if s < 12 or (s - 12) % 3 == 2 else "tones"


def kept_commit_block(s):
    # Set s completes in period 8s + 8 and swaps in five periods later
    return 8 * s + 13


def kept_run():
    blocks = 8 * 25
    wide = band_stream(blocks * 224, 1500, *BAND)
    t = np.arange(blocks * 224)
    tones = sum(np.cos(2 * np.pi * k * t / 256 + k) for k in KEPT_TONES) * 1500 / np.sqrt(1.5)
    samples = np.array([wide[i] if kept_set_kind(i // 224) == "wide" else round(tones[i])
                        for i in range(blocks * 224)], dtype=np.int64)
    early, late = observe_shifted(0.1), observe_shifted(-0.9)

    def observe(n, chain):
        return late(n, chain) if n >= KEPT_MOVE_BLOCK else early(n, chain)
    config = {"blocks": blocks, "avg_length": 2, "step": 2, "window_moves": {KEPT_MOVE_BLOCK: 1},
              "delay_changes": {KEPT_DELAY_BLOCK: 8}}
    _, history, _ = gm.run_closed_loop(samples, config, observe)

    # Take the worst tone bin after each commit of the tone-only part
    worst = 0.0
    for block, words in history:
        if block < 8 * 12:
            continue
        response = shifted_response(-0.9 if block > KEPT_MOVE_BLOCK else 0.1)
        for k in KEPT_TONES:
            h1r, h1i, _, _ = gm.unpack_coefficients(words[k])
            worst = max(worst, abs((h1r + 1j * h1i) / 8192 * response(k) - 1))
    return worst, {block for block, _ in history}


def tone_bins_within_bar(worst):
    assert worst < 0.1, f"tone bins off by {worst:.3f} after a tone-only set"


def test_kept_mark_closed_loop():
    worst, commits = kept_run()
    report("kept_mark_tone_bin_error_max", round(worst, 4))
    tone_bins_within_bar(worst)

    # Check which sets write
    written = [s for s in KEPT_WRITTEN_SETS if kept_commit_block(s) in commits]
    skipped = [s for s in KEPT_SKIPPED_SETS if kept_commit_block(s) not in commits]
    report("kept_mark_sets_written", written)
    report("kept_mark_sets_skipped", skipped)
    assert written == list(KEPT_WRITTEN_SETS), f"sets {written} wrote, not all of {KEPT_WRITTEN_SETS}"
    assert skipped == list(KEPT_SKIPPED_SETS), f"sets {skipped} wrote nothing, not all of {KEPT_SKIPPED_SETS}"

    # Reject tone-only sets that write, turned by the identity, after a kept set
    original = gm.failing_set_writes
    gm.failing_set_writes = lambda kept: True
    try:
        worst, _ = kept_run()
    finally:
        gm.failing_set_writes = original
    report("kept_mark_tone_bin_error_max_failing_sets_written", round(worst, 4))
    expect_rejection("failing sets written after a kept set", lambda: tone_bins_within_bar(worst))

    # Reject a mark that the change of OBS_DELAY leaves set
    original = gm.DELAY_NEAR
    gm.DELAY_NEAR = 8
    try:
        _, commits = kept_run()
    finally:
        gm.DELAY_NEAR = original

    def set_16_writes():
        assert kept_commit_block(16) in commits, "set 16 wrote nothing after the change of OBS_DELAY"
    expect_rejection("kept mark left after a change of OBS_DELAY by 8", set_16_writes)


def test_weak_bin_estimate():
    link = 0.8 * np.exp(1j * np.pi / 6)
    for magnitude in (128, 2048):
        bank = [0] * 256
        bank[5] = gm.pack16(magnitude, 0)
        o_re = np.zeros(256, dtype=np.int64)
        o_im = np.zeros(256, dtype=np.int64)
        o_re[gm.bitrev8(5)] = round((link * magnitude).real)
        o_im[gm.bitrev8(5)] = round((link * magnitude).imag)
        acc = gm.new_accumulators()
        for _ in range(16):
            gm.averager_accumulate(acc, (o_re, o_im), bank)

        # Read G1 back through a full step from identity, H1' = 2 - G1
        word = gm.averager_update([acc[0][5], acc[1][5], acc[2][5]], gm.identity_word(5), 0)
        h1r, h1i, _, _ = gm.unpack_coefficients(word)
        gain = 2 - (h1r + 1j * h1i) / 8192
        error = abs(gain) / abs(link) - 1
        phase = np.degrees(np.angle(gain / link))
        report(f"g1_gain_error_y{magnitude}_16_blocks", round(float(error), 4))
        report(f"g1_phase_error_deg_y{magnitude}_16_blocks", round(float(phase), 2))
        if magnitude == 2048:
            assert abs(error) < 0.002 and abs(phase) < 0.1


def main():
    tests = [
        ("number formats", test_number_formats),
        ("forward engine against numpy", test_forward_engine),
        ("impulse exact and corrupted vector rejected", test_impulse_exact),
        ("inverse engine against numpy", test_inverse_engine),
        ("round trip through identity coefficients", test_round_trip),
        ("probe added after the coefficients", test_spectral_probe_added),
        ("identity chain and coefficient load", test_run_blocks_identity),
        ("probe phase continuity", test_probe_continuity),
        ("reciprocal", test_recip),
        ("averager arithmetic", test_averager_update_unit),
        ("coefficient store", test_coefficient_store),
        ("configuration packets", test_packets),
        ("halving stage range", test_halving_range),
        ("closed loop, ideal window", test_closed_loop_frame),
        ("closed loop, stream window", test_closed_loop_stream),
        ("closed loop, second-order link", test_closed_loop_second_order),
        ("gain estimate of a weak bin", test_weak_bin_estimate),
        ("delay phasor", test_delay_phasor),
        ("rotator drift over the bins", test_rotator_drift),
        ("closed loop, window off by whole and fractional samples", test_closed_loop_window_offsets),
        ("closed loop, tone-only sets with and without a kept set", test_kept_mark_closed_loop),
    ]
    for name, function in tests:
        check(name, function)
    print()
    print("figures:")
    for key, value in figures.items():
        print(f"  {key} = {value}")
    print(f"range events: {gm.range_events}")
    if failures:
        print(f"FAILED: {', '.join(failures)}")
        sys.exit(1)
    print(f"PASSED: {len(tests)} tests")


if __name__ == "__main__":
    main()
