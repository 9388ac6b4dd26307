"""Bit-exact reference model of the Satun-WF wall filter."""

import random
from dataclasses import dataclass

import numpy as np

ANGLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
GAIN_CORRECTION = 39797


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    half = 1 << (bits - 1)
    return max(-half, min(half - 1, value))


# estimator

def estimate(x):
    a = np.array([s[0] for s in x], dtype=np.int64)
    b = np.array([s[1] for s in x], dtype=np.int64)
    r1_re = int(a[1:] @ a[:-1] + b[1:] @ b[:-1])
    r1_im = int(b[1:] @ a[:-1] - a[1:] @ b[:-1])
    r0 = int(a @ a + b @ b)
    return r1_re, r1_im, r0


# tissue phase

def cordic_vec(r1_re, r1_im):
    if r1_re == 0 and r1_im == 0:
        return 0

    # fold
    if r1_re < 0:
        u, v, z = -r1_re, -r1_im, 32768
    else:
        u, v, z = r1_re, r1_im, 0

    # normalize
    w = u | (v ^ (v >> 36))
    p = max(w.bit_length() - 1, 0)
    s = 14 - p
    if s >= 0:
        x, y = u << s, v << s
    else:
        x, y = u >> -s, v >> -s

    # vectoring
    for i in range(12):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE[i]
        x, y = wrap(x, 18), wrap(y, 18)
    return z & 0xFFFF


# regression order

def order_select(r0, thresholds):
    r0s = r0 >> 4
    return sum(1 for t in thresholds if r0s >= t)


# mixing

def rotate_sample(a, b, psi):
    q, r = psi >> 14, psi & 0x3FFF
    X, Y = [(a, b), (-b, a), (-a, -b), (b, -a)][q]
    X, Y, z = 4 * X, 4 * Y, wrap(r, 16)

    for i in range(14):
        if z >= 0:
            X, Y, z = X - (Y >> i), Y + (X >> i), z - ANGLE[i]
        else:
            X, Y, z = X + (Y >> i), Y - (X >> i), z + ANGLE[i]
        X, Y, z = wrap(X, 20), wrap(Y, 20), wrap(z, 16)

    y_re = (X * GAIN_CORRECTION + (1 << 16)) >> 17
    y_im = (Y * GAIN_CORRECTION + (1 << 16)) >> 17
    return wrap(y_re, 18), wrap(y_im, 18)


def rotate(x, theta):
    y = []
    phi = 0
    for a, b in x:
        y.append(rotate_sample(a, b, (65536 - phi) & 0xFFFF))
        phi = (phi + theta) & 0xFFFF
    return y


# projection

def project(y, basis, num_basis):
    n = len(y)
    y_re = np.array([s[0] for s in y], dtype=np.int64)
    y_im = np.array([s[1] for s in y], dtype=np.int64)
    c = []
    for k in range(num_basis):
        b = np.array(basis[k][:n], dtype=np.int64)
        c_re = saturate((int(y_re @ b) + (1 << 14)) >> 15, 20)
        c_im = saturate((int(y_im @ b) + (1 << 14)) >> 15, 20)
        c.append((c_re, c_im))
    return c


# reconstruction

def reconstruct(y, c, basis, order):
    b = np.array([row[:len(y)] for row in basis[:order + 1]], dtype=np.int64)
    c_re = np.array([ck[0] for ck in c[:order + 1]], dtype=np.int64)
    c_im = np.array([ck[1] for ck in c[:order + 1]], dtype=np.int64)
    fit_re = c_re @ b
    fit_im = c_im @ b
    z = []
    for n, (y_re, y_im) in enumerate(y):
        e_re = y_re - ((int(fit_re[n]) + (1 << 14)) >> 15)
        e_im = y_im - ((int(fit_im[n]) + (1 << 14)) >> 15)
        z.append((saturate((e_re + 1) >> 1, 16), saturate((e_im + 1) >> 1, 16)))
    return z


# basis

def legendre_basis(n, num_basis):
    t = np.arange(n) - (n - 1) / 2
    q, r = np.linalg.qr(np.vander(t, num_basis, increasing=True))
    q = q * np.sign(np.diag(r))
    scaled = np.clip(np.floor(q.T * 32768 + 0.5), -32768, 32767).astype(np.int64)
    basis = np.zeros((num_basis, 16), dtype=np.int64)
    basis[:, :n] = scaled
    return basis.tolist()


@dataclass
class Config:
    pulses: int = 16
    gates: int = 96
    thresholds: list = None
    basis: list = None
    num_basis: int = 3
    enable: bool = True

    def __post_init__(self):
        if self.thresholds is None:
            self.thresholds = [0xFFFFFFFF] * (self.num_basis - 1)
        if self.basis is None:
            self.basis = legendre_basis(self.pulses, self.num_basis)


def filter_ensemble(x, cfg):
    r1_re, r1_im, r0 = estimate(x)
    theta = cordic_vec(r1_re, r1_im)
    order = order_select(r0, cfg.thresholds)
    y = rotate(x, theta)
    c = project(y, cfg.basis, cfg.num_basis)
    return reconstruct(y, c, cfg.basis, order), theta, order


# corner turn

def read_order(n, g):
    m = 2 * g
    return [p * m + c for c in range(m) for p in range(n)]


def addresses(n, g, k):
    m = 2 * g
    last = n * m - 1

    def sequence(stride):
        return [i * stride % last for i in range(last)] + [last]

    return sequence(pow(m, k, last)), sequence(pow(m, k + 1, last))


def corner_turn_run(n, g, groups=4, stall_seed=None):
    """Run the in-place transpose under both ordering rules and return the
    number of edges taken, or None if an ensemble read back a wrong sample,
    a read order broke the next group's write order, or the schedule locked.
    With a stall seed, reads and writes are each held off on random edges."""
    m = 2 * g
    length = n * m
    order = read_order(n, g)
    sequences = [addresses(n, g, k) for k in range(groups)]
    for k in range(groups - 1):
        if sequences[k + 1][0] != sequences[k][1]:
            return None
    stalls = random.Random(stall_seed) if stall_seed is not None else None

    memory = {}
    written = [0] * groups
    read = [0] * groups
    kw = kr = 0
    edges = 0
    while kr < groups:
        # both decisions see only the issuing registers before the edge
        j = read[kr]
        read_ok = j % n != 0 or written[kr] > (n - 1) * m + j // n
        write_ok = kw < groups and (kw == 0 or read[kw - 1] > written[kw])
        if not (read_ok or write_ok):
            return None
        edges += 1
        if stalls:
            read_ok = read_ok and stalls.random() >= 0.3
            write_ok = write_ok and stalls.random() >= 0.3

        if read_ok:
            if memory.get(sequences[kr][1][j]) != (kr, order[j]):
                return None
            read[kr] += 1
            kr += read[kr] == length

        if write_ok:
            i = written[kw]
            memory[sequences[kw][0][i]] = (kw, i)
            written[kw] += 1
            kw += written[kw] == length
    return edges


def corner_turn_check(pairs=None, groups=4):
    if pairs is None:
        pairs = [(n, g) for n in range(8, 17) for g in range(1, 97)]
    return [(n, g) for n, g in pairs
            if corner_turn_run(n, g, groups) is None
            or corner_turn_run(n, g, groups, stall_seed=97 * n + g) is None]


# stream framing

def _leave(group, sof, cfg, transfers):
    n, m = cfg.pulses, 2 * cfg.gates
    for c in range(m):
        if (n - 1) * m + c >= len(group):
            break
        z, theta, order = filter_ensemble([group[p * m + c] for p in range(n)], cfg)
        tuser = theta | order << 16 | int(sof and c == 0) << 18
        for p, (z_re, z_im) in enumerate(z):
            transfers.append(((z_im & 0xFFFF) << 16 | (z_re & 0xFFFF), int(p == n - 1), tuser))


def filter_stream_info(samples, cfg):
    """Return (transfers, framing errors) for a list of (tdata, tlast, tuser)
    input transfers, starting in the discard state."""
    transfers = []
    errors = 0
    if not cfg.enable:
        return transfers, errors
    g = cfg.gates
    length = 2 * cfg.pulses * g
    group = None
    sof = False

    for tdata, tlast, tuser in samples:
        sample = (wrap(tdata & 0xFFFF, 16), wrap(tdata >> 16 & 0xFFFF, 16))

        # frame start inside a group ends it, and the sample starts the next frame
        if group and tuser:
            errors += 1
            _leave(group, sof, cfg, transfers)
            group = None

        if group is None:
            if not tuser:
                continue
            group = []
        if not group:
            sof = bool(tuser)

        # tlast on the last gate of every firing only
        if bool(tlast) != (len(group) % g == g - 1):
            errors += 1
            _leave(group, sof, cfg, transfers)
            group = None
            continue

        group.append(sample)
        if len(group) == length:
            _leave(group, sof, cfg, transfers)
            group = []

    # ensembles already written at the end of the input still leave
    if group:
        _leave(group, sof, cfg, transfers)
    return transfers, errors


def filter_stream(samples, cfg):
    return filter_stream_info(samples, cfg)[0]
