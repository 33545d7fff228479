"""Bit-exact arithmetic of the vertex clusterer."""

import math

PROTOS = 16
TRACKS = 384
MAX_SWEEPS = 32

# split rule
DELTA = 16
SHIFT_BOUND = 2
SEPARATION = 64

# split threshold factor, 2^16 / (2 ln2)
TS_FACTOR = 47274

# exp2 table and its steps
EXP_TAB = [round(65536 * 2 ** (-j / 64)) for j in range(65)]
EXP_DIF = [EXP_TAB[j] - EXP_TAB[j + 1] for j in range(64)]

RECIP_DIVIDEND = (1 << 31) - 1
BETA_DIVIDEND = (1 << 47) - 1


def rne(x, s):
    """Divide x by 2^s, rounding to nearest, ties to even."""
    if s == 0:
        return x
    q = x >> s
    rem = x - (q << s)
    half = 1 << (s - 1)
    if rem > half or (rem == half and (q & 1)):
        q += 1
    return q


def leading_one(v):
    return v.bit_length() - 1


def recip(v):
    """Return (R, e): R = floor((2^31 - 1) / mantissa), e = floor(log2 v)."""
    assert v > 0
    e = leading_one(v)
    if e >= 15:
        n = v >> (e - 15)
    else:
        n = v << (15 - e)
    return RECIP_DIVIDEND // n, e


def inverse_temperature(t):
    """Return (bm, te, sh2) for temperature t."""
    assert 0 < t < (1 << 32)
    te = leading_one(t)
    tn = t << (31 - te)
    bm = BETA_DIVIDEND // tn
    return bm, te, max(te - 1, 0)


def gibbs(e, bm, te):
    """Gibbs weight 2^-(beta e) with 16 fractional bits."""
    a12 = (e * bm) >> (te + 4)
    if a12 >= (1 << 16):
        return 0
    ai = a12 >> 12
    j = (a12 >> 6) & 63
    r = a12 & 63
    m = EXP_TAB[j] - ((EXP_DIF[j] * r + 32) >> 6)
    return m >> ai


def posterior(g, r, e):
    """P = (G x R) >> e for (R, e) = recip(Z)."""
    p = (g * r) >> e
    assert p < 1 << 16, f"posterior {p} reaches 2^16, so G = {g} exceeds Z"
    return p


def posteriors(g_list, z0):
    """16-bit posteriors of one track for its Gibbs weights."""
    z = z0 + sum(g_list)
    if z == 0:
        return [0] * len(g_list)
    r, e = recip(z)
    return [posterior(g, r, e) for g in g_list]


def moment_terms(w, p, d, sh2):
    """t0, t1, t2 of one track and prototype."""
    t0 = w * p
    t1 = rne(t0 * d, 6)
    t2 = rne(t0 * w * d * d, sh2)
    return t0, t1, t2


def next_temperature(t, cool):
    return max((t * cool) >> 16, 1)


def split_threshold(t_next):
    return (t_next * TS_FACTOR) >> 16


def clamp_z(y):
    return max(-2048, min(2047, y))


def shift_and_tc(m0, m1, m2, sh2, ts):
    """Position shift and Tc test of one prototype with m0 > 0."""
    r0, e0 = recip(m0)
    shift = rne(m1 * r0, 10 + e0)
    tc_pass = ((m2 * r0) << sh2) > (ts << (16 + e0))
    return shift, tc_pass


def critical_temperature(m0, m2, sh2):
    """Tc in units of T, as a float, for reports and tests."""
    return 2 * math.log(2) * m2 * (1 << sh2) / m0
