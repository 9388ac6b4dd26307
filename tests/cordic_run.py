#!/usr/bin/env python3
"""Runs the unit test of wf_cordic_vec: vectors from the reference model, then Verilator."""

import argparse
import math
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from satun_wf_model import cordic_vec  # noqa: E402

LOW = -(1 << 35)
HIGH = (1 << 35) - 1


def clamp(value):
    return max(LOW, min(HIGH, value))


def corner_cases():
    cases = []

    # zero, unit vectors and tiny values
    for re in range(-8, 9):
        for im in range(-8, 9):
            cases.append((re, im))

    # half-axes, at each power of two and its neighbours
    for k in range(36):
        for m in ((1 << k) - 1, 1 << k, (1 << k) + 1):
            for re, im in ((m, 0), (-m, 0), (0, m), (0, -m)):
                cases.append((clamp(re), clamp(im)))

    # full scale in each component
    scale = [LOW, LOW + 1, -1, 0, 1, HIGH - 1, HIGH]
    for re in scale:
        for im in scale:
            cases.append((re, im))

    # powers of two in both components
    for j in range(36):
        for k in range(36):
            for sre in (1, -1):
                for sim in (1, -1):
                    cases.append((clamp(sre * (1 << j)), clamp(sim * (1 << k))))

    # largest and smallest u and v for each leading-one position p, from either side of the fold
    for p in range(36):
        top = (1 << (p + 1)) - 1
        for u, v in ((top, top), (top, -top - 1), (1 << p, 0), (0, -top - 1), (0, 1 << p),
                     (1 << p, -(1 << p) - 1), (1 << p, -(1 << p)), (top, (1 << p) - 1)):
            cases.append((clamp(u), clamp(v)))
            cases.append((clamp(-u), clamp(-v)))

    # leading one at bit 14 exactly, so that the normalization does not shift
    rng = random.Random(14)
    cases += [(1 << 14, 0), ((1 << 15) - 1, (1 << 15) - 1), (0, -(1 << 15)), (0, -(1 << 14) - 1),
              (0, -(1 << 14)), (-(1 << 14), 0), (-(1 << 15) + 1, 1 << 14), ((1 << 14) - 1, (1 << 14) - 1)]
    for _ in range(2000):
        big = rng.randrange(1 << 14, 1 << 15)
        small = rng.randrange(0, 1 << 15)
        re, im = (big, small) if rng.random() < 0.5 else (small, big)
        re = -re if rng.random() < 0.5 else re
        im = -im - 1 if rng.random() < 0.5 else im
        cases.append((re, im))

    return cases


def random_cases(count, seed):
    rng = random.Random(seed)
    cases = []
    for n in range(count):
        kind = n % 3
        if kind == 0:
            # uniform over the whole 36-bit range
            cases.append((rng.randint(LOW, HIGH), rng.randint(LOW, HIGH)))
        elif kind == 1:
            # each component of its own bit length
            parts = []
            for _ in range(2):
                bits = rng.randint(0, 35)
                value = rng.randrange(1 << bits, 1 << (bits + 1)) if bits else rng.randint(0, 1)
                parts.append(clamp(-value if rng.random() < 0.5 else value))
            cases.append(tuple(parts))
        else:
            # a random angle at a random scale
            radius = 2.0 ** rng.uniform(0.0, 35.0)
            angle = rng.uniform(-math.pi, math.pi)
            cases.append((clamp(round(radius * math.cos(angle))), clamp(round(radius * math.sin(angle)))))
    return cases


def write_vectors(path, cases, seed):
    rng = random.Random(seed + 1)
    with open(path, "w") as out:
        for re, im in cases:
            gap = 4 if rng.random() < 0.75 else rng.randint(5, 8)
            side = rng.randrange(8)
            theta = cordic_vec(re, im)
            out.write(f"{gap:02x} {re & 0xFFFFFFFFF:09x} {im & 0xFFFFFFFFF:09x} {side:x} {theta:04x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "wf_cordic_vec.sv"))
    parser.add_argument("--out", default=str(ROOT / "build" / "cordic"))
    parser.add_argument("--count", type=int, default=200000, help="random vectors besides the corner cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    corners = corner_cases()
    cases = corners + random_cases(args.count, args.seed)
    vectors = out / "vectors.hex"
    write_vectors(vectors, cases, args.seed)
    print(f"{len(corners)} corner cases and {args.count} random vectors in {vectors}")

    build = [
        "verilator", "--binary", "--timing", "--assert", "-j", str(args.jobs),
        "--top-module", "cordic_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--Mdir", str(out / "obj"),
        str(Path(args.rtl).resolve()), str(ROOT / "tests" / "cordic_tb.sv"),
    ]
    result = subprocess.run(build, cwd=out, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        print("CORDIC FAIL: build")
        return 1

    run = [str(out / "obj" / "Vcordic_tb"), f"+vectors={vectors}"]
    result = subprocess.run(run, cwd=out, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (out / "run.log").write_text(log)
    print(log.strip()[-4000:])
    lines = [line.strip() for line in log.splitlines()]
    passed = result.returncode == 0 and "CORDIC PASS" in lines and "CORDIC FAIL" not in lines \
        and "Assertion failed" not in log and "%Error" not in log
    print("cordic_run: PASS" if passed else "cordic_run: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
