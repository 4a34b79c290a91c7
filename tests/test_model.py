# Reference model tests

import filecmp
import math
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import mezz_enc as enc  # noqa: E402
import slice_decoder as dec  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ("workload", "budget_min", "budget_max", "truncate", "sof_drop",
              "odd_frames", "commit_b2b", "defaults")


def workload_costs(row=0):
    samples = make_cases.slice_samples(make_cases.scene_workload, row, 100 + row)
    return enc.slice_blocks(samples), enc.cost_lanes(enc.slice_blocks(samples), make_cases.WORKLOAD_SET, 4)


def float_dct(samples):
    def norm(k):
        return math.sqrt(1 / 8) if k == 0 else 0.5
    return [[sum((samples[8 * y + x] - 512) * norm(u) * math.cos((2 * x + 1) * u * math.pi / 16)
                 * norm(v) * math.cos((2 * y + 1) * v * math.pi / 16)
                 for y in range(8) for x in range(8))
             for u in range(8)] for v in range(8)]


def random_costs(rng, num_cand, mbs=16):
    costs = []
    for _ in range(mbs):
        lengths = sorted((rng.randrange(300, 4000) for _ in range(num_cand)), reverse=True)
        distortions = sorted(rng.randrange(0, 1 << 22) for _ in range(num_cand))
        costs.append([enc.CostEntry(length, 0, distortion)
                      for length, distortion in zip(lengths, distortions)])
    return costs


# Transform
def test_basis_matches_formula():
    assert enc.basis_from_formula() == enc.BASIS


def test_zigzag_start_and_coverage():
    assert enc.ZIGZAG[:7] == ((0, 0), (0, 1), (1, 0), (2, 0), (1, 1), (0, 2), (0, 3))
    assert enc.ZIGZAG[-3:] == ((6, 7), (7, 6), (7, 7))
    assert sorted(enc.ZIGZAG) == [(v, u) for v in range(8) for u in range(8)]


@pytest.mark.parametrize("value, dc", [(612, 800), (512, 0), (0, -4095), (1023, 4087)])
def test_dct_flat_block(value, dc):
    spectrum = enc.forward_dct([value] * 64)
    assert spectrum[0][0] == dc
    assert all(spectrum[v][u] == 0 for v in range(8) for u in range(8) if (v, u) != (0, 0))


def test_dct_single_cosine():
    samples = [512 + (enc.BASIS[2][x] >> 3) for y in range(8) for x in range(8)]
    spectrum = enc.forward_dct(samples)
    assert spectrum[0][2] == 1448
    assert spectrum[0][0] == -2
    assert sum(abs(spectrum[v][u]) for v in range(8) for u in range(8)) == 1448 + 2 + 2


def test_dct_near_float_and_in_range():
    rng = random.Random(3)
    for _ in range(40):
        samples = [rng.randrange(1024) for _ in range(64)]
        spectrum = enc.forward_dct(samples)
        reference = float_dct(samples)
        assert all(abs(spectrum[v][u] - reference[v][u]) < 1.0 for v in range(8) for u in range(8))

    # Drive every basis function to its largest response
    largest = 0
    for v in range(8):
        for u in range(8):
            for sign in (1, -1):
                samples = [1023 if sign * enc.BASIS[v][y] * enc.BASIS[u][x] >= 0 else 0
                           for y in range(8) for x in range(8)]
                largest = max(largest, abs(enc.forward_dct(samples)[v][u]))
    assert largest == 4095


# Quantizer
def test_reciprocal_table():
    assert (enc.RECIP[1], enc.RECIP[2], enc.RECIP[3], enc.RECIP[16], enc.RECIP[255]) == (32768, 16384, 10923, 2048, 129)


def test_zero_weight_and_scale_act_as_one():
    for coefficient in (-4095, -37, -1, 0, 5, 900, 4095):
        assert enc.quantize(coefficient, 0, 20) == enc.quantize(coefficient, 1, 20)
        assert enc.quantize(coefficient, 20, 0) == enc.quantize(coefficient, 20, 1)
        assert enc.quantize(coefficient, 0, 0) == enc.quantize(coefficient, 1, 1)


def test_multiplier_cap_gives_unit_step():
    # Steps of 1/16, 1/2 and exactly 1 all hit the cap of 4096
    for weight, scale in ((1, 1), (2, 4), (4, 4)):
        for coefficient in (-4095, -3, 0, 1, 2, 4095):
            assert enc.quantize(coefficient, weight, scale) == (coefficient, 0)
    assert enc.quantize(100, 4, 5)[0] == round(100 * 16 / 20)


def test_rounding_ties_go_up_in_magnitude():
    # Step 16: 8 and 24 sit halfway between levels
    assert enc.quantize(8, 16, 16) == (1, -2048)
    assert enc.quantize(-8, 16, 16) == (-1, -2048)
    assert enc.quantize(7, 16, 16) == (0, 1792)
    assert enc.quantize(24, 16, 16) == (2, -2048)
    assert enc.quantize(-9, 16, 16) == (-1, -1792)


def test_distortion_units():
    # One coefficient off by 8 at weight 16 and scale 16 gives D = 16 * 8 * 8
    _, residual = enc.quantize(8, 16, 16)
    assert (residual * residual * 16 * 16) >> 20 == 16 * 8 * 8


def test_dc_quantizer_range():
    assert enc.dc_level(4095) == 512
    assert enc.dc_level(-4095) == -512
    assert enc.dc_level(3) == 0 and enc.dc_level(4) == 1 and enc.dc_level(-4) == 0 and enc.dc_level(-5) == -1


# Exp-Golomb code
@pytest.mark.parametrize("value, bits", [(0, "1"), (1, "010"), (2, "011"), (3, "00100"),
                                         (6, "00111"), (7, "0001000"), (62, "00000111111")])
def test_ue_bits_and_length(value, bits):
    writer = enc.BitWriter()
    writer.put_ue(value)
    assert format(writer.value, f"0{writer.length}b") == bits
    assert enc.ue_length(value) == len(bits)


def test_se_mapping_and_longest_elements():
    assert [enc.se_code(d) for d in (0, 1, -1, 2, -2)] == [0, 1, 2, 3, 4]
    assert enc.se_length(1024) == 23 and enc.se_length(-1024) == 23
    assert enc.ue_length(63) + enc.ue_length(8191) + 1 == 41
    assert enc.ac_length([8192] * 63) == 63 * 31 + 1
    assert 8 * (23 + 63 * 31 + 1) == 15816


def test_block_bits_match_lengths():
    rng = random.Random(5)
    for _ in range(200):
        levels = [rng.choice((0, 0, 0, 1, -1, 2, -7, 300)) for _ in range(63)]
        difference = rng.randrange(-1024, 1025)
        writer = enc.BitWriter()
        writer.put_block(difference, levels)
        assert writer.length == enc.se_length(difference) + enc.ac_length(levels)


# Lambda search
def test_search_result_is_first_fitting_code():
    rng = random.Random(11)
    for trial in range(6):
        costs = random_costs(rng, 4)
        totals = [None] + [enc.choose(costs, code)[1] for code in range(1, 4096)]
        capacity = rng.randrange(totals[4095] - 500, totals[1] + 500)
        result = enc.lambda_search(costs, capacity)
        fitting = [code for code in range(1, 4096) if totals[code] <= capacity]
        assert result.code == (fitting[0] if fitting else 4095)
        assert result.truncated == (not fitting)
        assert result.total == totals[result.code]


def test_totals_never_increase():
    _, costs = workload_costs(4)
    rng = random.Random(12)
    for costs in (costs, random_costs(rng, 6), random_costs(rng, 3)):
        totals = [enc.choose(costs, code)[1] for code in range(1, 4096)]
        assert all(later <= earlier for earlier, later in zip(totals, totals[1:]))


def test_ties_go_to_fewer_bits_then_lower_candidate():
    # At code 0x100 lambda is 2, so J = 256 * (D + 2 * L)
    costs = [[enc.CostEntry(100, 0, 40), enc.CostEntry(110, 0, 20), enc.CostEntry(90, 0, 60)],
             [enc.CostEntry(100, 0, 50), enc.CostEntry(100, 0, 50), enc.CostEntry(120, 0, 90)]]
    assert enc.lambda_cost(costs[0][0], 0x100) == enc.lambda_cost(costs[0][1], 0x100) == enc.lambda_cost(costs[0][2], 0x100)
    choices, total = enc.choose(costs, 0x100)
    assert choices == [2, 0] and total == 190


def test_search_no_fit_and_fit_at_first_code():
    _, costs = workload_costs(1)
    tight = enc.lambda_search(costs, 64)
    assert tight.code == 4095 and tight.truncated
    assert tight.choices == enc.choose(costs, 4095)[0]
    loose = enc.lambda_search(costs, 1 << 20)
    assert loose.code == 1 and not loose.truncated
    assert [trial for trial, _ in loose.trials] == [2048, 1024, 512, 256, 128, 64, 32, 16, 8, 4, 2, 1]


# Packing
def test_exact_fit_is_not_truncated():
    blocks, costs = workload_costs(0)
    totals = {enc.choose(costs, code)[1] for code in range(1, 4096)}
    exact = max(total for total in totals if total % 64 == 0)
    regs = make_cases.WORKLOAD_SET.copy()
    regs.budget = exact // 64 + 2
    fields, words = enc.encode_slice(blocks, regs, 4)
    assert fields["search"].total == exact and fields["payload_bits"] == exact
    assert not fields["search"].truncated and len(words) == regs.budget
    assert (words[0] >> 54) & 1 == 0
    decoded = dec.decode_slice(words)
    assert not dec.compare_levels(decoded, fields["dc_levels"], fields["levels"], fields["block_ends"])

    # One word less and the same content is cut
    regs.budget -= 1
    fields, words = enc.encode_slice(blocks, regs, 4)
    capacity = 64 * (regs.budget - 2)
    if fields["search"].truncated:
        assert fields["payload_bits"] == capacity
    else:
        assert fields["search"].total <= capacity


def test_truncated_slice_carries_the_first_capacity_bits():
    blocks, _ = workload_costs(5)
    regs = make_cases.WORKLOAD_SET.copy()
    regs.budget = 40
    fields, words = enc.encode_slice(blocks, regs, 4)
    assert fields["search"].truncated and fields["search"].code == 4095
    capacity = 64 * 38
    assert fields["payload_bits"] == capacity and len(words) == 40
    writer = enc.BitWriter()
    dc_levels, differences = enc.dc_differences(blocks)
    for block in range(128):
        writer.put_block(differences[block], fields["levels"][block])
    area = 0
    for word in words[2:]:
        area = (area << 64) | word
    assert area == writer.value >> (writer.length - capacity)


def test_header_fields():
    words = enc.header_words(0x1234, True, True, 0xABC, 0x12345, 2048, [5, 4, 3, 2, 1, 0] + [7] * 10)
    assert words[0] == 0xE5C0_1234_ABC1_2345
    assert words[1] >> 48 == 0x800
    assert words[1] & 0x3F == (4 << 3) | 5


# Frames, banks and register sets
def tiny_stream(frames_slices, preamble=0, seed=1):
    pixels = [(0, 0x155)] * preamble
    for count in frames_slices:
        for number in range(count):
            samples = make_cases.slice_samples(make_cases.scene_calm, number, seed + number)
            pixels.append((int(number == 0), samples[0]))
            pixels.extend((0, value) for value in samples[1:])
    return pixels


def test_frames_slices_and_banks():
    pixels = tiny_stream([3, 1], preamble=100)
    model = enc.run(pixels, [], 3)
    assert [(coded.frame, coded.number, coded.first, coded.bank) for coded in model.slices] == [
        (0, 0, True, 0), (0, 1, False, 1), (0, 2, False, 0), (1, 0, True, 1)]
    assert model.slices[0].first_sample == 100
    assert [coded.last_sample for coded in model.slices] == [100 + 8192 * n - 1 for n in (1, 2, 3, 4)]
    assert all(coded.budget == 512 and coded.regs.scales[:3] == [8, 12, 16] for coded in model.slices)


def test_dropped_slice_keeps_the_bank():
    pixels = tiny_stream([1])
    pixels += [(int(index == 0), 300) for index in range(5000)]
    pixels += tiny_stream([1])
    model = enc.run(pixels, [], 4)
    assert model.dropped == 1 and model.frames == 3 and model.sticky & enc.STATUS_DROPPED
    assert [(coded.frame, coded.bank, coded.first) for coded in model.slices] == [(0, 0, True), (2, 1, True)]


def test_commit_takes_effect_at_the_next_frame():
    pixels = tiny_stream([1, 1, 1])
    regs = enc.RegisterSet(budget=300, scales=[9, 18, 27, 36, 45, 54])
    events = [(2500, address, data) for address, data in enc.register_writes(regs)]
    events.append((4000, enc.ADDR_CTRL, 1))
    model = enc.run(pixels, events, 4)
    assert [coded.budget for coded in model.slices] == [512, 300, 300]
    assert not model.core_defaults and not model.commit_pending


def test_register_timing_contract_is_enforced():
    pixels = tiny_stream([1, 1])
    with pytest.raises(enc.RegisterEventError):
        enc.run(pixels, [(7000, enc.ADDR_CTRL, 1)], 4)
    with pytest.raises(enc.RegisterEventError):
        enc.run(pixels, [(100, enc.ADDR_CTRL, 1), (200, enc.ADDR_BUDGET, 64)], 4)


def test_load_survives_a_frame_dropped_before_its_first_coefficient():
    regs = enc.RegisterSet(budget=256)
    events = [(0, address, data) for address, data in enc.register_writes(regs)] + [(0, enc.ADDR_CTRL, 1)]
    pixels = [(0, 0)] * 2100 + [(1, 512)] * 1 + [(0, 512)] * 30 + tiny_stream([1])
    model = enc.run(pixels, events, 4)
    assert model.dropped == 1 and [coded.budget for coded in model.slices] == [256]


def test_core_reset_restores_defaults():
    model = enc.MezzEnc(4)
    for address, data in enc.register_writes(enc.RegisterSet(budget=100)):
        model.write(address, data)
    model.write(enc.ADDR_CTRL, 1)
    for sof, data in [(0, 0)] * 2000 + tiny_stream([1]):
        model.sample(data, sof)
    assert model.slices[-1].budget == 100
    model.reset_core()
    assert model.core_defaults and model.bank == 0 and model.lane_set.budget == 512
    model.sample(700, 0)
    assert len(model.pending_samples) == 0


def test_fabric_reset_cancels_a_pending_commit():
    model = enc.MezzEnc(4)
    for address, data in enc.register_writes(enc.RegisterSet(budget=100)):
        model.write(address, data)
    model.write(enc.ADDR_CTRL, 1)
    for sof, data in [(0, 0)] * 2000:
        model.sample(data, sof)
    model.reset_fabric()
    for sof, data in tiny_stream([1]):
        model.sample(data, sof)
    assert model.slices[-1].budget == 512 and model.core_defaults


@pytest.mark.parametrize("num_cand", [3, 6])
def test_candidate_counts(num_cand):
    blocks, _ = workload_costs(2)
    fields, words = enc.encode_slice(blocks, make_cases.WORKLOAD_SET, num_cand)
    assert all(choice < num_cand for choice in fields["search"].choices)
    assert enc.cost_word(fields["costs"][0]).bit_length() <= 42 * num_cand
    decoded = dec.decode_slice(words)
    assert not dec.compare_levels(decoded, fields["dc_levels"], fields["levels"], fields["block_ends"])
    with pytest.raises(ValueError):
        enc.MezzEnc(num_cand + (1 if num_cand == 6 else -1))


# Vectors
def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    num_cand = int(dict(line.split(" ", 1) for line in (CASES / "workload" / "info.txt").read_text().splitlines()
                        if not line.startswith("//"))["num_cand"])
    assert num_cand == make_cases.rtl_num_cand(), "the cases were made for another NUM_CAND"
    models = {}
    for case in make_cases.build_cases():
        print(f"regenerating {case.name}", flush=True)
        model = enc.run(case.pixels, case.events, num_cand)
        make_cases.check_case(model)
        make_cases.write_case(case, model, folder / case.name)
        models[case.name] = model
    return folder, models


def test_every_case_is_built():
    assert tuple(case.name for case in make_cases.build_cases()) == CASE_NAMES


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_cases_are_up_to_date(regenerated, name):
    folder, _ = regenerated
    committed = CASES / name
    assert committed.is_dir(), f"{committed} is missing"
    names = sorted(path.name for path in (folder / name).iterdir())
    assert names == sorted(path.name for path in committed.iterdir())
    match, mismatch, errors = filecmp.cmpfiles(folder / name, committed, names, shallow=False)
    assert not mismatch and not errors, f"rerun {make_cases.COMMAND}: {mismatch + errors} differ"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_words_decode_to_the_model_levels(regenerated, name):
    _, models = regenerated
    model = models[name]
    raw = read_hex(CASES / name / "words.hex")
    stream = [((word >> 65) & 1, (word >> 64) & 1, word & ((1 << 64) - 1)) for word in raw]
    slices = dec.split_slices(stream)
    assert len(slices) == len(model.slices) > 0
    for words, coded in zip(slices, model.slices):
        decoded = dec.decode_slice(words)
        assert decoded.payload_bits == coded.payload_bits
        assert decoded.choices == coded.search.choices
        assert not dec.compare_levels(decoded, coded.dc_levels, coded.levels, coded.block_ends)


def test_case_properties(regenerated):
    _, models = regenerated
    assert all(not coded.truncated for coded in models["workload"].slices)
    assert len(models["workload"].slices) >= 6
    assert len({coded.search.code for coded in models["workload"].slices}) >= 4
    assert models["budget_min"].slices[0].budget == 8 and models["budget_min"].slices[0].truncated
    assert models["budget_max"].slices[0].budget == 2048 and not models["budget_max"].slices[0].truncated
    assert models["truncate"].slices[0].truncated and models["truncate"].sticky & enc.STATUS_TRUNCATED
    assert models["sof_drop"].dropped >= 1
    assert [coded.bank for coded in models["odd_frames"].slices] == [0, 1, 0, 1]
    first, second, third = models["commit_b2b"].slices
    assert first.regs != second.regs and first.budget != second.budget
    assert second.regs != third.regs and third.regs.scales[0] == 0
    swept = set(second.regs.luma_weights[1:] + second.regs.chroma_weights[1:]
                + third.regs.luma_weights[1:] + third.regs.chroma_weights[1:])
    assert swept == set(range(252))
    assert all(coded.regs == enc.RegisterSet() for coded in models["defaults"].slices)


# Decoder check on corrupted streams
def corrupt(words, bit):
    words = list(words)
    words[bit // 64] ^= 1 << (63 - bit % 64)
    return words


def round_trip_faults(words, fields):
    try:
        decoded = dec.decode_slice(words)
    except dec.SyntaxFault as fault:
        return [str(fault)]
    return dec.compare_levels(decoded, fields["dc_levels"], fields["levels"], fields["block_ends"])


def test_round_trip_fails_on_a_flipped_bit():
    blocks, _ = workload_costs(3)
    fields, words = enc.encode_slice(blocks, make_cases.WORKLOAD_SET, 4)
    assert round_trip_faults(words, fields) == []
    payload = fields["payload_bits"]
    rng = random.Random(9)
    flips = [128, 128 + payload // 2, 128 + payload - 1, 128 + payload + 5, 54]
    flips += [128 + rng.randrange(payload) for _ in range(30)]
    for bit in flips:
        assert round_trip_faults(corrupt(words, bit), fields), f"flip of bit {bit} went unseen"
