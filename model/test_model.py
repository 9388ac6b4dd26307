"""Checks of the reference model against floating point and the corner-turn rules."""

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import satun_wf_model as wf  # noqa: E402

TURN = 65536


def phase_error(theta, angle):
    d = (theta - angle * TURN / (2 * math.pi)) % TURN
    return min(d, TURN - d)


def random_samples(rng, count, amplitude=32767):
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
            for _ in range(count)]


# constants

def test_tables():
    assert wf.ANGLE == [round(TURN * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(14)]
    gain = np.prod([math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(14)])
    assert wf.GAIN_CORRECTION == round(2 ** 17 / (2 * gain))


# estimator

def test_estimate_exact():
    rng = random.Random(1)
    for n in (8, 13, 16):
        x = random_samples(rng, n)
        xc = [complex(a, b) for a, b in x]
        r1 = sum(xc[i] * xc[i - 1].conjugate() for i in range(1, n))
        r0 = sum(abs(a) ** 2 for a in xc)
        assert wf.estimate(x) == (int(r1.real), int(r1.imag), int(round(r0)))
    full = [(-32768, -32768)] * 16
    assert wf.estimate(full) == (15 * 2 ** 31, 0, 2 ** 35)


# tissue phase

def test_theta_random():
    rng = random.Random(2)
    worst = 0
    for _ in range(4000):
        scale = rng.choice([1, 20, 3000, 2 ** 22, 15 * 2 ** 31])
        re, im = rng.randint(-scale, scale), rng.randint(-scale, scale)
        if re == 0 and im == 0:
            continue
        worst = max(worst, phase_error(wf.cordic_vec(re, im), math.atan2(im, re)))
    assert worst <= 8, worst


def test_theta_half_axes():
    for magnitude in (1, 7, 40000, 15 * 2 ** 31):
        for re, im, expected in ((magnitude, 0, 0), (0, magnitude, 16384),
                                 (-magnitude, 0, 32768), (0, -magnitude, 49152)):
            assert phase_error(wf.cordic_vec(re, im), expected * 2 * math.pi / TURN) <= 8
    assert phase_error(wf.cordic_vec(-1000, 1), math.atan2(1, -1000)) <= 8


def test_theta_degenerate():
    assert wf.cordic_vec(0, 0) == 0
    assert abs(wf.cordic_vec(0, -1) - 49152) <= 8


# regression order

def test_order_select():
    thresholds = [100, 1000]
    assert wf.order_select(16 * 100 - 1, thresholds) == 0
    assert wf.order_select(16 * 100, thresholds) == 1
    assert wf.order_select(16 * 1000, thresholds) == 2
    assert wf.order_select(2 ** 35, [0xFFFFFFFF, 0xFFFFFFFF]) == 0
    assert wf.order_select(2 ** 35, [0, 1 << 31]) == 2
    assert wf.order_select(0, [0xFFFFFFFF, 0xFFFFFFFF]) == 0


# mixing

def rotation_errors(rng, amplitude, count):
    for _ in range(count):
        a, b = random_samples(rng, 1, amplitude)[0]
        psi = rng.randrange(TURN)
        expected = 2 * complex(a, b) * np.exp(2j * np.pi * psi / TURN)
        y_re, y_im = wf.rotate_sample(a, b, psi)
        yield max(abs(y_re - expected.real), abs(y_im - expected.imag)), abs(expected)


def test_rotate_small_samples():
    rng = random.Random(3)
    worst = max(error for error, _ in rotation_errors(rng, 100, 4000))
    assert worst <= 3, worst


def test_rotate_unbiased():
    rng = random.Random(12)
    errors = []
    for _ in range(4000):
        a, b = random_samples(rng, 1, 100)[0]
        psi = rng.randrange(TURN)
        expected = 2 * complex(a, b) * np.exp(2j * np.pi * psi / TURN)
        y_re, y_im = wf.rotate_sample(a, b, psi)
        errors += [y_re - expected.real, y_im - expected.imag]
    assert abs(np.mean(errors)) <= 0.1 and np.std(errors) <= 0.8


def test_rotate_full_scale():
    # the angle table's rounding leaves up to 3.6 units of phase after 14 iterations
    rng = random.Random(4)
    for error, magnitude in rotation_errors(rng, 32767, 4000):
        assert error <= 3 + magnitude * 3.6 * 2 * math.pi / TURN, (error, magnitude)


def test_rotate_sequence():
    rng = random.Random(5)
    for theta in (0, 1, 16384, 40000, 65535):
        x = random_samples(rng, 16, 100)
        y = wf.rotate(x, theta)
        for n, ((a, b), (y_re, y_im)) in enumerate(zip(x, y)):
            expected = 2 * complex(a, b) * np.exp(-2j * np.pi * n * theta / TURN)
            assert abs(y_re - expected.real) <= 3 and abs(y_im - expected.imag) <= 3


# basis

def test_legendre_basis():
    for n in range(8, 17):
        basis = wf.legendre_basis(n, 4)
        assert basis[0][:n] == [math.floor(32768 / math.sqrt(n) + 0.5)] * n
        assert all(value == 0 for row in basis for value in row[n:])
        b = np.array(basis)[:, :n] / 32768
        assert np.allclose(b @ b.T, np.eye(4), atol=2e-4)
        assert basis[1][n - 1] > 0 and basis[2][0] > 0 and basis[3][n - 1] > 0


# regression against floating point

def test_reconstruct_against_polyfit():
    rng = random.Random(6)
    for n in range(8, 17):
        basis = wf.legendre_basis(n, 4)
        t = np.arange(n)
        for order in range(4):
            for _ in range(20):
                y = random_samples(rng, n, 30000)
                z = wf.reconstruct(y, wf.project(y, basis, 4), basis, order)
                for part in (0, 1):
                    v = np.array([s[part] for s in y], dtype=float)
                    expected = (v - np.polyval(np.polyfit(t, v, order), t)) / 2
                    assert np.max(np.abs(np.array([s[part] for s in z]) - expected)) <= 2


def test_order_zero_removes_mean():
    rng = random.Random(7)
    for n in (8, 11, 16):
        cfg = wf.Config(pulses=n, gates=1, thresholds=[0xFFFFFFFF, 0xFFFFFFFF])
        x = random_samples(rng, n, 10000)
        y = wf.rotate(x, wf.cordic_vec(*wf.estimate(x)[:2]))
        z, _, order = wf.filter_ensemble(x, cfg)
        assert order == 0
        mean = np.mean([complex(*s) for s in y])
        for (z_re, z_im), (y_re, y_im) in zip(z, y):
            assert abs(z_re - (y_re - mean.real) / 2) <= 2
            assert abs(z_im - (y_im - mean.imag) / 2) <= 2


def test_tone_is_removed():
    rng = random.Random(8)
    for n in (8, 16):
        cfg = wf.Config(pulses=n, gates=1)
        for _ in range(100):
            amplitude = rng.uniform(1000, 23000)
            step, start = rng.uniform(-math.pi, math.pi), rng.uniform(0, 2 * math.pi)
            x = [(round(amplitude * math.cos(start + step * i)),
                  round(amplitude * math.sin(start + step * i))) for i in range(n)]
            z, theta, _ = wf.filter_ensemble(x, cfg)
            assert phase_error(theta, step) <= 8
            assert max(max(abs(a), abs(b)) for a, b in z) < 0.01 * amplitude


# saturation

def test_projection_saturates():
    flat = [[32767] * 16]
    assert wf.project([(92000, -92000)] * 16, flat, 1) == [(524287, -524288)]
    assert wf.project([(-92000, 0)] * 16, [[-32768] * 16], 1) == [(524287, 0)]
    assert wf.project([(16000, 0)] * 16, flat, 1) == [(256000 - 8, 0)]


def test_reconstruction_saturates():
    zero = [[0] * 16]
    y = [(92000, -92000), (65534, -65536), (65535, -65537), (-3, 3)]
    z = wf.reconstruct(y, [(0, 0)], zero, 0)
    assert z == [(32767, -32768), (32767, -32768), (32767, -32768), (-1, 2)]
    big_fit = wf.reconstruct([(0, 0)], [(524287, -524288)], [[32767]], 0)
    assert big_fit == [(-32768, 32767)]


def test_zero_basis_passes_input():
    cfg = wf.Config(pulses=8, gates=1, basis=[[0] * 16] * 3, thresholds=[0, 0])
    x = [(32767, 32767)] + [(0, 0)] * 7
    z, theta, order = wf.filter_ensemble(x, cfg)
    assert (theta, order) == (0, 2)
    y = wf.rotate(x, 0)
    assert y[0] == (65529, 65539)
    assert z == [(wf.saturate((a + 1) >> 1, 16), wf.saturate((b + 1) >> 1, 16)) for a, b in y]
    assert z[0] == (32765, 32767)


# corner turn

def test_corner_turn_example():
    write0, read0 = wf.addresses(8, 1, 0)
    assert write0 == list(range(16))
    assert read0 == list(range(0, 16, 2)) + list(range(1, 15, 2)) + [15]
    assert wf.addresses(8, 1, 1)[1][:6] == [0, 4, 8, 12, 1, 5]
    assert wf.read_order(8, 1)[:9] == [0, 2, 4, 6, 8, 10, 12, 14, 1]


def corner_turn_pairs():
    if os.environ.get("SATUN_WF_ALL_SHAPES"):
        return [(n, g) for n in range(8, 17) for g in range(1, 97)]
    return [(8, 1), (8, 2), (9, 5), (12, 37), (16, 1), (16, 96), (13, 64)]


def test_corner_turn():
    assert wf.corner_turn_check(corner_turn_pairs()) == []


def test_corner_turn_full_rate():
    for n, g in corner_turn_pairs():
        m = 2 * g
        assert wf.corner_turn_run(n, g) == (n - 1) * m + 1 + 4 * n * m


# stream framing

def make_stream(rng, n, g, groups):
    samples, x = [], []
    for k in range(groups):
        for i in range(2 * n * g):
            a, b = random_samples(rng, 1)[0]
            x.append((a, b))
            samples.append(((b & 0xFFFF) << 16 | (a & 0xFFFF), int(i % g == g - 1), int(k == 0 and i == 0)))
    return samples, x


def expected_ensembles(x, cfg, first_group, columns, sof):
    n, m = cfg.pulses, 2 * cfg.gates
    transfers = []
    base = first_group * n * m
    for c in columns:
        z, theta, order = wf.filter_ensemble([x[base + p * m + c] for p in range(n)], cfg)
        tuser = theta | order << 16 | int(sof and c == 0) << 18
        transfers += [((zi & 0xFFFF) << 16 | (zr & 0xFFFF), int(p == n - 1), tuser)
                      for p, (zr, zi) in enumerate(z)]
    return transfers


def test_stream_clean():
    rng = random.Random(9)
    cfg = wf.Config(pulses=8, gates=3, thresholds=[1 << 20, 1 << 26])
    samples, x = make_stream(rng, 8, 3, 2)
    transfers, errors = wf.filter_stream_info([(0, 1, 0)] * 5 + samples, cfg)
    assert errors == 0
    assert transfers == (expected_ensembles(x, cfg, 0, range(6), True)
                         + expected_ensembles(x, cfg, 1, range(6), False))
    assert wf.filter_stream(samples, wf.Config(pulses=8, gates=3, enable=False)) == []


def test_stream_tlast_error():
    rng = random.Random(10)
    cfg = wf.Config(pulses=8, gates=3)
    samples, x = make_stream(rng, 8, 3, 2)
    e = 7 * 6 + 2
    bad = samples[:e] + [(samples[e][0], 0, 0)] + samples[e + 1:]
    transfers, errors = wf.filter_stream_info(bad, cfg)
    assert errors == 1
    assert transfers == expected_ensembles(x, cfg, 0, range(2), True)


def test_stream_tuser_error():
    rng = random.Random(11)
    cfg = wf.Config(pulses=8, gates=3)
    samples, x = make_stream(rng, 8, 3, 2)
    e = 7 * 6 + 3
    restart, x_restart = make_stream(rng, 8, 3, 1)
    transfers, errors = wf.filter_stream_info(samples[:e] + restart, cfg)
    assert errors == 1
    assert transfers == (expected_ensembles(x, cfg, 0, range(3), True)
                         + expected_ensembles(x_restart, cfg, 0, range(6), True))


if __name__ == "__main__":
    failed = 0
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_")]
    for name, check in tests:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
