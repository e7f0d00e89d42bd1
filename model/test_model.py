"""Hand-worked checks of the reference model and of the committed test inputs."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
import noise_cut_met_model as model  # noqa: E402

CASE_NAMES = ("sustained", "partial", "random", "flat", "kchange", "malformed", "extremes", "boundary")


def flat_grid(value):
    return [[value] * model.PHIS for _ in range(model.RINGS)]


def no_mask():
    return flat_grid(0)


# Layout
def test_tower_layout():
    assert model.tower_position(9, 3) == (1, 11)
    assert model.beat_position(1, 11) == (9, 3)
    assert model.tower_position(511, 7) == (63, 63)

    et = flat_grid(0)
    mask = no_mask()
    et[1][11] = 0xABC
    mask[1][11] = 1
    beats = model.pack_event(et, mask)
    assert beats[9] == 0x1ABC << 48
    assert sum(1 for beat in beats if beat) == 1

    unpacked_et, unpacked_mask = model.unpack_event(beats)
    assert unpacked_et == et and unpacked_mask == mask


def test_reserved_bits_ignored():
    beats = [0] * model.BEATS
    beats[0] = 0xE064
    et, mask = model.unpack_event(beats)
    assert et[0][0] == 100 and mask[0][0] == 0


def test_block_sum_mapping():
    et = [[ring * 100 + phi for phi in range(model.PHIS)] for ring in range(model.RINGS)]
    blocks = model.block_sums(et, 3)
    assert blocks[5] == 610 + 611 + 710 + 711


# Statistics and thresholds
def test_flat_region_at_100():
    result = model.evaluate(model.pack_event(flat_grid(100)), 0)
    region = result.regions[0]
    assert region.blocks == (400,) * 32
    assert region.s1 == 12800
    assert region.s2 == 32 * 400 * 400
    assert (region.mean, region.variance, region.rms) == (400, 0, 0)
    assert result.thresholds == (100,) * 32
    assert result.survivor_count == 4096
    assert result.scalar == 409600
    assert (result.ex_sum, result.ey_sum, result.ex, result.ey, result.met) == (0, 0, 0, 0, 0)


def test_threshold_formula():
    assert model.threshold_value(400, 128, 128) == 228
    assert model.threshold_value(400, 128, 32) == 132
    assert model.threshold_value(400, 128, 64) == 164
    assert model.threshold_value(400, 128, 255) == 355
    assert model.threshold_value(400, 0, 255) == 100


def test_region_with_rms_128():
    # Blocks alternate 528 (towers at 132) and 272 (towers at 68): mean 400, variance 16384.
    et = flat_grid(0)
    for ring in (0, 1):
        for phi in range(model.PHIS):
            et[ring][phi] = 132 if (phi // 2) % 2 == 0 else 68
    result = model.evaluate(model.pack_event(et), 128)
    region = result.regions[0]
    assert region.s1 == 16 * 528 + 16 * 272
    assert region.s2 == 16 * 528 * 528 + 16 * 272 * 272
    assert (region.mean, region.variance, region.rms) == (400, 16384, 128)
    assert result.thresholds[0] == 228
    assert not any(any(row) for row in result.survivors[:2])


def test_variance_assertion_trips():
    with pytest.raises(AssertionError):
        model.statistics_from_sums(0, 320, 0)


# Coefficients
def test_coefficient_spot_values():
    assert (model.COS_TABLE[0], model.SIN_TABLE[0]) == (16364, 804)
    assert (model.COS_TABLE[7], model.SIN_TABLE[7]) == (12140, 11003)
    assert (model.COS_TABLE[15], model.SIN_TABLE[15]) == (804, 16364)
    assert (model.COS_TABLE[16], model.SIN_TABLE[16]) == (-804, 16364)
    assert (model.COS_TABLE[31], model.SIN_TABLE[31]) == (-16364, 804)
    assert (model.COS_TABLE[40], model.SIN_TABLE[40]) == (-11003, -12140)
    assert (model.COS_TABLE[63], model.SIN_TABLE[63]) == (16364, -804)
    assert max(abs(value) for value in model.COS_TABLE + model.SIN_TABLE) == 16364


def test_coefficient_symmetry():
    for phi in range(32):
        assert model.COS_TABLE[phi + 32] == -model.COS_TABLE[phi]
        assert model.SIN_TABLE[phi + 32] == -model.SIN_TABLE[phi]
    for phi in range(16):
        assert model.SIN_TABLE[phi] == model.COS_TABLE[15 - phi]


def test_coefficient_file():
    lines = (make_cases.CASES / "coefficients.txt").read_text().splitlines()
    rows = [line.split() for line in lines if line.split() and line.split()[0].isdigit()]
    assert len(rows) == 64
    assert rows[7] == ["7", "12140", "11003", "2f6c", "2afb"]
    assert rows[40] == ["40", "-11003", "-12140", "d505", "d094"]


# Rounding and saturation
def test_rounding_at_exact_halves():
    assert model.round_component(-8192) == 1
    assert model.round_component(8192) == 0
    assert model.round_component(-(5 * 16384 + 8192)) == 6
    assert model.round_component(5 * 16384 + 8192) == -5
    assert model.round_component(-8191) == 0
    assert model.round_component(8193) == -1


def test_saturation_both_ways():
    assert model.round_component(-(524287 * 16384 + 8191)) == 524287
    assert model.round_component(-(524287 * 16384 + 8192)) == 524287
    assert model.round_component(-(1 << 38)) == 524287
    assert model.round_component(524288 * 16384 + 8192) == -524288
    assert model.round_component(524288 * 16384 + 8193) == -524288
    assert model.round_component(1 << 38) == -524288
    assert model.result_fields(0, 0, 1048575)[3] == 1048575
    assert model.result_fields(0, 0, 1048576)[3] == 1048575
    assert model.result_fields(0, 0, 4096 * 4095)[3] == 1048575


def test_met_of_3_4_5():
    assert model.result_fields(-3 * 16384, -4 * 16384, 12) == (3, 4, 5, 12)
    assert model.result_fields(3 * 16384, 4 * 16384, 0) == (-3, -4, 5, 0)
    assert model.met_value(2, 2) == 2
    assert model.met_value(-524288, -524288) == 741455


# Whole events
def test_single_tower_event():
    # Ex = 1000 * 16364, so ex = floor((-16364000 + 8192) / 16384) = -999. Ey gives -49 the same way.
    et = flat_grid(0)
    et[20][0] = 1000
    result = model.evaluate(model.pack_event(et), 0)
    assert result.thresholds[10] == 7
    assert result.survivor_count == 1 + 31 * 128
    assert (result.ex_sum, result.ey_sum) == (16364000, 804000)
    assert (result.ex, result.ey, result.met, result.scalar) == (-999, -49, 1000, 1000)


def test_masked_tower_counts_in_statistics_only():
    et = flat_grid(0)
    mask = no_mask()
    et[20][0] = 1000
    mask[20][0] = 1
    result = model.evaluate(model.pack_event(et, mask), 0)
    assert result.regions[10].s1 == 1000
    assert result.thresholds[10] == 7
    assert result.survivor_count == 31 * 128
    assert result.fields() == (0, 0, 0, 0)


def test_word_layout():
    word = model.pack_word(-1, 2, 3, 4, 0x20)
    assert word == int("20" "00004" "00003" "00002" "fffff", 16)
    assert model.unpack_word(word) == {"ex": -1, "ey": 2, "met": 3, "scalar": 4, "top": 0x20}


# Committed test inputs
def read_hex(path, width):
    values = []
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        assert len(line) == width, f"{path.name}: line of {len(line)} digits"
        values.append(int(line, 16))
    return values


def test_committed_cases_match_generator():
    files, _ = make_cases.generate()
    for name, text in files.items():
        path = make_cases.CASES / name
        assert path.exists(), f"{name} is missing, run model/make_cases.py"
        assert path.read_text() == text, f"{name} differs from model/make_cases.py output"

    patterns = ("*.beats.hex", "*.events.hex", "*.info.txt")
    found = {path.name for pattern in patterns for path in make_cases.CASES.glob(pattern)}
    assert found <= set(files), f"stale case files: {sorted(found - set(files))}"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_agree_with_model(name):
    beats = read_hex(make_cases.CASES / f"{name}.beats.hex", 32)
    expected = read_hex(make_cases.CASES / f"{name}.events.hex", 22)
    assert len(beats) == model.BEATS * len(expected)
    for index, word in enumerate(expected):
        k = word >> 80
        event = beats[index * model.BEATS:(index + 1) * model.BEATS]
        assert model.evaluate(event, k).word(k) == word, f"{name} event {index}"


def load_case(name):
    beats = read_hex(make_cases.CASES / f"{name}.beats.hex", 32)
    words = read_hex(make_cases.CASES / f"{name}.events.hex", 22)
    events = []
    for index, word in enumerate(words):
        event = beats[index * model.BEATS:(index + 1) * model.BEATS]
        events.append((model.evaluate(event, word >> 80), *model.unpack_event(event)))
    return events


def load(name):
    return [result for result, _, _ in load_case(name)]


def test_case_properties():
    sustained = load("sustained")
    assert len(sustained) == 10
    assert all(result.k == 0 and result.survivor_count == 4096 for result in sustained)
    saturated = [result.scalar_sum > model.SCALAR_MAX for result in sustained]
    assert saturated.count(True) == 5
    assert all(a != b for a, b in zip(saturated, saturated[2:]))
    scalars = [result.scalar for result in sustained if result.scalar < model.SCALAR_MAX]
    assert len(set(scalars)) == 5

    partial = load("partial")
    assert len(partial) == 10
    assert all(0.05 <= result.survivor_count / 4096 <= 0.15 for result in partial)

    random_case = load("random")
    assert len(random_case) == 6
    assert {0, 255} <= {result.k for result in random_case}

    flat = load("flat")
    assert [result.thresholds for result in flat] == [(100, 40) * 16, (40, 100) * 16]

    kchange = load("kchange")
    assert [result.k for result in kchange] == [32, 64]

    assert len(load("malformed")) == 4


# Rounding boundaries
def survivor_towers(result, et):
    return [(phi, et[ring][phi]) for ring in range(model.RINGS) for phi in range(model.PHIS)
            if result.survivors[ring][phi]]


def test_boundary_events_sit_on_rounding_boundaries():
    events = load("boundary")
    offsets = [(8192 - result.ex_sum) % 16384 for result in events]
    assert offsets == [(8192 - result.ey_sum) % 16384 for result in events]
    assert offsets.count(0) >= 4 and offsets.count(16383) >= 4
    assert set(offsets) == {0, 16383}
    for result, offset in zip(events, offsets):
        step = 1 if offset == 0 else -1
        moved = model.result_fields(result.ex_sum + step, result.ey_sum + step, result.scalar_sum)
        assert moved[0] == result.ex - step and moved[1] == result.ey - step


def test_boundary_lanes_and_phis():
    seen = set()
    for result, et, mask in load_case("boundary"):
        towers = survivor_towers(result, et)
        assert 0 < len(towers) < model.TOWERS // 10
        assert len({phi // 16 for phi, _ in towers}) == 1
        for lane in range(16):
            values = [value for phi, value in towers if phi % 16 == lane]
            assert len(values) % 2 == 1
            assert len({value & 63 for value in values}) >= 3
        seen |= {phi for phi, _ in towers}
        assert 0 < result.k and sum(map(sum, mask)) > 0
    assert seen == set(range(model.PHIS))


def half_product_fault(value, coefficient, high, bit, fault):
    """Product error when one bit of the 21-bit product of ET[5:0] or ET[11:6] with C or S is faulty."""
    part = value >> 6 if high else value & 63
    exact = part * coefficient
    faulty = {"0": exact & ~(1 << bit), "1": exact | 1 << bit, "inverted": exact ^ 1 << bit}[fault]
    faulty &= (1 << 21) - 1
    if faulty >= 1 << 20:
        faulty -= 1 << 21
    return (faulty - exact) * (64 if high else 1)


def test_half_product_fault_by_hand():
    # ET 3 at phi 13: 3 * 3981 = 11943 has bits 0 and 1 set, so a bit 1 stuck at 0 takes 2 off.
    assert half_product_fault(3, 3981, False, 1, "0") == -2
    assert half_product_fault(3, 3981, False, 1, "1") == 0

    # -3981 has its sign bit set, and clearing it adds 2^20.
    assert half_product_fault(64, -3981, True, 20, "0") == 64 * (1 << 20)
    assert half_product_fault(64, -3981, True, 20, "1") == 0

    # ET 64 puts 1 into ET[11:6], and 3981 ends in binary 1101.
    assert half_product_fault(64, 3981, True, 1, "inverted") == 64 * 2
    assert half_product_fault(64, 3981, True, 2, "inverted") == -64 * 4


@pytest.mark.parametrize("lanes", (16, 8))
def test_boundary_catches_every_lane_product_fault(lanes):
    events = [(result, survivor_towers(result, et)) for result, et, _ in load_case("boundary")]
    missed = []
    for lane in range(lanes):
        for axis, table in ((0, model.COS_TABLE), (1, model.SIN_TABLE)):
            for high in (False, True):
                for bit in range(21):
                    for fault in ("0", "1", "inverted"):
                        seen = caught = False
                        for result, towers in events:
                            error = sum(half_product_fault(value, table[phi], high, bit, fault)
                                        for phi, value in towers if phi % lanes == lane)
                            sums = [result.ex_sum, result.ey_sum]
                            sums[axis] += error
                            seen |= error != 0
                            caught |= model.result_fields(*sums, result.scalar_sum) != result.fields()
                        if seen and not caught:
                            missed.append((lane, axis, high, bit, fault))
    assert not missed

    # Lane 13 with bit 1 of its ET[5:0] cosine product stuck at 0 takes 2 off a few products only
    if lanes == 16:
        results = []
        for result, towers in events:
            error = sum(half_product_fault(value, model.COS_TABLE[phi], False, 1, "0")
                        for phi, value in towers if phi % 16 == 13)
            results.append(model.result_fields(result.ex_sum + error, result.ey_sum, result.scalar_sum))
        assert any(fields != result.fields() for fields, (result, _) in zip(results, events))
