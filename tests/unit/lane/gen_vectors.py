#!/usr/bin/env python3
"""Write broadcast stimulus and expected moment terms for the lane testbench."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import vtx_arith as va  # noqa: E402

# lane latencies, cycle 0 = bc_first at the lane inputs
GIBBS_LATENCY = 11
MOMENT_LATENCY = 29
# idle cycles a new sweep needs after the last prototype of the previous one
SWEEP_GAP = 11

Z_MIN, Z_MAX = -2048, 2047


def sweep_constants(temperature, cutoff):
    bm, te, sh2 = va.inverse_temperature(temperature)
    z0 = va.gibbs(cutoff, bm, te)
    return bm, te, sh2, z0


def random_temperature(rng, te=None):
    if te is None:
        te = rng.randrange(32)
    return rng.randrange(1 << te, 1 << (te + 1)) if te < 31 else rng.randrange(1 << 31, 1 << 32)


class Sweep:
    def __init__(self, name, k, temperature, cutoff, positions, tracks, gaps=None):
        self.name = name
        self.k = k
        self.temperature = temperature
        self.cutoff = cutoff
        self.positions = positions
        self.tracks = tracks
        self.gaps = gaps or [0] * len(tracks)


def clamp(v):
    return max(Z_MIN, min(Z_MAX, v))


def random_sweep(rng, name, k, tracks, te=None, spread=None, weights=None, gap_chance=0.0):
    temperature = random_temperature(rng, te)
    # centre the cluster so that some G are neither 0 nor 1
    positions = [rng.randint(Z_MIN, Z_MAX) for _ in range(k)]
    if spread is None:
        spread = rng.choice([4, 30, 300, 4095])
    track_list = []
    for _ in range(tracks):
        centre = rng.choice(positions)
        z = clamp(centre + rng.randint(-spread, spread))
        w = rng.randint(0, 255) if weights is None else rng.choice(weights)
        track_list.append((z, w))
    cutoff = rng.choice([0, rng.randrange(1 << 32), temperature * rng.randint(1, 40),
                         (1 << 32) - 1])
    cutoff = min(cutoff, (1 << 32) - 1)
    gaps = [rng.randint(1, 6) if rng.random() < gap_chance else 0 for _ in range(tracks)]
    return Sweep(name, k, temperature, cutoff, positions, track_list, gaps)


def scaled_sweep(rng, name, k, tracks):
    """Temperature chosen near w d^2 so that G spans its whole range."""
    positions = [rng.randint(Z_MIN, Z_MAX) for _ in range(k)]
    track_list = []
    for _ in range(tracks):
        z = clamp(rng.choice(positions) + rng.randint(-60, 60))
        track_list.append((z, rng.randint(1, 255)))
    energies = [w * (z - y) ** 2 for z, w in track_list for y in positions]
    energies = [e for e in energies if e > 0] or [1]
    target = rng.choice(sorted(energies)[: max(1, len(energies) // 4)])
    temperature = max(1, min((1 << 32) - 1, target * rng.randint(1, 8) // rng.randint(1, 8)))
    cutoff = temperature * rng.randint(1, 20)
    return Sweep(name, k, temperature, min(cutoff, (1 << 32) - 1), positions, track_list)


def build_sweeps(rng):
    sweeps = []

    # K = 1, back to back, over several sweeps with no gap
    for n in range(3):
        sweeps.append(scaled_sweep(rng, f"k1_run{n}", 1, 120))
    # K = 1 with Z0 = 0, so P saturates at 65,535
    s = scaled_sweep(rng, "k1_no_outlier", 1, 60)
    s.cutoff = (1 << 32) - 1
    sweeps.append(s)

    # K = 2 and K = 16
    sweeps.append(scaled_sweep(rng, "k2", 2, 60))
    sweeps.append(scaled_sweep(rng, "k16", 16, 40))
    sweeps.append(random_sweep(rng, "k16_random", 16, 30, gap_chance=0.2))

    # every te from 0 to 31
    for te in range(32):
        k = rng.randint(1, 16)
        sweeps.append(random_sweep(rng, f"te{te}", k, 12, te=te))

    # zero weights
    sweeps.append(random_sweep(rng, "zero_weight", 5, 20, weights=[0]))
    sweeps.append(random_sweep(rng, "mixed_weight", 7, 20, weights=[0, 1, 255]))

    # Z = 0: cold sweep, tracks far from every prototype, no outlier term
    positions = [-2048 + 40 * i for i in range(4)]
    tracks = [(rng.randint(1000, 2047), rng.randint(1, 255)) for _ in range(20)]
    sweeps.append(Sweep("z_zero", 4, 1, (1 << 32) - 1, positions, tracks))
    sweeps.append(Sweep("z_zero_k1", 1, 3, (1 << 32) - 1, [0],
                        [(rng.choice([-1, 1]) * rng.randint(100, 2047), rng.randint(1, 255))
                         for _ in range(10)]))

    # d = +4095 and -4095
    positions = [-2048, 2047, 0]
    tracks = [(2047, 255), (-2048, 255), (2047, 1), (-2048, 1), (0, 255), (2047, 0)]
    for te in (31, 30, 20):
        sweeps.append(Sweep(f"d_extreme_te{te}", 3, random_temperature(rng, te), 0,
                            positions, list(tracks)))
    sweeps.append(Sweep("d_extreme_k1", 1, (1 << 32) - 1, (1 << 32) - 1, [-2048],
                        [(2047, 255), (2047, 17), (-2048, 255)]))

    # every K once, in random order
    for k in rng.sample(range(1, 17), 16):
        sweeps.append(scaled_sweep(rng, f"each_k{k}", k, 4))

    # K changing between sweeps with the least legal gap
    for n in range(40):
        k = rng.randint(1, 16)
        if rng.random() < 0.5:
            sweeps.append(scaled_sweep(rng, f"change{n}", k, rng.randint(1, 6)))
        else:
            sweeps.append(random_sweep(rng, f"change{n}", k, rng.randint(1, 6), gap_chance=0.3))

    # long random mix
    for n in range(60):
        k = rng.choice([1, 1, 2, 3, 8, 15, 16, rng.randint(1, 16)])
        if rng.random() < 0.6:
            sweeps.append(scaled_sweep(rng, f"mix{n}", k, rng.randint(2, 40)))
        else:
            sweeps.append(random_sweep(rng, f"mix{n}", k, rng.randint(2, 40), gap_chance=0.1))
    return sweeps


def expected_terms(sweep, z, w):
    bm, te, sh2, z0 = sweep_constants(sweep.temperature, sweep.cutoff)
    distances = [z - y for y in sweep.positions]
    weights = [va.gibbs(w * d * d, bm, te) for d in distances]
    posteriors = va.posteriors(weights, z0)
    terms = [va.moment_terms(w, p, d, sh2) for p, d in zip(posteriors, distances)]
    return weights, posteriors, terms, z0 + sum(weights)


def pack_stimulus(fields):
    layout = [("valid", 1), ("k", 4), ("y", 12), ("first", 1), ("last", 1), ("sweep_first", 1),
              ("sweep_last", 1), ("bm", 16), ("te", 5), ("sh2", 5), ("z0", 17), ("z", 12), ("w", 8)]
    value = 0
    for name, width in layout:
        value = (value << width) | (fields[name] & ((1 << width) - 1))
    return f"{value:021x}"


def idle_fields(rng):
    # drive junk on every field that is not valid in this cycle
    return {"valid": 0, "k": rng.randrange(16), "y": rng.randrange(4096), "first": rng.randrange(2),
            "last": rng.randrange(2), "sweep_first": rng.randrange(2), "sweep_last": rng.randrange(2),
            "bm": rng.randrange(1 << 16), "te": rng.randrange(32), "sh2": rng.randrange(32),
            "z0": rng.randrange(1 << 17), "z": rng.randrange(4096), "w": rng.randrange(256)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="change expected term N by one LSB, to show that the bench fails")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    sweeps = build_sweeps(rng)
    stimulus = []
    expected = []
    gibbs_cycles = []
    stats = {"tracks": 0, "terms": 0, "g_zero": 0, "g_one": 0, "g_mid": 0, "z_zero": 0,
             "p_max": 0, "w_zero": 0, "d_4095": 0, "t1_negative": 0, "t2_tie": 0, "te": set(),
             "k": set(), "k_down": 0}

    cycle = 0
    previous_k = None
    for index, sweep in enumerate(sweeps):
        # least legal gap before a new sweep, sometimes a realistic turnaround
        least = 0 if previous_k is None else max(SWEEP_GAP, previous_k - sweep.k)
        gap = least if rng.random() < 0.6 else least + rng.randint(0, 30)
        if previous_k is not None and previous_k - sweep.k > SWEEP_GAP and gap == least:
            stats["k_down"] += 1
        for _ in range(gap):
            stimulus.append(pack_stimulus(idle_fields(rng)))
            cycle += 1
        previous_k = sweep.k
        bm, te, sh2, z0 = sweep_constants(sweep.temperature, sweep.cutoff)
        stats["te"].add(te)
        stats["k"].add(sweep.k)
        for t, (z, w) in enumerate(sweep.tracks):
            if t > 0:
                for _ in range(sweep.gaps[t]):
                    stimulus.append(pack_stimulus(idle_fields(rng)))
                    cycle += 1
            weights, posteriors, terms, partition = expected_terms(sweep, z, w)
            first_cycle = cycle
            sweep_first = int(t == 0)
            sweep_last = int(t == len(sweep.tracks) - 1)
            if sweep_first:
                gibbs_cycles.append(first_cycle + GIBBS_LATENCY)
            for k, y in enumerate(sweep.positions):
                fields = idle_fields(rng)
                fields.update({"valid": 1, "k": k, "y": y & 0xFFF, "first": int(k == 0),
                               "last": int(k == sweep.k - 1)})
                if k == 0:
                    fields.update({"sweep_first": sweep_first, "sweep_last": sweep_last, "bm": bm,
                                   "te": te, "sh2": sh2, "z0": z0, "z": z & 0xFFF, "w": w})
                stimulus.append(pack_stimulus(fields))
                cycle += 1
            for k, (t0, t1, t2) in enumerate(terms):
                at = first_cycle + sweep.k + MOMENT_LATENCY + k
                expected.append((at, k, sweep_first, sweep_last, t0, t1, t2))
                d = z - sweep.positions[k]
                g = weights[k]
                stats["g_zero" if g == 0 else "g_one" if g == 65536 else "g_mid"] += 1
                stats["p_max"] += posteriors[k] == 65535
                stats["d_4095"] += abs(d) == 4095
                stats["t1_negative"] += t1 < 0
                if sh2 > 0:
                    full = w * posteriors[k] * w * d * d
                    stats["t2_tie"] += (full & ((1 << sh2) - 1)) == (1 << (sh2 - 1))
                assert 0 <= t0 < (1 << 31) and -(1 << 30) <= t1 < (1 << 30) and 0 <= t2 < (1 << 31)
            stats["tracks"] += 1
            stats["terms"] += sweep.k
            stats["z_zero"] += partition == 0
            stats["w_zero"] += w == 0

    # drain the pipeline
    for _ in range(80):
        stimulus.append(pack_stimulus(idle_fields(rng)))

    if 0 <= args.corrupt < len(expected):
        at, k, first, last, t0, t1, t2 = expected[args.corrupt]
        expected[args.corrupt] = (at, k, first, last, t0, t1, t2 ^ 1)
        print(f"corrupted expected term {args.corrupt}")

    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        f.write("\n".join(stimulus) + "\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for at, k, first, last, t0, t1, t2 in expected:
            value = (at << 99) | (k << 95) | (first << 94) | (last << 93)
            value |= (t0 << 62) | ((t1 & 0x7FFFFFFF) << 31) | t2
            f.write(f"{value:033x}\n")
    with open(os.path.join(args.out, "gibbs.hex"), "w") as f:
        f.write("".join(f"{c:08x}\n" for c in gibbs_cycles))
    with open(os.path.join(args.out, "meta.hex"), "w") as f:
        f.write(f"{len(stimulus):08x}\n{len(expected):08x}\n{len(gibbs_cycles):08x}\n")

    print(f"sweeps {len(sweeps)}, tracks {stats['tracks']}, terms {stats['terms']}, cycles {len(stimulus)}")
    print(f"G = 0: {stats['g_zero']}, G = 1.0: {stats['g_one']}, 0 < G < 1: {stats['g_mid']}")
    print(f"Z = 0 tracks: {stats['z_zero']}, P = 65535: {stats['p_max']}, w = 0 tracks: {stats['w_zero']}")
    print(f"|d| = 4095: {stats['d_4095']}, t1 < 0: {stats['t1_negative']}, t2 ties: {stats['t2_tie']}")
    print(f"te seen: {len(stats['te'])} of 32, K seen: {sorted(stats['k'])}, K drops by more than the sweep gap, at the least gap: {stats['k_down']}")
    missing = set(range(32)) - stats["te"]
    if missing or stats["z_zero"] == 0 or stats["p_max"] == 0 or stats["d_4095"] == 0 \
            or stats["w_zero"] == 0 or stats["g_zero"] == 0 or stats["k"] != set(range(1, 17)):
        print("vector set misses a corner")
        sys.exit(1)


if __name__ == "__main__":
    main()
