#!/usr/bin/env python3
"""Events for the engine test and their annealing by the reference model.

Writes engine.hex into --out, one hex number a line:
  events
  per event: T_START, T_STOP, COOL, CUTOFF, CAP, identifier, track count,
             one bank word per track (z in [11:0], weight in [19:12]),
             then the expected sweeps, vertex count, 16 positions, 16 values of M0 >> 16,
             and the prototype count of every sweep (sweeps words).
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import vtx_model as model  # noqa: E402


def clusters(rng, count, per, spread, spacing, weights):
    tracks = []
    for c in range(count):
        centre = int(-spacing * (count - 1) / 2 + spacing * c)
        for _ in range(per):
            z = max(-2048, min(2047, centre + rng.randint(-spread, spread)))
            tracks.append((z, rng.randint(*weights)))
    rng.shuffle(tracks)
    return tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # (name, tracks, configuration)
    events = [
        ("one cluster", clusters(rng, 1, 200, 8, 0, (20, 200)),
         model.Config(0x0100_0000, 0x100, 0xC000, 0x4000, 6)),
        ("sixteen clusters", clusters(rng, 16, 24, 3, 255, (60, 60)),
         model.Config(0x0200_0000, 1, 0x9000, 0xFFFF_FFFF, 24)),
        ("two clusters", clusters(rng, 2, 80, 10, 400, (10, 255)),
         model.Config(0x0400_0000, 0x100, 0x9000, 0x40000, 8)),
        ("empty", [], model.Config(0x0100_0000, 0x100, 0xC000, 0x4000, 2)),
        ("one track", [(-700, 9)], model.Config(0x0000_0100, 0x100, 0xC000, 0x4000, 3)),
        ("clipped cap", clusters(rng, 3, 30, 20, 600, (1, 255)),
         model.Config(0x0080_0000, 1, 0xF000, 0x1000, 40)),
    ]

    words = [len(events)]
    for number, (name, tracks, config) in enumerate(events):
        result = model.anneal(tracks, config)
        ident = 0x15_A000 + number
        words += config.words() + [ident, len(tracks)]
        words += [(z & 0xFFF) | (w << 12) for z, w in tracks]
        words += [result.sweeps, len(result.positions)]
        words += [y & 0xFFF for y in result.positions] + [0] * (16 - len(result.positions))
        words += [(m >> 16) & 0x1FFFF for m in result.m0] + [0] * (16 - len(result.m0))
        words += result.prototypes_per_sweep
        print(f"gen_engine: {name}: {len(tracks)} tracks, {result.sweeps} sweeps, "
              f"prototypes {result.prototypes_per_sweep}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "engine.hex"), "w") as handle:
        handle.write("".join(f"{w:x}\n" for w in words))


if __name__ == "__main__":
    main()
