#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases from the reference model."""

import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import satun_wf_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

# case file layout, in 64-bit words
HEADER_PAUSES = 256
HEADER_DATA = 1280
MAX_PAUSES = 512
MAX_WORDS = 32768
MAX_BASIS = 4

# the top's default NUM_BASIS, which the bench reads back from INFO
NUM_BASIS = 2


# samples and frames

def pack_sample(a, b):
    return (b & 0xFFFF) << 16 | (a & 0xFFFF)


def clip16(values):
    return np.clip(np.rint(values), -32768, 32767).astype(np.int64)


def group_samples(ensembles, pulses, gates, first):
    """Lays out 2G ensembles of N samples in firing order."""
    m = 2 * gates
    assert len(ensembles) == m
    transfers = []
    for i in range(pulses * m):
        pulse, column = divmod(i, m)
        a, b = ensembles[column][pulse]
        tlast = int(i % gates == gates - 1)
        tuser = int(first and i == 0)
        transfers.append((pack_sample(a, b), tlast, tuser))
    return transfers


def frame_samples(groups, pulses, gates):
    transfers = []
    for k, ensembles in enumerate(groups):
        transfers += group_samples(ensembles, pulses, gates, k == 0)
    return transfers


def echo_ensemble(rng, pulses, clutter=None):
    """Tissue echo with slow motion, a weaker flow echo and noise."""
    n = np.arange(pulses)
    if clutter is None:
        clutter = rng.choice([300.0, 3000.0, 12000.0, 22000.0])
    tissue = clutter * rng.uniform(0.5, 1.0) * np.exp(
        1j * (rng.uniform(-0.15, 0.15) * n + rng.uniform(0, 2 * np.pi)))
    flow = rng.uniform(50, 2500) * np.exp(
        1j * (rng.uniform(-np.pi, np.pi) * n + rng.uniform(0, 2 * np.pi)))
    noise = rng.normal(0, 40, pulses) + 1j * rng.normal(0, 40, pulses)
    x = tissue + flow + noise
    return list(zip(clip16(x.real).tolist(), clip16(x.imag).tolist()))


def random_ensemble(rng, pulses):
    a = rng.integers(-32768, 32768, pulses)
    b = rng.integers(-32768, 32768, pulses)
    return list(zip(a.tolist(), b.tolist()))


def phase_ensemble(pulses, amplitude, step, start=0.0):
    n = np.arange(pulses)
    x = amplitude * np.exp(1j * (step * n + start))
    return list(zip(clip16(x.real).tolist(), clip16(x.imag).tolist()))


def pair_ensemble(pulses, r1):
    """x[0] = 1 and x[1] = r1, so that R1 equals r1 exactly."""
    x = [(0, 0)] * pulses
    x[0] = (1, 0)
    x[1] = r1
    return x


def boundary_ensemble(rng, pulses, target):
    """Random samples whose R0 >> 4 equals target exactly, the last one solved from a sum of two squares."""
    while True:
        scale = np.sqrt(0.9 * 16 * target / (2 * (pulses - 1)))
        x = [(int(v), int(w)) for v, w in zip(clip16(rng.normal(0, scale, pulses - 1)),
                                             clip16(rng.normal(0, scale, pulses - 1)))]
        partial = sum(a * a + b * b for a, b in x)
        for rest in range(16 * target - partial, 16 * target - partial + 16):
            if not 0 < rest < 2 * 32767 * 32767:
                break
            for a in rng.integers(0, min(32768, math.isqrt(rest) + 1), 400).tolist():
                b = math.isqrt(rest - a * a)
                if a * a + b * b == rest and b < 32768:
                    last = (a if rng.random() < 0.5 else -a, b if rng.random() < 0.5 else -b)
                    x.insert(int(rng.integers(0, pulses)), last)
                    assert model.estimate(x)[2] >> 4 == target
                    return x


def echo_groups(rng, pulses, gates, count):
    return [[echo_ensemble(rng, pulses) for _ in range(2 * gates)] for _ in range(count)]


def frame_r0s(groups, pulses):
    return [model.estimate(e)[2] >> 4 for ensembles in groups for e in ensembles]


def spread_thresholds(groups, pulses):
    r0s = np.array(frame_r0s(groups, pulses))
    return [int(np.percentile(r0s, 35)), int(np.percentile(r0s, 75))]


# case files

def expected(inputs, cfg):
    return model.filter_stream(inputs, cfg)


def pause_table(inputs, cfg, pauses):
    """Output count and framing-error flag reached at each pause index."""
    table = []
    errors_before = 0
    for index in pauses:
        transfers, errors = model.filter_stream_info(inputs[:index], cfg)
        table.append((index, len(transfers), int(errors > errors_before)))
        errors_before = errors
    return table


def write_case(name, description, cfg, inputs, outputs=None, pauses=(), aux=None):
    if outputs is None:
        outputs = expected(inputs, cfg)
    table = pause_table(inputs, cfg, pauses)
    assert len(table) <= MAX_PAUSES
    assert HEADER_DATA + len(inputs) + len(outputs) <= MAX_WORDS

    header = [0] * HEADER_PAUSES
    header[0] = cfg.pulses
    header[1] = cfg.gates
    header[2] = len(inputs)
    header[3] = len(outputs)
    header[4] = cfg.num_basis
    header[5] = len(table)
    for k, value in enumerate(cfg.thresholds):
        header[8 + k] = value & 0xFFFFFFFF
    for k in range(cfg.num_basis):
        for n in range(16):
            header[16 + 16 * k + n] = cfg.basis[k][n] & 0xFFFF
    for slot, value in (aux or {}).items():
        assert 80 <= slot < HEADER_PAUSES
        header[slot] = value & 0xFFFFFFFFFFFFFFFF

    lines = [f"// generated by tests/gen_cases.py from model/satun_wf_model.py: {description}"]
    lines.append("@0")
    lines += [f"{word:016x}" for word in header]
    if table:
        lines.append(f"@{HEADER_PAUSES:x}")
        for index, count, flag in table:
            lines.append(f"{index:016x}")
            lines.append(f"{flag << 32 | count:016x}")
    lines.append(f"@{HEADER_DATA:x}")
    for tdata, tlast, tuser in inputs:
        lines.append(f"{tuser << 33 | tlast << 32 | tdata:016x}")
    for tdata, tlast, tuser in outputs:
        lines.append(f"{tuser << 33 | tlast << 32 | tdata:016x}")

    with open(os.path.join(CASES, name + ".hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return outputs


def config(pulses, gates, thresholds=None, basis=None):
    # cases are written for up to three basis vectors and cut to NUM_BASIS
    if thresholds is not None:
        thresholds = list(thresholds)[:NUM_BASIS - 1]
    if basis is not None:
        basis = [list(row) for row in basis[:NUM_BASIS]]
    return model.Config(pulses=pulses, gates=gates, thresholds=thresholds, basis=basis,
                        num_basis=NUM_BASIS)


# workload and full-rate cases

def workload_cases(rng):
    groups = echo_groups(rng, 16, 96, 4)
    cfg = config(16, 96, spread_thresholds(groups, 16))
    write_case("workload", "N = 16, G = 96, four groups of tissue, flow and noise echoes",
               cfg, frame_samples(groups, 16, 96))


def rate_cases(rng):
    for pulses, gates, count in [(8, 1, 50), (8, 2, 25), (8, 96, 3), (16, 1, 50), (16, 2, 25)]:
        groups = echo_groups(rng, pulses, gates, count)
        cfg = config(pulses, gates, spread_thresholds(groups, pulses))
        write_case(f"rate_n{pulses}_g{gates}", f"N = {pulses}, G = {gates}, {count} groups in one frame",
                   cfg, frame_samples(groups, pulses, gates))


def backpressure_cases(rng):
    for pulses, gates, count in [(8, 2, 16), (16, 3, 6), (11, 5, 4), (8, 1, 40)]:
        groups = []
        for _ in range(count):
            groups.append([echo_ensemble(rng, pulses) if rng.random() < 0.7 else random_ensemble(rng, pulses)
                           for _ in range(2 * gates)])
        cfg = config(pulses, gates, spread_thresholds(groups, pulses))
        write_case(f"bp_n{pulses}_g{gates}", f"N = {pulses}, G = {gates}, {count} groups for back pressure",
                   cfg, frame_samples(groups, pulses, gates))


def latency_cases(rng):
    for pulses, gates in [(8, 1), (16, 1), (8, 3), (16, 2)]:
        groups = echo_groups(rng, pulses, gates, 2)
        cfg = config(pulses, gates, spread_thresholds(groups, pulses))
        write_case(f"lat_n{pulses}_g{gates}", f"N = {pulses}, G = {gates}, two groups for the latency bound",
                   cfg, frame_samples(groups, pulses, gates))


# frames separated by idle gaps

def gap_cases(rng):
    pulses, gates = 8, 1
    sweep = 101
    reloads = 16
    frames = [echo_groups(rng, pulses, gates, 1) for _ in range(sweep + reloads)]
    thresholds_a = spread_thresholds([g for f in frames for g in f], pulses)
    thresholds_b = [thresholds_a[1], 0]
    inputs, outputs = [], []
    for f, groups in enumerate(frames):
        reloaded = f >= sweep and f % 2 == 1
        cfg = config(pulses, gates, thresholds_b if reloaded else thresholds_a)
        samples = frame_samples(groups, pulses, gates)
        inputs += samples
        outputs += expected(samples, cfg)
    cfg = config(pulses, gates, thresholds_a)
    aux = {80: sweep, 81: thresholds_b[0], 82: thresholds_b[1]}
    write_case("gap_n8_g1", "one-group frames at N = 8, G = 1 with idle gaps and threshold reloads",
               cfg, inputs, outputs, aux=aux)


# estimator, CORDIC, order and saturation corners

def axis_ensembles(pulses):
    full_re = [(-32768, -32768)] * pulses
    alternate = [(-32768, -32768) if n % 2 == 0 else (32767, 32767) for n in range(pulses)]
    turn_up = [(-32768, 0), (0, -32768), (32767, 0), (0, 32767)]
    turn_down = [(-32768, 0), (0, 32767), (32767, 0), (0, -32768)]
    spike = [(0, 0)] * pulses
    spike[5] = (3000, -2000)
    return [
        [(1000, 0)] * pulses,
        [(1000 if n % 2 == 0 else -1000, 0) for n in range(pulses)],
        [[(1000, 0), (0, 1000), (-1000, 0), (0, -1000)][n % 4] for n in range(pulses)],
        [[(1000, 0), (0, -1000), (-1000, 0), (0, 1000)][n % 4] for n in range(pulses)],
        spike,
        [(0, 0)] * pulses,
        pair_ensemble(pulses, (0, -1)),
        pair_ensemble(pulses, (-1000, 1)),
        pair_ensemble(pulses, (-1000, -1)),
        pair_ensemble(pulses, (1, -1000)),
        pair_ensemble(pulses, (-1, 0)),
        pair_ensemble(pulses, (0, 1)),
        pair_ensemble(pulses, (-1, -1)),
        pair_ensemble(pulses, (1, 0)),
        full_re,
        alternate,
        [turn_up[n % 4] for n in range(pulses)],
        [turn_down[n % 4] for n in range(pulses)],
        [(32767, -32768)] * pulses,
        [(-32768, 32767)] * pulses,
        pair_ensemble(pulses, (16384, 0)),
        pair_ensemble(pulses, (16383, 0)),
        pair_ensemble(pulses, (0, -16384)),
        pair_ensemble(pulses, (0, -16385)),
        pair_ensemble(pulses, (-32768, 0)),
        pair_ensemble(pulses, (0, -32768)),
        pair_ensemble(pulses, (-32768, -32768)),
        pair_ensemble(pulses, (32767, 32767)),
        phase_ensemble(pulses, 20000, np.pi - 0.002),
        phase_ensemble(pulses, 20000, -np.pi + 0.002),
        phase_ensemble(pulses, 20000, -0.0005),
        phase_ensemble(pulses, 20000, 0.0005),
    ]


def arith_cases(rng):
    pulses, gates = 16, 8
    crafted = axis_ensembles(pulses)
    groups = [crafted[:16], crafted[16:32]]
    groups.append([phase_ensemble(pulses, rng.uniform(100, 32000), rng.uniform(-np.pi, np.pi),
                                  rng.uniform(0, 2 * np.pi)) for _ in range(16)])
    spike_r0s = model.estimate(crafted[4])[2] >> 4
    cfg = config(pulses, gates, [spike_r0s, 1 << 31])
    write_case("arith_n16_g8", "R1 on each half-axis, R1 = 0, small R1 near the axes, full scale at N = 16",
               cfg, frame_samples(groups, pulses, gates))

    # unnormalized basis drives both saturations
    pulses, gates = 8, 4
    basis = [[32767] * 16, [(-32768 if n % 2 else 32767) for n in range(16)],
             [(-32768 if n < 4 else 32767) for n in range(16)]]
    groups = [[random_ensemble(rng, pulses) for _ in range(8)] for _ in range(3)]
    groups.append(axis_ensembles(pulses)[14:22])
    cfg = config(pulses, gates, [0, 0], basis)
    write_case("arith_n8_g4", "unnormalized basis, order 2 everywhere, coefficient and output saturation",
               cfg, frame_samples(groups, pulses, gates))

    pulses, gates = 13, 3
    groups = echo_groups(rng, pulses, gates, 4)
    cfg = config(pulses, gates, spread_thresholds(groups, pulses))
    write_case("arith_n13_g3", "odd ensemble length N = 13 with a Legendre basis",
               cfg, frame_samples(groups, pulses, gates))

    # R0 >> 4 on each side of two odd thresholds, so that every bit of R0 and of the thresholds counts
    pulses, gates = 14, 6
    low = 2 * int(rng.integers(1 << 24, 1 << 26)) + 1
    high = 2 * int(rng.integers(1 << 27, 1 << 29)) + 1
    targets = [low - 1, low, high - 1, high]
    groups = [[boundary_ensemble(rng, pulses, targets[(12 * k + c) % 4]) for c in range(12)] for k in range(3)]
    cfg = config(pulses, gates, [low, high])
    write_case("arith_n14_g6", "R0 >> 4 one below and equal to each of two odd thresholds",
               cfg, frame_samples(groups, pulses, gates))

    # thresholds out of order and a basis that is not Legendre
    pulses, gates = 16, 2
    groups = echo_groups(rng, pulses, gates, 4)
    low, high = spread_thresholds(groups, pulses)
    basis = rng.integers(-20000, 20000, (3, 16)).tolist()
    cfg = config(pulses, gates, [high, low], basis)
    write_case("arith_n16_g2", "falling thresholds and a random basis",
               cfg, frame_samples(groups, pulses, gates))


# framing errors

def framing_cases(rng):
    pulses, gates = 8, 3
    m, length = 2 * gates, 2 * pulses * gates
    cfg = config(pulses, gates)
    cfg.thresholds = spread_thresholds(echo_groups(rng, pulses, gates, 4), pulses)[:NUM_BASIS - 1]

    def good(count):
        return frame_samples(echo_groups(rng, pulses, gates, count), pulses, gates)

    def garbage(count):
        return [(int(rng.integers(0, 1 << 32)), int(rng.integers(0, 2)), 0) for _ in range(count)]

    inputs, pauses = [], []

    # samples before the first frame start
    inputs += garbage(23)

    # tlast on a gate that is not the last, late in group 1
    frame = good(2)
    error = length + (pulses - 1) * m + 3
    assert error % gates != gates - 1
    tdata, _, tuser = frame[error]
    frame[error] = (tdata, 1, tuser)
    inputs += frame[:error + 1]
    pauses.append(len(inputs))
    inputs += garbage(17)

    # tlast missing on the last gate of a firing, early in group 0
    frame = good(1)
    error = 2 * gates - 1
    tdata, _, tuser = frame[error]
    frame[error] = (tdata, 0, tuser)
    inputs += frame[:error + 1]
    pauses.append(len(inputs))
    inputs += garbage(9)

    # frame start inside group 1, which starts the next frame of two groups
    frame = good(2)
    error = length + (pulses - 1) * m + 1
    inputs += frame[:error]
    restart = good(2)
    inputs += restart[:1]
    pauses.append(len(inputs))
    inputs += restart[1:]
    pauses.append(len(inputs))

    # tlast missing on the very last sample of a group
    frame = good(1)
    tdata, _, tuser = frame[length - 1]
    frame[length - 1] = (tdata, 0, tuser)
    inputs += frame
    pauses.append(len(inputs))
    inputs += garbage(5)

    # a good frame, then a second frame starting on a group boundary
    inputs += good(3)
    inputs += good(2)
    pauses.append(len(inputs))
    write_case("framing_n8_g3", "each kind of framing error mid-group, then good frames", cfg, inputs, pauses=pauses)

    # every sample carries tlast at G = 1
    pulses, gates = 9, 1
    cfg = config(pulses, gates, [0, 1 << 31])
    inputs, pauses = [], []
    frame = frame_samples(echo_groups(rng, pulses, gates, 2), pulses, gates)
    error = 2 * pulses * gates + 7
    tdata, _, tuser = frame[error]
    frame[error] = (tdata, 0, tuser)
    inputs += frame[:error + 1]
    pauses.append(len(inputs))
    inputs += frame_samples(echo_groups(rng, pulses, gates, 2), pulses, gates)
    pauses.append(len(inputs))
    write_case("framing_n9_g1", "missing tlast at G = 1, then a good frame", cfg, inputs, pauses=pauses)


# register writes with ensembles in flight

def config_cases(rng):
    pulses, gates = 16, 8
    length = 2 * pulses * gates
    groups = echo_groups(rng, pulses, gates, 4)
    cfg = config(pulses, gates, spread_thresholds(groups, pulses))
    inputs = frame_samples(groups, pulses, gates)
    disable = 2 * length + length // 4
    outputs = expected(inputs[:3 * length], cfg)
    write_case("config_n16_g8", "four groups, ENABLE falls in group 2 so that groups 0 to 2 leave",
               cfg, inputs, outputs, aux={80: disable})

    # samples ahead of the frame start are discarded after ENABLE rises
    pulses, gates = 9, 2
    groups = echo_groups(rng, pulses, gates, 3)
    cfg = config(pulses, gates, spread_thresholds(groups, pulses))
    lead = [(int(rng.integers(0, 1 << 32)), int(n % gates == gates - 1), 0) for n in range(11)]
    write_case("config_n9_g2", "eleven samples before a frame start, then the frame after the block is reconfigured",
               cfg, lead + frame_samples(groups, pulses, gates))


# resets in mid-traffic

def reset_cases(rng):
    pulses, gates = 12, 4
    groups = echo_groups(rng, pulses, gates, 6)
    thresholds = spread_thresholds(groups, pulses)
    cfg = config(pulses, gates, thresholds)
    write_case("reset_cut", "N = 12, G = 4, six groups that a reset cuts", cfg, frame_samples(groups, pulses, gates))

    groups = echo_groups(rng, pulses, gates, 4)
    cfg = config(pulses, gates, thresholds)
    write_case("reset_full", "N = 12, G = 4, four groups that must leave in full",
               cfg, frame_samples(groups, pulses, gates))


# ENABLE falling while the first samples of a group wait in the input buffer

def enable_cases(rng):
    pulses, gates = 11, 1
    length = 2 * pulses * gates
    groups = echo_groups(rng, pulses, gates, 5)
    cfg = config(pulses, gates, spread_thresholds(groups, pulses))
    write_case("enable_n11_g1", "N = 11, G = 1, five groups in one frame, ENABLE falls in group 4",
               cfg, frame_samples(groups, pulses, gates))

    # four groups, three samples of a fifth, then a frame start inside it and one group that ENABLE 0 drops
    frame = frame_samples(echo_groups(rng, pulses, gates, 5), pulses, gates)
    restart = frame_samples(echo_groups(rng, pulses, gates, 2), pulses, gates)
    start = 4 * length + 3
    kept = frame[:start] + restart[:length]
    outputs = expected(kept, cfg)
    write_case("enable_restart_n11_g1", "N = 11, G = 1, a frame start inside group 4 that waits for the restart "
               "while ENABLE falls", cfg, kept + restart[length:], outputs, aux={80: start})


def main():
    os.makedirs(CASES, exist_ok=True)
    # each family has its own generator, so that editing one leaves the others' files alone
    families = [workload_cases, rate_cases, backpressure_cases, latency_cases, gap_cases,
                arith_cases, framing_cases, config_cases, reset_cases, enable_cases]
    for number, family in enumerate(families):
        family(np.random.default_rng([20261223, number]))


if __name__ == "__main__":
    main()
