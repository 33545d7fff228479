"""Converging floating-point annealer and its comparison with the reference model."""

import argparse
import math
import multiprocessing
import random
import sys
import time

import numpy as np

import vtx_arith as arith
import vtx_model as model

MERGE_DISTANCE = 0.5
SPLIT_OFFSET = 1.0
TOLERANCE = 1e-4
MAX_ITERATIONS = 2000


def posteriors(z, w, y, t, cutoff):
    energy = w[:, None] * (z[:, None] - y[None, :]) ** 2
    g = np.exp2(-energy / t)
    part = math.exp2(-cutoff / t) + g.sum(axis=1)
    safe = np.where(part > 0, part, 1.0)
    return np.where(part[:, None] > 0, g / safe[:, None], 0.0)


def moments(z, w, y, t, cutoff):
    p = posteriors(z, w, y, t, cutoff)
    d = z[:, None] - y[None, :]
    pw = p * w[:, None]
    return pw.sum(axis=0), (pw * d).sum(axis=0), (pw * w[:, None] * d * d).sum(axis=0)


def converge(z, w, y, t, cutoff):
    """Iterate the centroid condition at one temperature until the positions settle."""
    for _ in range(MAX_ITERATIONS):
        m0, m1, _ = moments(z, w, y, t, cutoff)
        live = m0 > 0
        step = np.where(live, m1 / np.where(live, m0, 1.0), 0.0)
        y = np.clip(y + step, -2048.0, 2047.0)
        if np.max(np.abs(step)) < TOLERANCE:
            break
    return y


def merge_close(y):
    """Join prototypes that settled within MERGE_DISTANCE of each other."""
    kept = []
    for value in y:
        if all(abs(value - other) >= MERGE_DISTANCE for other in kept):
            kept.append(value)
    return np.array(kept)


def critical_temperatures(z, w, y, t, cutoff):
    m0, _, m2 = moments(z, w, y, t, cutoff)
    return np.where(m0 > 0, 2 * math.log(2) * m2 / np.where(m0 > 0, m0, 1.0), 0.0)


def settle(z, w, y, t, cutoff):
    """Converge at t, splitting every prototype whose Tc lies above t, until none is left."""
    y = merge_close(converge(z, w, y, t, cutoff))
    refused = set()
    for _ in range(4 * arith.PROTOS):
        tc = critical_temperatures(z, w, y, t, cutoff)
        candidates = [k for k in range(len(y)) if tc[k] > t and k not in refused]
        if not candidates or len(y) >= arith.PROTOS:
            break
        k = candidates[0]
        trial = np.concatenate([y[:k], [y[k] - SPLIT_OFFSET, y[k] + SPLIT_OFFSET], y[k + 1:]])
        trial = merge_close(converge(z, w, trial, t, cutoff))

        # a split that falls back together leaves the prototypes as they were
        if len(trial) <= len(y):
            refused.add(k)
        else:
            y = trial
            refused = set()
    return y


def anneal(tracks, temperatures, cutoff):
    """Final distinct prototype positions after the schedule."""
    z = np.array([t[0] for t in tracks], dtype=float)
    w = np.array([t[1] for t in tracks], dtype=float)
    y = np.array([0.0])
    for t in temperatures:
        y = settle(z, w, y, float(t), float(cutoff))
    return sorted(float(v) for v in y)


# Realistic events

STOP = 1 << 16
MIN_SEPARATION = 60


def realistic_event(rng, vertices, half_width, sigma=10.0):
    """Vertices at least MIN_SEPARATION apart, 10 to 60 tracks each, weights 1 to 255."""
    centres = []
    while len(centres) < vertices:
        centre = rng.uniform(-half_width, half_width)
        if all(abs(centre - other) >= MIN_SEPARATION for other in centres):
            centres.append(centre)
    per_vertex = min(60, arith.TRACKS // vertices)
    tracks = []
    for centre in centres:
        for _ in range(rng.randint(10, per_vertex)):
            z = int(round(rng.gauss(centre, sigma)))
            tracks.append((max(-2048, min(2047, z)), rng.randint(1, 255)))
    rng.shuffle(tracks)
    return sorted(centres), tracks


def event_tc(tracks):
    z = np.array([t[0] for t in tracks], dtype=float)
    w = np.array([t[1] for t in tracks], dtype=float)
    mean = np.sum(w * z) / np.sum(w)
    return 2 * math.log(2) * np.sum(w * w * (z - mean) ** 2) / np.sum(w)


def nominal_start(cool):
    """Start temperature that reaches STOP in 32 sweeps."""
    return min((1 << 31) - 1, int(STOP * cool ** -31))


def realistic_config(rng, tracks, cool, cutoff_scale):
    """Schedule that starts above the event's Tc, within reach of every track.

    It ends at STOP, or after 32 sweeps where the event needs a higher start.
    """
    c = int(round(cool * 65536))

    # every track must see the first prototype at z = 0 with an exponent below 8
    reach = max(w * z * z for z, w in tracks) / 8
    t_start = int(max(event_tc(tracks) * rng.uniform(1.2, 2.0), reach, nominal_start(cool)))
    t_start = min((1 << 31) - 1, t_start)
    t_stop = min(t_start, max(STOP, int(t_start * (c / 65536) ** 31)))
    cutoff = min((1 << 32) - 1, int(t_start * cutoff_scale))
    return model.Config(t_start, t_stop, c, cutoff, 32)


def draw_case(rng, cool):
    """An event that the schedule at this cooling factor can resolve."""
    # Slow schedules span a narrow temperature range and so see narrow events only.
    # 170 is the mean of w^2 over the mean of w for weights 1 to 255.
    spread = nominal_start(cool) / 1.5 / (2 * math.log(2) * 170) - 100
    half_width = min(1500.0, math.sqrt(3 * max(spread, 0)))
    room = 1 + int(2 * half_width // MIN_SEPARATION)
    vertices = rng.randint(1, max(2, min(16, room)))
    half_width = max(half_width, MIN_SEPARATION * vertices)
    return realistic_event(rng, vertices, half_width)


def compare(item):
    """Model and annealer on one drawn event: (cool, true vertices, annealer, model, worst error)."""
    cool, centres, tracks, config = item
    result = model.anneal(tracks, config)
    reference = anneal(tracks, model.schedule(config), config.cutoff)
    found = sorted(result.positions)
    error = None
    if len(found) == len(reference):
        error = max(abs(a - b) for a, b in zip(found, reference))
    return cool, len(centres), len(reference), len(found), error


COOLING = (0.5, 0.6, 0.7, 0.8, 0.9, 0.95, 0.98)


def draw_set(seed, per_cooling, cutoff_scale):
    rng = random.Random(seed)
    items = []
    for n in range(per_cooling * len(COOLING)):
        cool = COOLING[n % len(COOLING)]
        centres, tracks = draw_case(rng, cool)
        items.append((cool, centres, tracks, realistic_config(rng, tracks, cool, cutoff_scale)))
    return items


def main():
    global MIN_SEPARATION
    parser = argparse.ArgumentParser(description="Compare the reference model with the converging annealer")
    parser.add_argument("--events", type=int, default=20, help="events per cooling factor")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cutoff-scale", type=float, default=4.0,
                        help="outlier cutoff as a multiple of the start temperature")
    parser.add_argument("--min-separation", type=int, default=MIN_SEPARATION)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=3.0, help="position tolerance in LSB")
    args = parser.parse_args()

    MIN_SEPARATION = args.min_separation
    started = time.time()
    print(f"constants DELTA {arith.DELTA} SHIFT_BOUND {arith.SHIFT_BOUND} SEPARATION {arith.SEPARATION}", flush=True)
    items = draw_set(args.seed, args.events, args.cutoff_scale)
    with multiprocessing.Pool(args.jobs) as pool:
        rows = pool.map(compare, items, chunksize=1)

    print("cool  events  same count  positions  model more  model fewer")
    totals = [0, 0, 0, 0, 0]
    for cool in COOLING:
        mine = [r for r in rows if r[0] == cool]
        same = sum(r[2] == r[3] for r in mine)
        close = sum(r[4] is not None and r[4] <= args.tolerance for r in mine)
        more = sum(r[3] > r[2] for r in mine)
        fewer = sum(r[3] < r[2] for r in mine)
        for i, v in enumerate((len(mine), same, close, more, fewer)):
            totals[i] += v
        print(f"{cool:4.2f}  {len(mine):6d}  {same:10d}  {close:9d}  {more:10d}  {fewer:11d}")
    print(f"all   {totals[0]:6d}  {totals[1]:10d}  {totals[2]:9d}  {totals[3]:10d}  {totals[4]:11d}"
          f"   ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
