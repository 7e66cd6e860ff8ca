#!/usr/bin/env python3
"""Bit-exact reference model of the Campbellite-CHN channelizer."""

from collections import namedtuple

# stored halves h[0..15], ma[0..6] and mc[0..6], mirrored about the last entry
Filters = namedtuple("Filters", "h ma mc")

# unrounded sums and rounded results of one splitter
Bands = namedtuple("Bands", "model complement low high ya yc lo hi")

SPLITTERS = 7
CHANNELS = 8
LEVEL = (1, 2, 2, 3, 3, 3, 3)


# Rounding and saturation

def round_half_even(v):
    q = v >> 15
    r = v - (q << 15)
    if r > 1 << 14 or (r == 1 << 14 and q & 1):
        q += 1
    return q


def saturate(q):
    return min(max(q, -32768), 32767)


def rnd(v):
    return saturate(round_half_even(v))


def saturates(v):
    return saturate(round_half_even(v)) != round_half_even(v)


# Filter sums

def past(sequence, i):
    return sequence[i] if i >= 0 else 0


def model_sum(h, x, n, L):
    total = h[15] * past(x, n - 15 * L)
    for k in range(15):
        total += h[k] * (past(x, n - k * L) + past(x, n - (30 - k) * L))
    return total


def mask_sum(m, y, n):
    total = m[6] * past(y, n - 6)
    for j in range(6):
        total += m[j] * (past(y, n - j) + past(y, n - 12 + j))
    return total


# One splitter

def split(x, L, filters_at, decimate):
    """Run one splitter over x. filters_at(n) gives the filters for sample n."""
    bands = Bands([], [], [], [], [], [], [], [])
    for n in range(len(x)):
        f = filters_at(n)
        a = model_sum(f.h, x, n, L)
        c = (past(x, n - 15 * L) << 15) - a
        bands.model.append(a)
        bands.complement.append(c)
        bands.ya.append(rnd(a))
        bands.yc.append(rnd(c))

        if decimate and n % 2:
            continue
        b = mask_sum(f.ma, bands.ya, n) + mask_sum(f.mc, bands.yc, n)
        d = (past(x, n - 15 * L - 6) << 15) - b
        bands.low.append(b)
        bands.high.append(d)
        bands.lo.append(rnd(b))
        bands.hi.append(rnd(d))
    return bands


# Tree and plans

def plan_schedule(active, switches=()):
    """Plan of each frame, from PLAN_ACTIVE and (frame, plan) switches."""
    def plan_of_frame(frame):
        plan = active
        for switch_frame, switch_plan in switches:
            if frame >= switch_frame:
                plan = switch_plan
        return plan
    return plan_of_frame


def tree(x, tree_l, plans, plan_of_frame):
    """Bands of all seven splitters for one real component.

    x is cut to whole frames. plans[p][s] holds the Filters of splitter s in
    plan p, and plan_of_frame(f) the plan of frame f (a list also works).
    """
    if not callable(plan_of_frame):
        plan_of_frame = plan_of_frame.__getitem__
    frames = len(x) // 4
    inputs = {0: list(x[:4 * frames])}
    result = []
    for s in range(SPLITTERS):
        per_frame = 4 >> (LEVEL[s] - 1)

        def filters_at(n, s=s, per_frame=per_frame):
            return plans[plan_of_frame(n // per_frame)][s]

        bands = split(inputs[s], tree_l[s], filters_at, LEVEL[s] < 3)
        result.append(bands)
        if LEVEL[s] < 3:
            inputs[2 * s + 1] = bands.lo
            inputs[2 * s + 2] = bands.hi
    return result


def channel_sample(splitters, tdest, frame):
    bands = splitters[3 + tdest // 2]
    return (bands.hi if tdest % 2 else bands.lo)[frame]


def channelize(samples, tree_l, plans, plan_of_frame):
    """Channel samples (tdest, I, Q) for input samples (I, Q), in output order."""
    in_phase = tree([i for i, _ in samples], tree_l, plans, plan_of_frame)
    quadrature = tree([q for _, q in samples], tree_l, plans, plan_of_frame)
    output = []
    for frame in range(len(samples) // 4):
        for tdest in range(CHANNELS):
            output.append((tdest,
                           channel_sample(in_phase, tdest, frame),
                           channel_sample(quadrature, tdest, frame)))
    return output
