#!/usr/bin/env python3
"""Vectors for the prototype unit test: random final sums and the model's update and split pass.

Writes proto.hex into --out, one hex number a line:
  events
  per event: sweeps
    per sweep: bm, te, sh2, z0, ts, last, K, then K times (M0, M1, M2),
               then the expected count, 16 positions and 16 values of M0 >> 16 after the pass.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import vtx_arith as arith  # noqa: E402
import vtx_model as model  # noqa: E402

MASK40 = (1 << 40) - 1


def random_m0(rng, grow):
    pick = rng.random()
    if grow:
        return rng.randrange(1 << 20, 1 << 33)
    if pick < 0.1:
        return 0
    if pick < 0.16:
        return 0xFFFF << rng.randint(0, 17)
    if pick < 0.19:
        return rng.randrange(1, 1 << 40)
    return rng.randrange(1, 1 << rng.randrange(1, 34))


def random_m1(rng, m0, grow):
    pick = rng.random()
    if grow:
        pick = 0.2 + 0.6 * pick
    if pick < 0.1 or m0 == 0:
        return rng.randrange(-(1 << 39), 1 << 39)
    if arith.recip(m0)[0] == 1 << 15 and pick < 0.7:
        return tie_m1(rng, m0)
    if pick < 0.55:
        shift = rng.randint(-3, 3)
    elif pick < 0.9:
        shift = rng.randint(-60, 60)
    else:
        shift = rng.randint(-5000, 5000)
    jitter = rng.randint(-(m0 // 128), m0 // 128)
    value = (shift * m0) // 64 + jitter
    return max(-(1 << 39), min((1 << 39) - 1, value))


def tie_m1(rng, m0):
    """M1 whose product with R0 lies exactly half-way, for M0 = 0xFFFF << j, where R0 = 2^15."""
    r0, e0 = arith.recip(m0)
    assert r0 == 1 << 15 and e0 >= 6
    return (2 * rng.randint(-4, 4) + 1) << (e0 - 6)


def random_m2(rng, m0, sh2, ts, grow):
    pick = rng.random()
    if grow:
        factor = rng.uniform(0.9, 3.0)
    elif pick < 0.1 or m0 == 0:
        return rng.randrange(0, 1 << 40)
    elif pick < 0.3:
        factor = rng.uniform(0.999, 1.001)
    else:
        factor = rng.uniform(0.3, 3.0)
    value = int(ts * m0 * factor) >> sh2
    return max(0, min(MASK40, value))


def sweep_constants(rng, cutoff, cool):
    t = rng.randrange(1, 1 << rng.randrange(1, 33))
    bm, te, sh2 = arith.inverse_temperature(t)
    z0 = arith.gibbs(cutoff, bm, te)
    ts = arith.split_threshold(arith.next_temperature(t, cool))
    return bm, te, sh2, z0, ts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=40)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    words = [args.events]
    splits = 0
    full = 0
    for _ in range(args.events):
        # a third of the events are steered towards 16 prototypes
        grow = rng.random() < 0.35
        sweeps = rng.randint(12, 24) if grow else rng.randint(1, 14)
        cutoff = rng.randrange(0, 1 << 32)
        cool = rng.randrange(1, 1 << 16)
        words.append(sweeps)
        protos = [model.Prototype(0)]
        for n in range(sweeps):
            last = n == sweeps - 1
            bm, te, sh2, z0, ts = sweep_constants(rng, cutoff, cool)
            count = len(protos)
            m0 = [random_m0(rng, grow) for _ in range(count)]
            m1 = [random_m1(rng, v, grow) for v in m0]
            m2 = [random_m2(rng, v, sh2, ts, grow) for v in m0]
            words += [bm, te, sh2, z0, ts, int(last), count]
            for k in range(count):
                words += [m0[k], m1[k] & MASK40, m2[k]]

            model.end_of_sweep(protos, m0, m1, m2, sh2, ts, last)
            splits += len(protos) - count
            full += len(protos) == arith.PROTOS

            words.append(len(protos))
            positions = [p.position for p in protos] + [0] * (arith.PROTOS - len(protos))
            words += [y & 0xFFF for y in positions]
            moments = m0 + [0] * (arith.PROTOS - count)
            words += [(v >> 16) & 0x1FFFF for v in moments]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "proto.hex"), "w") as handle:
        handle.write("".join(f"{w:x}\n" for w in words))
    print(f"gen_proto: {args.events} events, {splits} splits, {full} passes ending at 16 prototypes")


if __name__ == "__main__":
    main()
