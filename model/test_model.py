"""Hand-worked checks of the reference model's arithmetic and formats."""

from pathlib import Path

import numpy as np
import pytest

import imd_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def window_of(value=0):
    return np.full((model.WINDOW_ROWS, model.WINDOW_COLUMNS), value, dtype=np.int64)


# interpolation

@pytest.mark.parametrize("phase", range(4))
def test_taps_sum_to_64(phase):
    assert sum(model.FILTER_TAPS[phase]) == 64


def test_integer_vector_gives_pixel():
    rng = np.random.default_rng(1)
    window = rng.integers(0, 256, (model.WINDOW_ROWS, model.WINDOW_COLUMNS))
    for vector in ((0, 0), (-180, -84), (176, 80), (-8, 12)):
        ix, iy = vector[0] // 4, vector[1] // 4
        expected = window[24 + iy:40 + iy, 64 + ix:80 + ix]
        assert np.array_equal(model.interpolate(window, vector), expected)


def test_half_pel_across_an_edge():
    # columns up to 69 are 0 and the rest 100, so output column 5 sits on the edge
    window = window_of()
    window[:, 70:] = 100
    prediction = model.interpolate(window, (2, 0))
    assert prediction[0, 5] == 50
    assert prediction[0, 1] == 0
    assert prediction[0, 9] == 100


def test_single_pixel_two_phases_sums_exactly():
    # 57 * 19 * 255 = 276165, and (276165 + 2048) >> 12 = 67; rounding each pass would give 68
    window = window_of()
    window[21 + 4, 61 + 4] = 255
    assert model.interpolate(window, (1, 3))[0, 0] == 67


@pytest.mark.xfail(strict=True, reason="deliberately wrong expectation: the value of per-pass rounding")
def test_single_pixel_two_phases_wrong_expectation():
    window = window_of()
    window[21 + 4, 61 + 4] = 255
    assert model.interpolate(window, (1, 3))[0, 0] == 68


def test_clipping_both_ends():
    # phase 1 puts tap -10 on column 63 + x for output column x
    window = window_of()
    window[:, 66] = 255
    assert model.interpolate(window, (1, 0))[0, 3] == 0

    window = window_of(255)
    window[:, 66] = 0
    assert model.interpolate(window, (1, 0))[0, 3] == 255


def test_bi_average_rounds_up():
    assert model.bi_average(np.array([3, 0, 255]), np.array([4, 1, 254])).tolist() == [4, 1, 255]


# distortion

def test_hadamard_examples():
    assert model.satd4(np.ones((4, 4))) == 8
    single = np.zeros((4, 4))
    single[2, 1] = 5
    assert model.satd4(single) == 40
    ramp = np.tile([1, 2, 3, 4], (4, 1))
    assert model.satd4(ramp) == 32
    assert model.satd4(np.zeros((4, 4))) == 0


def test_block_satd_matches_satd4():
    rng = np.random.default_rng(2)
    source = rng.integers(0, 256, (16, 16))
    prediction = rng.integers(0, 256, (16, 16))
    blocks = model.block_satd(source, prediction)
    for by in range(4):
        for bx in range(4):
            residual = source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] - prediction[4 * by:4 * by + 4, 4 * bx:4 * bx + 4]
            assert blocks[by, bx] == model.satd4(residual)


def test_parts():
    blocks = np.arange(16).reshape(4, 4)
    parts = model.part_satd(blocks)
    assert parts[0] == 120
    assert parts[1] + parts[2] == parts[3] + parts[4] == 120
    assert parts[5] == 0 + 1 + 2 + 3
    assert parts[8] == 12 + 13 + 14 + 15
    assert parts[9] == 0 + 4 + 8 + 12
    assert parts[12] == 3 + 7 + 11 + 15


# rate and scaling

@pytest.mark.parametrize("difference, bits", [
    (0, 1), (1, 3), (-1, 3), (2, 5), (-2, 5), (3, 5), (4, 7), (-4, 7), (65535, 33), (-65535, 33)])
def test_se(difference, bits):
    assert model.se(difference) == bits


def test_rate():
    assert model.rate(16, 4) == 4
    assert model.rate(24, 1) == 2
    assert model.rate(0, 134) == 0
    assert model.rate(65535, 134) == 548856


@pytest.mark.parametrize("value, expected", [(1, 16384), (2, 8192), (3, 5461), (6, 2730), (7, 2340), (255, 64)])
def test_recip(value, expected):
    assert model.recip(value) == expected


def test_scale():
    assert model.scale(100, 1, 2) == 50
    assert model.scale(7, 1, 2) == 4
    assert model.scale(-7, 1, 2) == -3
    assert model.scale(0, 255, 1) == 0
    assert model.scale(0, 1, 255) == 0
    assert model.scale(100, 3, 3) == 100
    assert model.scale(-5, 1, 1) == -5
    assert model.scale(-32768, 255, 1) == -8355840
    assert model.mirror_vector((-7, 7), 1, 2) == (3, -4)


def test_scale_at_distance_255():
    # recip(255) is 64, so -128 / 255 scales to exactly -0.5 and rounds up to 0
    assert model.scale(128, 1, 255) == 1
    assert model.scale(-128, 1, 255) == 0
    assert model.scale(-129, 1, 255) == -1
    assert model.scale(255, 255, 255) == 254


def test_scale_direct():
    assert model.scale_direct(5, 1, 2) == 2
    assert model.scale_direct(-5, 1, 2) == -2
    assert model.scale_direct(6, 1, 4) == 1
    assert model.scale_direct(-6, 1, 4) == -1
    assert model.scale_direct(0, 255, 3) == 0
    assert model.scale_direct(7, 255, 1) == 1785
    assert model.scale_direct(-32768, 1, 1) == -32768


def test_scale_direct_at_distance_255():
    # recip(255) is 64, so 255 / 255 falls just short of 1
    assert model.scale_direct(255, 1, 255) == 0
    assert model.scale_direct(256, 1, 255) == 1
    assert model.scale_direct(-256, 1, 255) == -1


def test_direct_vectors():
    parameters = model.Parameters.from_registers(0, 0x000302, 0xFF)
    assert model.direct_vectors((0, 0), 5, parameters) == ((0, 0), (0, 0))
    # 7 x 2 / 3 is 4.67, which the direct derivation takes down to 4
    assert model.direct_vectors((7, -7), 3, parameters) == ((4, -4), (-7, 7))
    assert model.direct_vectors((-26, 13), 0, parameters) == model.direct_vectors((-26, 13), 1, parameters)
    assert model.direct_vectors((-26, 13), 1, parameters) == ((-52, 26), (78, -39))


def test_clip_after_negation():
    # the exact value is negated before the clip, so -(2 x 32767) gives -32768
    assert model.mirror_vector((32767, -32768), 2, 1) == (-32768, 32767)
    assert model.mirror_vector((32767, -32768), 1, 1) == (-32767, 32767)
    assert model.scale_vector((32767, -32768), 255, 1) == (32767, -32768)
    parameters = model.Parameters.from_registers(0, 0x000201, 0xFF)
    assert model.direct_vectors((-32768, 32767), 1, parameters) == ((-32768, 32767), (32767, -32768))
    parameters = model.Parameters.from_registers(0, 0x000101, 0xFF)
    assert model.direct_vectors((-32768, 32767), 1, parameters) == ((-32768, 32767), (32767, -32767))


def test_distance_zero_reads_as_one():
    parameters = model.Parameters.from_registers(0x10, 0x000000, 0xFF)
    assert (parameters.distance_forward, parameters.distance_backward, parameters.distance_forward2) == (1, 1, 1)


# footprint

@pytest.mark.parametrize("vector, expected", [
    ((-180, 0), True), ((-181, 0), False), ((179, 0), True), ((180, 0), False),
    ((0, -84), True), ((0, -85), False), ((0, 83), True), ((0, 84), False)])
def test_footprint_limits(vector, expected):
    assert model.inside(vector) == expected


# deliberately wrong inputs: each of these must raise

@pytest.mark.parametrize("call", [
    lambda: model.interpolate(window_of(), (180, 0)),
    lambda: model.recip(0),
    lambda: model.recip(256),
    lambda: model.apply_fill(None, [0] * 128, whole=False),
    lambda: model.apply_fill(None, [0] * 1023, whole=True),
    lambda: model.unpack_source([0] * 31),
    lambda: model.Engine(lanes=9),
    lambda: model.Engine(revision=3),
], ids=["outside", "recip0", "recip256", "strip_first", "short_fill", "short_source", "lanes9", "revision3"])
def test_wrong_input_raises(call):
    with pytest.raises(ValueError):
        call()


def test_picture_start_needs_a_commit():
    engine = model.Engine()
    record = model.Record(picture_start=True, stripe_start=True).to_beats()
    with pytest.raises(RuntimeError):
        engine.run_cu(record, [0] * 32, [0] * model.WHOLE_FILL_BEATS)


# candidates and decision

def flat_cu(enable, lam=0):
    record = model.Record(me_forward=(8, -4), me_backward=(-8, 4), predictor_forward=(8, -4),
                          predictor_backward=(-8, 4), top_has_forward=True, top_forward=(8, -4))
    parameters = model.Parameters(lam=lam, enable=enable)
    windows = (window_of(100), window_of(100))
    source = np.full((16, 16), 100)
    return model.evaluate_cu(record, source, windows, parameters, None, True, True)


def test_tie_keeps_earlier_candidate():
    decision = flat_cu(0xFF).decision
    assert decision.partition == 0
    assert decision.units[0][0].name == "FWD"


def test_tie_keeps_first_symmetric_point():
    result = flat_cu(0x08)
    assert result.decision.units[0][0].name == "SYM0"
    for step, (candidate, _) in enumerate(result.slots[1::2]):
        offset = model.SYMMETRIC_OFFSETS[step]
        assert candidate.forward == (8 + offset[0], -4 + offset[1])


def test_skip_wins_on_rate():
    decision = flat_cu(0xFF, lam=16).decision
    assert decision.units[0][0].name == "SKIP_T"
    assert decision.units[0][1] == 1


def test_partition_tie_takes_lower_number():
    first = model.make_candidate("FWD", model.FORWARD, (0, 0), None, 4, True)
    second = model.make_candidate("SKIP_T", model.SKIP, (4, 0), None, 1, True)
    best = [(9, first)] + [(0, first), (0, second)] + [(5, first), (5, second)] * 5
    decision = model.choose_partition(best, model.Parameters(lam=0, enable=0xFF), False)
    assert decision.partition == 1
    best[5] = best[6] = (0, first)
    decision = model.choose_partition(best, model.Parameters(lam=0, enable=0xFF), False)
    assert decision.partition == 1
    decision = model.choose_partition(best, model.Parameters(lam=0, enable=0xBF), False)
    assert decision.partition == 3


def test_median_skip():
    left = model.Neighbor(True, False, (0, 0))
    record = model.Record(top_has_forward=True, top_forward=(8, 12), top_right_has_forward=True,
                          top_right_forward=(20, 4))
    candidates = model.independent_candidates(record, model.Parameters(), left, False)
    median = candidates[7]
    assert (median.use_forward, median.use_backward, median.forward) == (True, False, (8, 4))
    assert not model.independent_candidates(record, model.Parameters(), left, True)[7].enabled


def test_left_neighbor_unit():
    left_unit = model.make_candidate("FWD", model.FORWARD, (4, 0), None, 4, True)
    right_unit = model.make_candidate("BWD", model.BACKWARD, None, (0, 8), 4, True)
    assert model.Decision(2, [(left_unit, 1), (right_unit, 1)]).left_neighbor().use_backward
    assert model.Decision(1, [(left_unit, 1), (right_unit, 1)]).left_neighbor().forward == (4, 0)
    assert model.Decision().left_neighbor() == model.Neighbor(False, False)


# formats

def test_decision_beats():
    unit = model.make_candidate("FWD", model.FORWARD, (-12, -4), None, 4, True)
    assert model.Decision(0, [(unit, 790)], True).beats() == [0x031600000000FFFCFFF40220, 0x38]
    assert model.Decision(picture_start=False).beats() == [0xFFFF000000000000000001C0, 0x18]
    saturated = model.Decision(0, [(unit, 70000)]).beats()[0]
    assert saturated >> 80 == 0xFFFF


def test_pixel_and_source_order():
    assert model.pack_pixels(range(16)) == 0x0F0E0D0C0B0A09080706050403020100
    source = np.arange(256).reshape(16, 16) % 256
    words = model.pack_source(source)
    assert words[1] == model.pack_pixels(range(8, 16))
    assert words[2] == model.pack_pixels(range(16, 24))
    assert np.array_equal(model.unpack_source(words), source)


def test_fill_order():
    forward = np.arange(64 * 128).reshape(64, 128) % 251
    backward = (forward + 7) % 251
    words = model.pack_fill((forward, backward), whole=True)
    assert words[64] == model.pack_pixels(forward[0, 16:32])
    assert words[512] == model.pack_pixels(backward[0, 0:16])
    windows = model.apply_fill(None, words, whole=True)
    assert np.array_equal(windows[0], forward) and np.array_equal(windows[1], backward)

    # the next CU's window moves 16 columns right
    shifted = np.roll(forward, -16, axis=1)
    strip = model.pack_fill((shifted, shifted), whole=False)
    assert len(strip) == 128
    moved = model.apply_fill(windows, strip, whole=False)
    assert np.array_equal(moved[0], shifted)


def test_record_round_trip():
    record = model.Record(picture_start=True, stripe_start=True, top_has_backward=True, colocated_present=True,
                          colocated_distance=0, me_forward=(-1, -32768), me_backward=(32767, 5),
                          colocated=(-3, 2))
    beats = record.to_beats()
    assert beats[0] == 0x4B
    assert beats[1] == 0x0005_7FFF_8000_FFFF
    assert model.Record.from_beats(beats) == record


# dual hypothesis

def dual_parameters(distance_register, enable=0x1FF, lam=16):
    return model.Parameters.from_registers(lam, distance_register, enable)


def test_id_register():
    assert model.id_register(model.BASE_REVISION) == 0x01494D44
    assert model.id_register(model.DUAL_REVISION) == 0x02494D44
    assert model.Engine(revision=2).id_register == 0x02494D44


def test_forward_only_bit():
    beats = model.Record(forward_only=True, colocated_distance=0).to_beats()
    assert beats[0] == 0x80
    assert model.Record.from_beats(beats).forward_only


def test_dual_keeps_sign_where_symmetric_negates():
    # d_fwd 2, d_bwd and d_fwd2 3: -7 x 3 / 2 = -10.5 rounds up to -10, and the mirror negates that
    parameters = dual_parameters(0x030302)
    record = model.Record(predictor_forward=(5, -5))
    dual = model.dual_candidate((5, -7), 5, record, parameters)
    symmetric = model.symmetric_candidate((5, -7), 5, record, parameters)
    assert dual.forward == symmetric.forward == (6, -7)
    assert dual.backward == (9, -10)
    assert symmetric.backward == (-9, 10)
    assert (dual.mode, dual.use_forward, dual.use_backward) == (model.DUAL, True, True)
    assert dual.bits == symmetric.bits == 2 + 3 + 5


def test_dual_second_vector_clips():
    parameters = dual_parameters(0xFF0101)
    record = model.Record()
    assert model.dual_candidate((128, -2), 0, record, parameters).backward == (32640, -510)
    clipped = model.dual_candidate((129, 0), 0, record, parameters)
    assert clipped.backward == (32767, 0)
    assert not clipped.valid
    assert model.dual_candidate((-179, 0), 0, record, parameters).backward == (-32768, 0)
    assert model.dual_candidate((0, 0), 0, record, parameters).valid


@pytest.mark.parametrize("point, second, valid", [
    ((143, 0), (179, 0), True), ((144, 0), (180, 0), False),
    ((-144, 0), (-180, 0), True), ((-145, 0), (-181, 0), False),
    ((0, 66), (0, 83), True), ((0, 67), (0, 84), False),
    ((0, -67), (0, -84), True), ((0, -68), (0, -85), False)])
def test_dual_second_vector_at_window_edge(point, second, valid):
    # d_fwd2 / d_fwd = 5 / 4, with the point itself well inside
    candidate = model.dual_candidate(point, 0, model.Record(), dual_parameters(0x050104))
    assert candidate.backward == second
    assert candidate.valid == valid


def test_dual_needs_symmetric_enable():
    candidate = model.dual_candidate((0, 0), 0, model.Record(), dual_parameters(0x020101, enable=0x1F7))
    assert not candidate.valid


def refinement_modes(revision, enable, forward_only):
    record = model.Record(me_forward=(4, 0), forward_only=forward_only)
    windows = (window_of(100), window_of(100))
    result = model.evaluate_cu(record, np.full((16, 16), 100), windows, dual_parameters(0x020101, enable), None,
                               True, True, revision=revision)
    return {candidate.mode for candidate, _ in result.slots[1::2]}


@pytest.mark.parametrize("revision, enable, forward_only, mode", [
    (2, 0x1FF, True, model.DUAL),
    (2, 0x0FF, True, model.SYMMETRIC),
    (2, 0x1FF, False, model.SYMMETRIC),
    (1, 0x1FF, True, model.SYMMETRIC),
])
def test_dual_cu_needs_revision_enable_and_record_bit(revision, enable, forward_only, mode):
    assert refinement_modes(revision, enable, forward_only) == {mode}


def test_dual_refinement_moves_center():
    rng = np.random.default_rng(3)
    windows = (rng.integers(0, 256, (64, 128)), rng.integers(0, 256, (64, 128)))
    parameters = dual_parameters(0x030101, enable=0x1C8)
    start = (8, -4)
    truth = (10, -4)
    source = model.bi_average(model.interpolate(windows[0], truth), model.interpolate(windows[1], (30, -12)))
    record = model.Record(me_forward=start, predictor_forward=truth, forward_only=True)
    result = model.evaluate_cu(record, source, windows, parameters, None, True, True, revision=2)
    unit, cost = result.decision.units[0]
    assert (unit.name, unit.forward, unit.backward) == ("DUAL1", truth, (30, -12))
    assert cost == model.rate(16, 4)
    steps = [candidate.forward for candidate, _ in result.slots[1::2]]
    assert steps[:4] == [(8, -4), (10, -4), (8, -4), (10, -2)]


def test_dual_decision_beat_and_left_neighbor():
    unit = model.make_candidate("DUAL3", model.DUAL, (-12, -4), (-24, -8), 4, True)
    decision = model.Decision(0, [(unit, 790)], True)
    assert decision.beats() == [0x0316FFF8FFE8FFFCFFF407A0, 0x38]
    assert decision.left_neighbor() == model.Neighbor(True, True, (-12, -4), (-24, -8))


# scaled vectors in decisions: on flat pictures at lambda 0 every cost is 0, so the first valid candidate wins

SCALED_DECISIONS = [
    # distance register, enable, record word 0, forward, co-located, revision, mode, forward, second vector
    (0x010302, 0x008, 0x0003, (-4, -7), (0, 0), 1, model.SYMMETRIC, (-4, -7), (6, 10)),
    (0x010302, 0x008, 0x0003, (6, -7), (0, 0), 1, model.SYMMETRIC, (6, -7), (-9, 10)),
    (0x010106, 0x008, 0x0003, (126, 63), (0, 0), 1, model.SYMMETRIC, (126, 63), (-21, -10)),
    (0x010101, 0x020, 0x0243, (0, 0), (5, -5), 1, model.DIRECT, (2, -2), (-2, 2)),
    (0x010202, 0x020, 0x0643, (0, 0), (13, -5), 1, model.DIRECT, (4, -1), (-4, 1)),
    (0x030102, 0x108, 0x0083, (6, -7), (0, 0), 2, model.DUAL, (6, -7), (9, -10)),
    (0x030102, 0x108, 0x0083, (-29, -11), (0, 0), 2, model.DUAL, (-29, -11), (-43, -16)),
]
SCALED_DECISION_IDS = ["mirror_negative", "mirror_mixed", "mirror_distance6", "direct_distance2", "direct_distance6",
                       "dual_mixed", "dual_negative"]


@pytest.mark.parametrize("distance_register, enable, flags, forward, colocated, revision, mode, first, second",
                         SCALED_DECISIONS, ids=SCALED_DECISION_IDS)
def test_scaled_vectors(distance_register, enable, flags, forward, colocated, revision, mode, first, second):
    parameters = model.Parameters.from_registers(0, distance_register, enable)
    if mode == model.SYMMETRIC:
        assert model.mirror_vector(forward, parameters.distance_backward, parameters.distance_forward) == second
    elif mode == model.DIRECT:
        assert model.direct_vectors(colocated, flags >> 8, parameters) == (first, second)
    else:
        assert model.scale_vector(forward, parameters.distance_forward2, parameters.distance_forward) == second


@pytest.mark.parametrize("distance_register, enable, flags, forward, colocated, revision, mode, first, second",
                         SCALED_DECISIONS, ids=SCALED_DECISION_IDS)
def test_scaled_decision(distance_register, enable, flags, forward, colocated, revision, mode, first, second):
    engine = model.Engine(revision=revision)
    engine.commit(0, distance_register, enable)
    record = [flags, model.pack_vector(forward), 0, 0, 0, model.pack_vector(colocated), 0, 0]
    fill = model.pack_fill((window_of(0x80), window_of(0x80)), whole=True)
    source = model.pack_source(np.full((16, 16), 0x80))
    beat = engine.run_cu(record, source, fill).beats()[0]
    assert beat >> 6 & 7 == mode
    assert beat >> 9 & 3 == 3
    assert model.unpack_vector(beat >> 16 & 0xFFFFFFFF) == first
    assert model.unpack_vector(beat >> 48 & 0xFFFFFFFF) == second
    assert beat >> 80 == 0


# case files

CASE_FOLDERS = sorted(folder for folder in CASES.glob("*") if (folder / "meta.hex").exists())


@pytest.mark.parametrize("folder", CASE_FOLDERS, ids=[folder.name for folder in CASE_FOLDERS])
def test_case_files_agree_with_model(folder):
    assert model.check_case(folder) == []


@pytest.mark.parametrize("folder", CASE_FOLDERS, ids=[folder.name for folder in CASE_FOLDERS])
def test_case_revisions(folder):
    # a case for both revisions must give the same beats in the dual one, and a dual case must fail on the base
    revision = model.load_case(folder)["meta"][8]
    if revision == 0:
        assert model.check_case(folder, revision=model.DUAL_REVISION) == []
    else:
        assert revision == model.DUAL_REVISION
        assert model.check_case(folder, revision=model.BASE_REVISION) != []


@pytest.mark.parametrize("name", ["workload", "pictures"])
@pytest.mark.parametrize("lanes", [6, 7])
def test_lanes_cases_share_stimulus(name, lanes):
    base = model.load_case(CASES / name)
    variant = model.load_case(CASES / f"{name}_lanes{lanes}")
    assert variant["meta"][6] == lanes
    for stream in ("pics", "mvin", "src", "wfill", "cu"):
        assert variant[stream] == base[stream]
    assert variant["dec"] != base["dec"]


@pytest.mark.parametrize("folder", CASE_FOLDERS, ids=[folder.name for folder in CASE_FOLDERS])
def test_restart_at_picture_start(folder):
    case = model.load_case(folder)
    starts = [index for index, word in enumerate(case["cu"]) if word >> 17 & 1]
    for start in starts[1:3]:
        beats, _ = model.run_case(case, start_cu=start)
        assert beats == case["dec"][2 * start:]
