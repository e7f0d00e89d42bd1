"""Bit-exact reference model of the noise-cut MET unit."""

import math
from dataclasses import dataclass

BEATS = 512
TOWERS_PER_BEAT = 8
RINGS = 64
PHIS = 64
REGIONS = 32
BLOCKS_PER_REGION = 32
TOWERS = RINGS * PHIS

ET_BITS = 12
ET_MAX = (1 << ET_BITS) - 1
MASK_BIT = 12
K_MAX = 255

COEFFICIENT_ONE = 16384
ROUND_HALF = 8192
ROUND_SHIFT = 14
FIELD_MIN = -(1 << 19)
FIELD_MAX = (1 << 19) - 1
SCALAR_MAX = (1 << 20) - 1
SUM_BITS = 40


# Cosine and sine tables, Q2.14, one entry per phi index
def _coefficient(function, phi):
    return math.floor(COEFFICIENT_ONE * function(2 * math.pi * (phi + 0.5) / PHIS) + 0.5)


COS_TABLE = tuple(_coefficient(math.cos, phi) for phi in range(PHIS))
SIN_TABLE = tuple(_coefficient(math.sin, phi) for phi in range(PHIS))


# Beat and tower layout
def tower_position(beat, tower):
    return beat // 8, 8 * (beat % 8) + tower


def beat_position(ring, phi):
    return 8 * ring + phi // 8, phi % 8


def unpack_event(beats):
    """Return (et, mask) as 64 x 64 grids indexed [ring][phi]."""
    assert len(beats) == BEATS, f"an event has {BEATS} beats, got {len(beats)}"
    et = [[0] * PHIS for _ in range(RINGS)]
    mask = [[0] * PHIS for _ in range(RINGS)]
    for beat, word in enumerate(beats):
        assert 0 <= word < 1 << 128
        for tower in range(TOWERS_PER_BEAT):
            field = (word >> (16 * tower)) & 0xFFFF
            ring, phi = tower_position(beat, tower)
            et[ring][phi] = field & ET_MAX
            mask[ring][phi] = (field >> MASK_BIT) & 1
    return et, mask


def pack_event(et, mask=None, reserved=None):
    """Build the 512 beats of an event; reserved[ring][phi] fills tower bits [15:13]."""
    beats = [0] * BEATS
    for ring in range(RINGS):
        for phi in range(PHIS):
            value = et[ring][phi]
            assert 0 <= value <= ET_MAX
            field = value
            if mask is not None and mask[ring][phi]:
                field |= 1 << MASK_BIT
            if reserved is not None:
                assert 0 <= reserved[ring][phi] < 8
                field |= reserved[ring][phi] << 13
            beat, tower = beat_position(ring, phi)
            beats[beat] |= field << (16 * tower)
    return beats


# Region statistics
def block_sums(et, region):
    top = et[2 * region]
    bottom = et[2 * region + 1]
    return [top[2 * j] + top[2 * j + 1] + bottom[2 * j] + bottom[2 * j + 1]
            for j in range(BLOCKS_PER_REGION)]


def threshold_value(mean, rms, k):
    assert 0 <= k <= K_MAX
    return (32 * mean + k * rms) // 128


@dataclass(frozen=True)
class RegionStatistics:
    index: int
    blocks: tuple
    s1: int
    s2: int
    mean: int
    variance: int
    rms: int

    def threshold(self, k):
        return threshold_value(self.mean, self.rms, k)


def statistics_from_sums(index, s1, s2, blocks=()):
    mean = s1 // 32
    spread = s2 // 32 - mean * mean

    # The floors keep S2/32 at or above mean^2, so a negative spread means the sums are corrupt.
    assert spread >= 0, f"region {index}: floor(S2/32) = {s2 // 32} below mean^2 = {mean * mean}"

    variance = max(0, spread)
    rms = math.isqrt(variance)
    assert s1 < 1 << 19 and s2 < 1 << 34
    assert mean < 1 << 14 and variance < 1 << 26 and rms < 1 << 13
    return RegionStatistics(index, tuple(blocks), s1, s2, mean, variance, rms)


def region_statistics(et, region):
    blocks = block_sums(et, region)
    s1 = sum(blocks)
    s2 = sum(block * block for block in blocks)
    return statistics_from_sums(region, s1, s2, blocks)


# Projection and result
def saturate20(value):
    return min(max(value, FIELD_MIN), FIELD_MAX)


def round_component(total):
    """Negate an exact Ex or Ey sum, round half up to one count and saturate to 20 bits."""
    return saturate20((-total + ROUND_HALF) >> ROUND_SHIFT)


def met_value(ex, ey):
    return math.isqrt(ex * ex + ey * ey)


def result_fields(ex_sum, ey_sum, scalar_sum):
    assert -(1 << (SUM_BITS - 1)) <= ex_sum < 1 << (SUM_BITS - 1)
    assert -(1 << (SUM_BITS - 1)) <= ey_sum < 1 << (SUM_BITS - 1)
    ex = round_component(ex_sum)
    ey = round_component(ey_sum)
    met = met_value(ex, ey)
    assert met < 1 << 20
    scalar = min(scalar_sum, SCALAR_MAX)
    return ex, ey, met, scalar


def pack_word(ex, ey, met, scalar, top):
    """88-bit word: ex [19:0], ey [39:20], MET [59:40], scalar [79:60], top byte [87:80]."""
    assert FIELD_MIN <= ex <= FIELD_MAX and FIELD_MIN <= ey <= FIELD_MAX
    assert 0 <= met < 1 << 20 and 0 <= scalar <= SCALAR_MAX and 0 <= top < 256
    field = (1 << 20) - 1
    return ((ex & field) | (ey & field) << 20 | met << 40 | scalar << 60 | top << 80)


def unpack_word(word):
    def signed(value):
        return value - (1 << 20) if value & (1 << 19) else value

    field = (1 << 20) - 1
    return {
        "ex": signed(word & field),
        "ey": signed((word >> 20) & field),
        "met": (word >> 40) & field,
        "scalar": (word >> 60) & field,
        "top": (word >> 80) & 0xFF,
    }


@dataclass(frozen=True)
class EventResult:
    k: int
    regions: tuple
    thresholds: tuple
    survivors: tuple
    survivor_count: int
    ex_sum: int
    ey_sum: int
    scalar_sum: int
    ex: int
    ey: int
    met: int
    scalar: int

    def word(self, top):
        return pack_word(self.ex, self.ey, self.met, self.scalar, top)

    def expected_word(self):
        return self.word(self.k)

    def fields(self):
        return self.ex, self.ey, self.met, self.scalar


def project(et, mask, thresholds):
    """Return (survivor grid, count, Ex, Ey, scalar sum) for the given region thresholds."""
    survivors = []
    count = ex_sum = ey_sum = scalar_sum = 0
    for ring in range(RINGS):
        limit = thresholds[ring // 2]
        row = []
        for phi in range(PHIS):
            value = et[ring][phi]
            alive = mask[ring][phi] == 0 and value >= limit
            row.append(alive)
            if alive:
                count += 1
                ex_sum += value * COS_TABLE[phi]
                ey_sum += value * SIN_TABLE[phi]
                scalar_sum += value
        survivors.append(tuple(row))
    return tuple(survivors), count, ex_sum, ey_sum, scalar_sum


def evaluate_grids(et, mask, k, thresholds=None):
    regions = tuple(region_statistics(et, region) for region in range(REGIONS))
    if thresholds is None:
        thresholds = tuple(region.threshold(k) for region in regions)
    assert all(0 <= value < 1 << 15 for value in thresholds)
    survivors, count, ex_sum, ey_sum, scalar_sum = project(et, mask, thresholds)
    ex, ey, met, scalar = result_fields(ex_sum, ey_sum, scalar_sum)
    return EventResult(k, regions, tuple(thresholds), survivors, count,
                       ex_sum, ey_sum, scalar_sum, ex, ey, met, scalar)


def evaluate(beats, k):
    et, mask = unpack_event(beats)
    return evaluate_grids(et, mask, k)
