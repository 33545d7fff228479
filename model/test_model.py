"""Reference model tests."""

import math
import os
import random
import re

import numpy as np
import pytest

import float_annealer
import gen_cases
import vtx_arith as arith
import vtx_model as model

REPO = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def sweep_scalar(tracks, y, t, cutoff):
    """One sweep from the scalar primitives, track by track."""
    bm, te, sh2 = arith.inverse_temperature(t)
    z0 = arith.gibbs(cutoff, bm, te)
    m0, m1, m2 = [0] * len(y), [0] * len(y), [0] * len(y)
    for z, w in tracks:
        g = [arith.gibbs(w * (z - yk) ** 2, bm, te) for yk in y]
        p = arith.posteriors(g, z0)
        for k, yk in enumerate(y):
            t0, t1, t2 = arith.moment_terms(w, p[k], z - yk, sh2)
            m0[k] += t0
            m1[k] += t1
            m2[k] += t2
    return m0, m1, m2, sh2


# Arithmetic

def test_vectorized_sweep_matches_scalar():
    rng = random.Random(11)
    for _ in range(12):
        tracks = [(rng.randint(-2048, 2047), rng.randint(0, 255)) for _ in range(rng.randint(0, 40))]
        y = [rng.randint(-2048, 2047) for _ in range(rng.randint(1, 16))]
        t = rng.choice([1, 2, 3, rng.randint(1, 1 << 16), rng.randint(1, 1 << 32) - 1 or 1])
        cutoff = rng.randint(0, (1 << 32) - 1)
        z, w = model.track_slots(tracks)
        assert model.sweep_moments(z, w, y, t, cutoff) == tuple(sweep_scalar(tracks, y, t, cutoff))


def test_tc_doubles_with_weight():
    rng = random.Random(3)
    tracks = [(rng.randint(-300, 300), rng.randint(1, 127)) for _ in range(200)]
    doubled = [(z, 2 * w) for z, w in tracks]
    y = [-120, 40, 200]
    for t in (50_000, 1 << 20, 3_000_001):
        z, w = model.track_slots(tracks)
        m0, _, m2, sh2 = model.sweep_moments(z, w, y, t, 0xFFFF_FFFF)
        z, w = model.track_slots(doubled)
        n0, _, n2, nh2 = model.sweep_moments(z, w, y, 2 * t, 0xFFFF_FFFF)
        for k in range(len(y)):
            tc = arith.critical_temperature(m0[k], m2[k], sh2)
            tc_doubled = arith.critical_temperature(n0[k], n2[k], nh2)
            assert tc_doubled == pytest.approx(2 * tc, rel=1e-6)


@pytest.mark.parametrize("w, d", [(1, 15), (3, 5), (100, 10), (37, 250), (255, 1000)])
def test_pair_splits_at_tc(w, d):
    tc = 2 * math.log(2) * w * d * d
    z, wt = model.track_slots([(-d, w), (d, w)])
    m0, m1, m2, sh2 = model.sweep_moments(z, wt, [0], max(1, int(4 * tc)), 0xFFFF_FFFF)
    assert m1 == [0]
    for factor, expected in ((0.998, True), (1.002, False)):
        ts = arith.split_threshold(int(tc * factor))
        _, passed = arith.shift_and_tc(m0[0], m1[0], m2[0], sh2, ts)
        assert passed == expected, f"T_next = {factor} Tc"

    # the whole event splits in the first sweep whose next temperature lies below Tc
    config = model.Config(int(4 * tc), max(1, int(tc / 8)), 0xC000, 0xFFFF_FFFF, 32)
    result = model.anneal([(-d, w), (d, w)], config)
    temps = model.schedule(config)
    first = next(n for n in range(len(temps) - 1) if arith.next_temperature(temps[n], config.cool) < tc)
    assert result.prototypes_per_sweep.index(2) == first + 1
    assert sorted(result.positions) == [-d, d]


def test_exp_table_matches_rtl():
    text = open(os.path.join(REPO, "rtl", "vtx_pkg.sv")).read()

    def table(name):
        body = re.search(name + r"\s*\[\s*64\s*\]\s*=\s*'\{(.*?)\};", text, re.S)
        assert body, f"{name} not found in vtx_pkg.sv"
        return [int(v) for v in re.findall(r"\d+'d(\d+)", body.group(1))]

    def constant(name):
        found = re.search(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+" + name + r"\s*=\s*(?:\d+'d)?(\d+)\s*;", text)
        assert found, f"{name} not found in vtx_pkg.sv"
        return int(found.group(1))

    assert table("EXP_TAB") == arith.EXP_TAB[:64]
    assert table("EXP_DIF") == arith.EXP_DIF
    assert arith.EXP_TAB[64] == 32768 and max(arith.EXP_DIF) <= 707
    for name in ("DELTA", "SHIFT_BOUND", "SEPARATION", "TS_FACTOR"):
        assert constant(name) == getattr(arith, name), name


def test_posterior_below_one():
    # P grows with G, so the largest legal G, min(Z, 2^16), covers every Z
    z = np.arange(1, 17 << 16, dtype=np.int64)
    g = np.minimum(z, 1 << 16)
    p = model.posterior_array(g, z)
    assert p.max() == 65535

    # a G above its Z must trip both forms
    r, e = arith.recip(40_000)
    with pytest.raises(AssertionError):
        arith.posterior(65_536, r, e)
    with pytest.raises(AssertionError):
        model.posterior_array(np.array([[65_536]]), np.array([[40_000]]))


def test_term_ranges():
    rng = random.Random(5)
    worst_t1 = worst_t2 = 0
    for _ in range(20_000):
        t = rng.choice([rng.randint(1, 64), rng.randint(1, 1 << 20), rng.randint(1, (1 << 32) - 1)])
        bm, te, sh2 = arith.inverse_temperature(t)
        w = rng.choice([255, rng.randint(0, 255)])
        z = rng.randint(-2048, 2047)
        y = [rng.randint(-2048, 2047) for _ in range(rng.randint(1, 16))]
        if rng.random() < 0.5:
            # place one prototype where a12 is just below 2^16, the largest live energy
            limit = ((1 << (te + 20)) // bm) // max(w, 1)
            d = min(4095, math.isqrt(limit))
            y[0] = z - d if -2048 <= z - d <= 2047 else z + d
            y[0] = max(-2048, min(2047, y[0]))
        g = [arith.gibbs(w * (z - yk) ** 2, bm, te) for yk in y]
        p = arith.posteriors(g, arith.gibbs(rng.randint(0, (1 << 32) - 1), bm, te))
        for k, yk in enumerate(y):
            _, t1, t2 = arith.moment_terms(w, p[k], z - yk, sh2)
            worst_t1 = max(worst_t1, abs(t1))
            worst_t2 = max(worst_t2, t2)
    assert worst_t1 < 1 << 30
    assert worst_t2 < 1 << 31
    assert worst_t2 > 1 << 28, "the search never came near the t2 bound"


def test_masked_slots():
    rng = random.Random(8)
    tracks = [(rng.randint(-500, 500), rng.randint(1, 255)) for _ in range(100)]
    z, w = model.track_slots(tracks)
    assert not w[100:].any()

    # junk positions in the masked slots change nothing
    y = [-100, 0, 250]
    clean = model.sweep_moments(z, w, y, 1 << 20, 1 << 18)
    z[100:] = np.array([rng.randint(-2048, 2047) for _ in range(arith.TRACKS - 100)])
    assert model.sweep_moments(z, w, y, 1 << 20, 1 << 18) == clean
    assert clean == tuple(sweep_scalar(tracks, y, 1 << 20, 1 << 18))


# Annealing

def assert_annealer_agrees(tracks, config, result):
    reference = float_annealer.anneal(tracks, model.schedule(config), config.cutoff)
    assert len(reference) == len(result.positions)
    assert max(abs(a - b) for a, b in zip(sorted(result.positions), reference)) <= 3


def test_one_vertex():
    rng = random.Random(21)
    tracks = gen_cases.cluster(rng, 600, 150, 20)
    config = model.Config(1 << 24, 1 << 18, 0x999A, 0xFFFF_FFFF, 32)
    result = model.anneal(tracks, config)
    assert len(result.positions) == 1
    assert_annealer_agrees(tracks, config, result)


def test_two_vertex():
    rng = random.Random(22)
    tracks = gen_cases.clusters(rng, [-200, 200], [80, 80], 10)
    config = model.Config(1 << 24, 1 << 17, 0x999A, 0xFFFF_FFFF, 32)
    result = model.anneal(tracks, config)
    assert len(result.positions) == 2
    assert_annealer_agrees(tracks, config, result)


@pytest.mark.parametrize("w, d, t_start, t_stop", [(1, 15, 0x400, 0x40), (3, 5, 0x200, 0x10)])
def test_low_weight_pair(w, d, t_start, t_stop):
    tracks = [(-d, w)] * 40 + [(d, w)] * 40
    result = model.anneal(tracks, model.Config(t_start, t_stop, 0xC000, 0xFFFF_FFFF, 32))
    assert sorted(result.positions) == [-d, d]


@pytest.mark.parametrize("half_distance, sigma, t_start", [(30, 5, 0x4_2000), (60, 10, 0xF_D000)])
def test_slow_cooling(half_distance, sigma, t_start):
    rng = random.Random(23)
    tracks = gen_cases.clusters(rng, [-half_distance, half_distance], [60, 60], sigma)
    config = model.Config(t_start, 1, 0xFAE1, 0xFFFF_FFFF, 32)
    result = model.anneal(tracks, config)
    assert result.sweeps == 32 and 1 in result.prototypes_per_sweep
    assert len(result.positions) == 2
    assert_annealer_agrees(tracks, config, result)


def test_sixteen_within_twelve_sweeps():
    tracks = gen_cases.sixteen(random.Random(24), 24)
    config = model.Config(gen_cases.SIXTEEN_CONFIG["t_start"], 1, gen_cases.SIXTEEN_CONFIG["cool"], 0xFFFF_FFFF, 12)
    result = model.anneal(tracks, config)
    assert result.prototypes_per_sweep[-1] == 16

    # one vertex near each true vertex; the last split leaves one update to settle
    assert sorted(result.positions) == pytest.approx(gen_cases.nested_centres(gen_cases.SIXTEEN_SPANS), abs=20)


# Packets

def header_fields(word):
    return dict(ident=word & 0x3F_FFFF, number=(word >> 22) & 0xFF, tracks=(word >> 30) & 0x1FF,
                vertices=(word >> 39) & 0x1F, sweeps=(word >> 44) & 0x3F, over=(word >> 50) & 1,
                framing=(word >> 51) & 1, reset=(word >> 52) & 1, capped=(word >> 53) & 1, rest=word >> 54)


def test_merger_rules():
    rng = random.Random(31)
    beats = []
    beats += model.event_beats(gen_cases.uniform_tracks(rng, 385), 0x2A_AAAA)
    stray = model.event_beats(gen_cases.uniform_tracks(rng, 4), 0x11_1111)
    stray[0].tuser = 0
    beats += stray
    beats += model.event_beats(gen_cases.uniform_tracks(rng, 6), 0x15_5555, tlast=False)
    beats += model.event_beats([], 0x3F_0001)
    beats += model.event_beats(gen_cases.uniform_tracks(rng, 3), 0x00_0803, link=1)

    events, framing_errors = model.merge(beats)
    assert framing_errors == 2
    assert [e.ident for e in events] == [0x2A_AAAA, 0x15_5555, 0x3F_0001, 0x00_0803]
    assert [len(e.tracks) for e in events] == [384, 6, 0, 3]
    assert [(e.over, e.framing) for e in events] == [(True, False), (False, True), (False, False), (False, False)]
    assert events[3].link == 1


def test_result_packet_layout():
    rng = random.Random(32)
    tracks = gen_cases.clusters(rng, [-300, 300], [13, 12], 8)
    config = model.Config(1 << 22, 1 << 12, 0x8000, 1 << 16, 32)
    beats = model.event_beats(tracks, 0x21_0F0F) + model.event_beats([], 0x00_0001)
    events, results, out, _ = model.run(beats, config)

    first = header_fields(out[0][2])
    assert out[0][:2] == (1, 0) and out[1] == (0, 0, 0)
    assert first == dict(ident=0x21_0F0F, number=0, tracks=25, vertices=len(results[0].positions),
                         sweeps=results[0].sweeps, over=0, framing=0, reset=1, capped=0, rest=0)
    k = first["vertices"]
    for index in range(k):
        word = out[2 + index][2]
        assert word & 0xFFF == results[0].positions[index] & 0xFFF
        assert (word >> 12) & 0xF == index and word >> 16 == results[0].m0[index] >> 16

    # 25 tracks in three beats, fields past the last track zero
    track_words = [word for _, _, word in out[2 + k:5 + k]]
    for i in range(25):
        field = (track_words[i // 12] >> (5 * (i % 12))) & 0x1F
        assert field == results[0].assignment[i] | (results[0].outlier[i] << 4)
    assert track_words[2] >> 5 == 0
    assert out[4 + k][1] == 1 and all(tlast == 0 for _, tlast, _ in out[:4 + k])

    # the empty event has a header, one vertex and no track beats
    second = out[5 + k:]
    assert len(second) == 3 and second[-1][1] == 1
    assert header_fields(second[0][2])["number"] == 1 and header_fields(second[0][2])["reset"] == 0


# Capped flag of release 1.3

FLAG_TRACKS = [(-30, 40), (-25, 200), (20, 90), (28, 7), (400, 255)]


def flagged_header(config, release="1.3"):
    _, results, out, _ = model.run(model.event_beats(FLAG_TRACKS, 0x12_3456), config, release)
    return results[0], header_fields(out[0][2])


@pytest.mark.parametrize("t_start, t_stop, cool, cap, sweeps, capped", [
    (0x201, 0x200, 0xC000, 1, 1, 1),
    (0x200, 0x200, 0xC000, 1, 1, 0),
    (0x400, 0x100, 0x8000, 3, 3, 0),
    (0x400, 0x100, 0x8000, 2, 2, 1),
    (1 << 24, 0x100, 0xFFFF, 32, 32, 1),
    (0x8000_0000, 0x100, 0xC000, 1, 1, 1),
    (0xFFFF_FFFF, 0x8000_0000, 0x8000, 32, 2, 0),
    (0x1000, 0x100, 0x8000, 4, 4, 1),
    (0x1_0000, 0x1800, 0x8000, 32, 5, 0),
])
def test_capped_flag(t_start, t_stop, cool, cap, sweeps, capped):
    result, header = flagged_header(model.Config(t_start, t_stop, cool, 0xFFFF_FFFF, cap))
    assert header["sweeps"] == result.sweeps == sweeps
    assert header["capped"] == int(result.capped) == capped
    assert header["rest"] == 0


def test_capped_flag_on_sweep_31():
    t_start, cool = 1 << 24, 0xF000
    temps = model.schedule(model.Config(t_start, 1, cool, 0xFFFF_FFFF, 32))
    assert len(temps) == 32 and temps[30] > temps[31]

    # the stop temperature met on sweep 31 wins over the cap, one LSB lower it does not
    result, header = flagged_header(model.Config(t_start, temps[31], cool, 0xFFFF_FFFF, 32))
    assert (header["sweeps"], header["capped"]) == (32, 0)
    result, header = flagged_header(model.Config(t_start, temps[31] - 1, cool, 0xFFFF_FFFF, 32))
    assert (header["sweeps"], header["capped"]) == (32, 1)


def test_release_12_output_unchanged():
    config = model.Config(0x1000, 0x100, 0x8000, 0xFFFF_FFFF, 4)
    beats = model.event_beats(FLAG_TRACKS, 0x12_3456) + model.event_beats(FLAG_TRACKS[:2], 0x12_3457, link=1)
    _, results, old, _ = model.run(beats, config, "1.2")
    _, _, new, _ = model.run(beats, config, "1.3")
    assert all(result.capped for result in results)

    # release 1.2 leaves bit 53 clear, and the two releases differ in no other bit
    headers = [n for n, (tuser, _, _) in enumerate(old) if tuser]
    assert [header_fields(old[n][2])["capped"] for n in headers] == [0, 0]
    assert [header_fields(new[n][2])["capped"] for n in headers] == [1, 1]
    assert [(t, l, d | (1 << 53) if n in headers else d) for n, (t, l, d) in enumerate(old)] == new
    assert model.run(beats, config)[2] == new


def test_id_register():
    assert model.id_word() == model.id_word("1.3") == 0x5654_0206
    assert model.id_word("1.2") == 0x5654_0106
    assert not model.reports_capped("1.2") and model.reports_capped("1.3")
    with pytest.raises(ValueError):
        model.id_word("1.4")


def test_release_12_cases_elsewhere(tmp_path):
    lines = []
    assert gen_cases.generate(str(tmp_path), report=lines.append, release="1.2", names=["workload", "capped_both"]) == 0
    assert sorted(os.listdir(tmp_path)) == ["capped_both", "workload"]
    committed = os.path.join(REPO, "tests", "cases")

    # workload loses the flag of its capped events and keeps the rest
    old = open(os.path.join(committed, "workload", "expected.hex")).read().splitlines()[1:]
    new = open(os.path.join(tmp_path, "workload", "expected.hex")).read().splitlines()[1:]
    changed = [n for n, (a, b) in enumerate(zip(old, new)) if a != b]
    assert len(old) == len(new) and len(changed) == 3
    assert all(int(old[n], 16) == int(new[n], 16) | (1 << 53) for n in changed)
    assert gen_cases.case_release(os.path.join(tmp_path, "workload")) == "1.2"
    assert gen_cases.case_release(os.path.join(committed, "workload")) == "1.3"

    # the flag cases hold release 1.3 results in every folder
    for file in ("expected.hex", "notes.txt"):
        assert (open(os.path.join(tmp_path, "capped_both", file)).read()
                == open(os.path.join(committed, "capped_both", file)).read())

    assert gen_cases.generate(str(tmp_path), report=lines.append, names=["no_such_case"]) == 1


def test_generated_cases_are_current(tmp_path):
    assert gen_cases.generate(str(tmp_path), report=lambda line: None) == 0
    committed = os.path.join(REPO, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(n for n in os.listdir(committed) if os.path.isdir(os.path.join(committed, n)))
    for name in names:
        for file in ("config.hex", "tracks.hex", "expected.hex", "meta.hex", "notes.txt"):
            fresh = open(os.path.join(tmp_path, name, file)).read()
            assert fresh == open(os.path.join(committed, name, file)).read(), f"{name}/{file} is stale"
            assert "generated by model/gen_cases.py" in fresh.splitlines()[0]


def test_case_files_parse():
    committed = os.path.join(REPO, "tests", "cases")
    for name in sorted(os.listdir(committed)):
        folder = os.path.join(committed, name)

        def data(file):
            lines = open(os.path.join(folder, file)).read().splitlines()
            return [int(line, 16) for line in lines if not line.startswith("//")]

        config, tracks, expected, meta = (data(f) for f in ("config.hex", "tracks.hex", "expected.hex", "meta.hex"))
        assert len(config) == 5 and meta == [len(tracks), len(expected)]
        beats = [model.Beat(v >> 68, (v >> 65) & 1, (v >> 64) & 1, v & ((1 << 64) - 1)) for v in tracks]
        _, _, out, _ = model.run(beats, model.Config(*config), gen_cases.case_release(folder))
        assert [(t << 65) | (l << 64) | d for t, l, d in out] == expected, name
