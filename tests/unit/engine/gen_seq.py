#!/usr/bin/env python3
"""Schedules and per-sweep constants for the sequencer test.

Writes seq.hex into --out, one hex number a line:
  events
  per event: T_START, T_STOP, COOL, CUTOFF, CAP, identifier, track count, sweeps,
             then per sweep: bm, te, sh2, z0, ts, last.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import vtx_arith as arith  # noqa: E402
import vtx_model as model  # noqa: E402


def random_config(rng):
    pick = rng.random()
    t_start = rng.randrange(1, 1 << rng.randint(1, 32))
    t_stop = rng.randrange(1, t_start + 1)
    cool = rng.randrange(1, 1 << 16)
    cutoff = rng.randrange(0, 1 << rng.randint(1, 32))
    cap = rng.randint(1, 32)
    if pick < 0.1:
        cool = rng.randint(0xF000, 0xFFFF)
        t_stop = 1
        cap = rng.randint(33, 63)
    elif pick < 0.15:
        t_start = (1 << 32) - 1
        cutoff = (1 << 32) - 1
    elif pick < 0.2:
        t_start = 1
        t_stop = 1
    return model.Config(t_start, t_stop, cool, cutoff, cap)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=60)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    words = [args.events]
    total = 0
    for number in range(args.events):
        config = random_config(rng)
        temps = model.schedule(config)
        words += config.words() + [0x2A_0000 + number, rng.randint(0, 384), len(temps)]
        for n, t in enumerate(temps):
            bm, te, sh2 = arith.inverse_temperature(t)
            z0 = arith.gibbs(config.cutoff, bm, te)
            ts = arith.split_threshold(arith.next_temperature(t, config.cool))
            words += [bm, te, sh2, z0, ts, int(n == len(temps) - 1)]
        total += len(temps)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "seq.hex"), "w") as handle:
        handle.write("".join(f"{w:x}\n" for w in words))
    print(f"gen_seq: {args.events} events, {total} sweeps")


if __name__ == "__main__":
    main()
