"""Tests of the channelizer model."""

import random

import pytest

from chn_model import (CHANNELS, Filters, channelize, mask_sum, model_sum, past,
                       plan_schedule, rnd, split, tree)


def random_filters(rng, limit=32767):
    return Filters([rng.randint(-limit - 1, limit) for _ in range(16)],
                   [rng.randint(-limit - 1, limit) for _ in range(7)],
                   [rng.randint(-limit - 1, limit) for _ in range(7)])


def random_samples(rng, count, limit=32767):
    return [rng.randint(-limit - 1, limit) for _ in range(count)]


def full_model(h):
    return h[:15] + [h[15]] + h[14::-1]


def full_mask(m):
    return m[:6] + [m[6]] + m[5::-1]


def constant(filters):
    return lambda n: filters


# Rounding

@pytest.mark.parametrize("v, expected", [
    (0x4000, 0), (0xC000, 2), (-0x4000, 0), (-0xC000, -2),
    (0x4001, 1), (0x3FFF, 0), (-0x4001, -1), (0x14000, 2), (0x8000, 1),
])
def test_rnd_examples(v, expected):
    assert rnd(v) == expected


@pytest.mark.parametrize("v, expected", [
    (32767 << 15, 32767),
    ((32767 << 15) + 0x4000, 32767),
    (32768 << 15, 32767),
    (1 << 38, 32767),
    (-32768 << 15, -32768),
    ((-32768 << 15) - 0x4000, -32768),
    ((-32768 << 15) - 0x4001, -32768),
    (-1 << 38, -32768),
])
def test_rnd_saturates(v, expected):
    assert rnd(v) == expected


# Filter taps

@pytest.mark.parametrize("L", [2, 3, 4])
def test_model_impulse_response(L):
    rng = random.Random(L)
    h = random_filters(rng).h
    x = [1000] + [0] * (31 * L)
    for n in range(31 * L):
        expected = 1000 * full_model(h)[n // L] if n % L == 0 else 0
        assert model_sum(h, x, n, L) == expected


def test_model_centre_tap_counted_once():
    h = [0] * 15 + [16384]
    x = [0] * 30 + [1000] + [0] * 30
    assert model_sum(h, x, 30 + 30, 2) == 16384 * 1000


def test_mask_impulse_response_and_centre_tap():
    rng = random.Random(7)
    m = random_filters(rng).ma
    y = [1000] + [0] * 12
    assert [mask_sum(m, y, n) for n in range(13)] == [1000 * c for c in full_mask(m)]
    assert mask_sum(m, y, 6) == 1000 * m[6]


# Splitter

@pytest.mark.parametrize("L", [2, 3, 4])
@pytest.mark.parametrize("decimate", [False, True])
def test_bands_add_up_to_delayed_input(L, decimate):
    rng = random.Random(10 * L + decimate)
    filters = random_filters(rng)
    x = random_samples(rng, 200)
    bands = split(x, L, constant(filters), decimate)
    kept = range(0, len(x), 2) if decimate else range(len(x))
    assert len(bands.low) == len(kept)
    for i, n in enumerate(kept):
        assert bands.low[i] + bands.high[i] == past(x, n - 15 * L - 6) << 15
    for n in range(len(x)):
        assert bands.model[n] + bands.complement[n] == past(x, n - 15 * L) << 15


@pytest.mark.parametrize("L", [2, 3, 4])
def test_rounded_bands_within_one_of_delayed_input(L):
    rng = random.Random(20 + L)
    filters = random_filters(rng, 2000)
    x = random_samples(rng, 200, 8000)
    bands = split(x, L, constant(filters), False)
    for n in range(len(x)):
        assert abs(bands.lo[n] + bands.hi[n] - past(x, n - 15 * L - 6)) <= 1


@pytest.mark.parametrize("L", [2, 3, 4])
def test_exact_low_band_is_linear_phase_about_delay(L):
    rng = random.Random(30 + L)
    filters = random_filters(rng)
    delay = 15 * L + 6
    x = [1] + [0] * (2 * delay)
    model = [model_sum(filters.h, x, n, L) for n in range(len(x))]
    complement = [(past(x, n - 15 * L) << 15) - model[n] for n in range(len(x))]
    low = [mask_sum(filters.ma, model, n) + mask_sum(filters.mc, complement, n)
           for n in range(len(x))]
    high = [(past(x, n - delay) << 30) - low[n] for n in range(len(x))]
    assert any(low)
    assert low == low[::-1]
    assert high == high[::-1]


@pytest.mark.parametrize("L", [2, 3, 4])
def test_equal_masking_filters_cancel_model(L):
    rng = random.Random(40 + L)
    filters = random_filters(rng)
    filters = Filters(filters.h, filters.ma, filters.ma)
    x = random_samples(rng, 150)
    model = [model_sum(filters.h, x, n, L) for n in range(len(x))]
    complement = [(past(x, n - 15 * L) << 15) - model[n] for n in range(len(x))]
    delayed = [past(x, n - 15 * L) << 15 for n in range(len(x))]
    for n in range(len(x)):
        assert (mask_sum(filters.ma, model, n) + mask_sum(filters.mc, complement, n)
                == mask_sum(filters.ma, delayed, n))


def test_decimation_keeps_even_samples():
    rng = random.Random(50)
    filters = random_filters(rng, 4000)
    x = random_samples(rng, 120, 8000)
    full = split(x, 3, constant(filters), False)
    half = split(x, 3, constant(filters), True)
    assert half.ya == full.ya
    assert half.yc == full.yc
    assert half.lo == full.lo[0::2]
    assert half.hi == full.hi[0::2]


def test_decimation_drops_odd_impulse():
    centre = Filters([0] * 15 + [16384], [0] * 6 + [16384], [0] * 6 + [8192])
    delay = 15 * 2 + 6
    for start, visible in ((10, True), (11, False)):
        x = [0] * 100
        x[start] = 20000
        bands = split(x, 2, constant(centre), True)
        assert any(bands.lo) == visible
        if visible:
            assert bands.lo[(start + delay) // 2] == 7500
            assert bands.hi[(start + delay) // 2] == 12500


# Tree and plans

def random_plans(rng, count=4):
    return [[random_filters(rng, 20000) for _ in range(8)] for _ in range(count)]


def random_input(rng, count):
    return list(zip(random_samples(rng, count, 10000), random_samples(rng, count, 10000)))


def test_output_order_and_length():
    rng = random.Random(60)
    samples = random_input(rng, 4 * 10 + 3)
    output = channelize(samples, [2] * 7, random_plans(rng), plan_schedule(0))
    assert [tdest for tdest, _, _ in output] == list(range(CHANNELS)) * 10


def test_in_phase_and_quadrature_independent():
    rng = random.Random(61)
    samples = random_input(rng, 64)
    tree_l = [2, 3, 4, 4, 3, 2, 3]
    plans = random_plans(rng)
    forward = channelize(samples, tree_l, plans, plan_schedule(1))
    swapped = channelize([(q, i) for i, q in samples], tree_l, plans, plan_schedule(1))
    assert [(t, q, i) for t, i, q in forward] == swapped


def routing_filters(pass_low):
    # h = 0 makes yc the delayed input, so mc[6] = 32767 passes it to the low band
    mc = [0] * 6 + [32767 if pass_low else 0]
    return Filters([0] * 16, [0] * 7, mc)


@pytest.mark.parametrize("tdest", range(CHANNELS))
def test_channel_number_is_band_path(tdest):
    path = [(tdest >> 2) & 1, (tdest >> 1) & 1, tdest & 1]
    splitters = [0, 1 + path[0], 3 + 2 * path[0] + path[1]]
    plan = [routing_filters(False) for _ in range(8)]
    for level in range(3):
        plan[splitters[level]] = routing_filters(path[level] == 0)
    samples = [(1000, -2000)] * (4 * 72)
    output = channelize(samples, [2] * 7, [plan], [0] * 72)
    for channel, i, q in output[-CHANNELS:]:
        assert (i, q) == ((1000, -2000) if channel == tdest else (0, 0))


@pytest.mark.parametrize("splitter", [0, 1, 6])
def test_plan_switch_takes_effect_at_its_frame(splitter):
    rng = random.Random(70 + splitter)
    samples = random_input(rng, 4 * 24)
    tree_l = [3, 2, 4, 2, 3, 4, 2]
    plans = random_plans(rng, 1)
    changed = list(plans[0])
    changed[splitter] = random_filters(rng, 20000)
    plans.append(changed)
    switch = 9

    before = channelize(samples, tree_l, plans, plan_schedule(0))
    after = channelize(samples, tree_l, plans, plan_schedule(0, [(switch, 1)]))
    differing = [f for f in range(24) if before[8 * f:8 * f + 8] != after[8 * f:8 * f + 8]]
    assert differing[0] == switch

    old = tree([i for i, _ in samples], tree_l, plans, plan_schedule(0))
    new = tree([i for i, _ in samples], tree_l, plans, [0] * switch + [1] * 15)
    per_frame = {0: 4, 1: 2, 6: 1}[splitter]
    first = per_frame * switch
    assert old[splitter].model[:first] == new[splitter].model[:first]
    assert old[splitter].model[first] != new[splitter].model[first]
