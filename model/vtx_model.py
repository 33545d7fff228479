"""Reference model of the vertex clusterer."""

from dataclasses import dataclass, field

import numpy as np

import vtx_arith as arith

ID_BITS = 22
RESET_CONFIG = (0x0100_0000, 0x0000_0100, 0x0000_C000, 0x0000_4000, 0x0000_0020)

# ID register of each release; revision 2 adds the capped flag of header beat 0
ID_WORDS = {"1.2": 0x5654_0106, "1.3": 0x5654_0206}
DEFAULT_RELEASE = "1.3"


def id_word(release=DEFAULT_RELEASE):
    if release not in ID_WORDS:
        raise ValueError(f"unknown release {release}, expected one of {', '.join(ID_WORDS)}")
    return ID_WORDS[release]


def reports_capped(release=DEFAULT_RELEASE):
    return (id_word(release) >> 8) & 0xFF >= 2


@dataclass
class Config:
    t_start: int
    t_stop: int
    cool: int
    cutoff: int
    cap: int

    def words(self):
        return [self.t_start, self.t_stop, self.cool, self.cutoff, self.cap]

    @classmethod
    def reset(cls):
        return cls(*RESET_CONFIG)


@dataclass
class Prototype:
    position: int
    sibling: int | None = None
    separated: bool = False


@dataclass
class Result:
    positions: list
    m0: list
    sweeps: int
    prototypes_per_sweep: list
    assignment: list
    outlier: list
    history: list = field(default_factory=list)
    capped: bool = False


# Vectorized forms of the arithmetic, for all track slots against all prototypes

EXP_TAB = np.array(arith.EXP_TAB, dtype=np.int64)
EXP_DIF = np.array(arith.EXP_DIF + [0], dtype=np.int64)


def rne_array(x, s):
    if s == 0:
        return x
    q = x >> s
    rem = x - (q << s)
    half = 1 << (s - 1)
    up = (rem > half) | ((rem == half) & ((q & 1) == 1))
    return q + up


def gibbs_array(energy, bm, te):
    a12 = (energy * bm) >> (te + 4)
    live = a12 < (1 << 16)
    a12 = np.where(live, a12, 0)
    ai = a12 >> 12
    j = (a12 >> 6) & 63
    r = a12 & 63
    m = EXP_TAB[j] - ((EXP_DIF[j] * r + 32) >> 6)
    return np.where(live, m >> ai, 0)


def leading_one_array(v):
    # v below 2^53, so the float exponent is exact
    return np.frexp(v.astype(np.float64))[1].astype(np.int64) - 1


def recip_array(v):
    e = leading_one_array(v)
    n = np.where(e >= 15, v >> np.maximum(e - 15, 0), v << np.maximum(15 - e, 0))
    return arith.RECIP_DIVIDEND // n, e


def posterior_array(g, part):
    """P = (G x R) >> e for (R, e) = recip(Z); a track with Z = 0 gets none."""
    r, e = recip_array(np.where(part > 0, part, 1))
    p = np.where(part > 0, (g * r) >> e, 0)
    assert (p < 1 << 16).all(), "a posterior reaches 2^16, so some G exceeds its Z"
    return p


def sweep_moments(z, w, y, t, cutoff):
    """M0, M1, M2 (Python ints) of every prototype for one sweep at temperature t."""
    bm, te, sh2 = arith.inverse_temperature(t)
    z0 = arith.gibbs(cutoff, bm, te)

    # Gibbs weights and partition function
    d = z[:, None] - np.asarray(y, dtype=np.int64)[None, :]
    energy = w[:, None] * d * d
    g = gibbs_array(energy, bm, te)
    part = z0 + g.sum(axis=1)

    # posteriors
    p = posterior_array(g, part[:, None])

    # moment terms and exact sums
    t0 = w[:, None] * p
    t1 = rne_array(t0 * d, 6)
    t2 = rne_array(t0 * energy, sh2)
    return ([int(v) for v in t0.sum(axis=0)],
            [int(v) for v in t1.sum(axis=0)],
            [int(v) for v in t2.sum(axis=0)],
            sh2)


def track_slots(tracks):
    """z and w of all 384 track slots; slots past the count are masked to weight 0."""
    assert len(tracks) <= arith.TRACKS
    z = np.zeros(arith.TRACKS, dtype=np.int64)
    w = np.zeros(arith.TRACKS, dtype=np.int64)
    for i, (zi, wi) in enumerate(tracks):
        assert -2048 <= zi <= 2047 and 0 <= wi <= 255
        z[i] = zi
        w[i] = wi
    return z, w


def end_of_sweep(protos, m0, m1, m2, sh2, ts, last):
    """Prototype update and split pass, in index order."""
    old = [p.position for p in protos]
    for k in range(len(old)):
        proto = protos[k]
        if proto.sibling is None or abs(old[k] - old[proto.sibling]) >= arith.SEPARATION:
            proto.separated = True
        if m0[k] == 0:
            continue

        shift, tc_pass = arith.shift_and_tc(m0[k], m1[k], m2[k], sh2, ts)
        moved = arith.clamp_z(old[k] + shift)
        proto.position = moved

        split = (not last
                 and len(protos) < arith.PROTOS
                 and tc_pass
                 and abs(shift) <= arith.SHIFT_BOUND
                 and proto.separated)
        if split:
            new = len(protos)
            proto.position = arith.clamp_z(moved - arith.DELTA)
            proto.sibling = new
            proto.separated = False
            protos.append(Prototype(arith.clamp_z(moved + arith.DELTA), k, False))


def sweep_cap(config):
    return max(1, min(config.cap, arith.MAX_SWEEPS))


def schedule(config):
    """Temperatures of the sweeps that an event runs."""
    temps = []
    t = config.t_start
    while True:
        temps.append(t)
        if t <= config.t_stop or len(temps) == sweep_cap(config):
            return temps
        t = arith.next_temperature(t, config.cool)


def assign(tracks, positions, cutoff):
    """Nearest final vertex of each track, lowest index on a tie, and its outlier flag."""
    index = []
    outlier = []
    for z, w in tracks:
        distances = [abs(z - y) for y in positions]
        k = distances.index(min(distances))
        index.append(k)
        outlier.append(w * distances[k] ** 2 > cutoff)
    return index, outlier


def anneal(tracks, config, keep_history=False):
    """Anneal one event of (z0, weight) tracks under a committed configuration."""
    z, w = track_slots(tracks)
    protos = [Prototype(0)]
    per_sweep = []
    history = []
    temps = schedule(config)
    m0 = [0]

    for n, t in enumerate(temps):
        last = n == len(temps) - 1
        per_sweep.append(len(protos))
        m0, m1, m2, sh2 = sweep_moments(z, w, [p.position for p in protos], t, config.cutoff)
        ts = arith.split_threshold(arith.next_temperature(t, config.cool))
        end_of_sweep(protos, m0, m1, m2, sh2, ts, last)
        if keep_history:
            history.append((t, list(m0), list(m1), list(m2), [p.position for p in protos]))

    positions = [p.position for p in protos]
    index, outlier = assign(tracks, positions, config.cutoff)

    # the cap ended the annealing while T_n was still above the stop temperature
    capped = temps[-1] > config.t_stop
    return Result(positions, m0, len(temps), per_sweep, index, outlier, history, capped)


# Track packets

@dataclass
class Beat:
    link: int
    tuser: int
    tlast: int
    tdata: int

    def line(self):
        return (self.link << 68) | (self.tuser << 65) | (self.tlast << 64) | self.tdata


@dataclass
class Event:
    ident: int
    tracks: list
    over: bool = False
    framing: bool = False
    link: int = 0


def track_half(z, w, valid=True, id_bits=0):
    return (z & 0xFFF) | ((w & 0xFF) << 12) | (int(valid) << 20) | ((id_bits & 0x7FF) << 21)


def event_beats(tracks, ident, link=0, tlast=True, filler_ids=0):
    """Beats of one event packet, two tracks a beat, low half first.

    filler_ids puts that value into the id fields of every later beat, which the
    block must ignore.
    """
    halves = [(z, w, True) for z, w in tracks]
    if len(halves) % 2 or not halves:
        halves.append((0, 0, False))
    if len(halves) == 1:
        halves.append((0, 0, False))
    beats = []
    for b in range(len(halves) // 2):
        low_id = ident & 0x7FF if b == 0 else filler_ids
        high_id = (ident >> 11) & 0x7FF if b == 0 else filler_ids >> 11
        (z0, w0, v0), (z1, w1, v1) = halves[2 * b], halves[2 * b + 1]
        tdata = track_half(z0, w0, v0, low_id) | (track_half(z1, w1, v1, high_id) << 32)
        beats.append(Beat(link, int(b == 0), 0, tdata))
    if tlast:
        beats[-1].tlast = 1
    return beats


def merge(beats):
    """Events that the merger loads from a list of beats on both links.

    Each link is followed on its own, in file order. Events are returned in the
    file order of their first beats, with the framing-error count.
    """
    started = []
    framing_errors = 0
    open_packets = {}
    for position, beat in enumerate(beats):
        current = open_packets.get(beat.link)

        # end a packet cut by a new first beat
        if current is not None and beat.tuser:
            current.framing = True
            del open_packets[beat.link]

        # drop a beat that should start a packet but does not
        if beat.link not in open_packets:
            if not beat.tuser:
                framing_errors += 1
                continue
            ident = ((beat.tdata >> 21) & 0x7FF) | (((beat.tdata >> 53) & 0x7FF) << 11)
            current = Event(ident, [], link=beat.link)
            open_packets[beat.link] = current
            started.append(current)
        current = open_packets[beat.link]

        for half in (beat.tdata & 0xFFFF_FFFF, beat.tdata >> 32):
            if not (half >> 20) & 1:
                continue
            if len(current.tracks) == arith.TRACKS:
                current.over = True
                continue
            z = half & 0xFFF
            z = z - 4096 if z & 0x800 else z
            current.tracks.append((z, (half >> 12) & 0xFF))

        if beat.tlast:
            del open_packets[beat.link]

    # a packet still open at the end of the list is never loaded
    unfinished = {id(event) for event in open_packets.values()}
    events = [event for event in started if id(event) not in unfinished]
    return events, framing_errors


# Result packets

def header_word(event, number, result, after_reset, release=DEFAULT_RELEASE):
    capped = result.capped and reports_capped(release)
    return (event.ident & 0x3F_FFFF
            | (number & 0xFF) << 22
            | len(event.tracks) << 30
            | len(result.positions) << 39
            | result.sweeps << 44
            | int(event.over) << 50
            | int(event.framing) << 51
            | int(after_reset) << 52
            | int(capped) << 53)


def result_beats(event, number, result, after_reset, release=DEFAULT_RELEASE):
    """(tuser, tlast, tdata) of one result packet; header beat 1 is written as 0."""
    words = [header_word(event, number, result, after_reset, release), 0]
    for k, (y, m0) in enumerate(zip(result.positions, result.m0)):
        words.append((y & 0xFFF) | (k << 12) | ((m0 >> 16) << 16))
    for first in range(0, len(event.tracks), 12):
        word = 0
        for f in range(min(12, len(event.tracks) - first)):
            i = first + f
            word |= (result.assignment[i] | int(result.outlier[i]) << 4) << (5 * f)
        words.append(word)
    return [(int(n == 0), int(n == len(words) - 1), word) for n, word in enumerate(words)]


def result_stream(events, results, release=DEFAULT_RELEASE):
    """Result beats of annealed events in grant order, the first after a core reset."""
    out = []
    for number, (event, result) in enumerate(zip(events, results)):
        out.extend(result_beats(event, number, result, number == 0, release))
    return out


def run(beats, config, release=DEFAULT_RELEASE):
    """Events, annealing results and result beats for a beat stream after one core reset."""
    events, framing_errors = merge(beats)
    results = [anneal(event.tracks, config) for event in events]
    return events, results, result_stream(events, results, release), framing_errors
