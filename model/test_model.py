#!/usr/bin/env python3
# Reference model self-test

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gpm_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = ("workload", "sizes", "ties", "smoke", "b2b16x8", "extremes")


def test_split_table():
    assert len(model.ANGLE_IDX) == 64 and len(model.DISTANCE_IDX) == 64
    known = {0: (0, 1), 1: (0, 3), 2: (2, 0), 18: (8, 1), 19: (8, 3), 36: (16, 1),
             49: (21, 3), 50: (24, 1), 63: (30, 3)}
    for split, pair in known.items():
        assert (model.ANGLE_IDX[split], model.DISTANCE_IDX[split]) == pair, split
    assert len(set(zip(model.ANGLE_IDX, model.DISTANCE_IDX))) == 64


def test_displacement_table():
    known = {0: 8, 4: 4, 6: 2, 8: 0, 12: -4, 16: -8, 22: -2, 24: 0, 27: 4, 30: 8}
    for index, value in known.items():
        assert model.DIS_LUT[index] == value, index

    # opposite angles give opposite displacements
    for index, value in model.DIS_LUT.items():
        if (index + 16) % 32 in model.DIS_LUT:
            assert model.DIS_LUT[(index + 16) % 32] == -value, index

    # every angle of the split table has both of its entries
    for angle in model.ANGLE_IDX:
        assert angle in model.DIS_LUT and (angle + 8) % 32 in model.DIS_LUT


def test_sizes_and_pairs():
    assert len(model.SIZES) == 14
    assert (64, 8) not in model.SIZES and (8, 64) not in model.SIZES
    assert model.pair_index(0, 1) == 0 and model.pair_index(1, 0) == 5 and model.pair_index(5, 4) == 29
    pairs = [(a, b) for a in range(6) for b in range(6) if a != b]
    assert sorted(model.pair_index(a, b) for a, b in pairs) == list(range(30))
    for a, b in pairs:
        assert model.pair_from_index(model.pair_index(a, b)) == (a, b)


def test_hand_masks():
    # angleIdx 8, distanceIdx 1 on 8x8: weightIdx = (2y - 5) * -8, partition 0 where it is -4 or more
    mask = model.partition_mask(18, 8, 8)
    assert all(all(row) for row in mask[:3]) and not any(any(row) for row in mask[3:])

    # angleIdx 0, distanceIdx 1 on 8x8: weightIdx = (2x - 5) * 8, partition 0 from column 3
    assert model.row_runs(0, 8, 8) == ((1, 3),) * 8
    assert model.weight_value(0, 8, 8, 2, 0) == 3 and model.weight_value(0, 8, 8, 3, 0) == 5


def test_run_property():
    for width, height in model.SIZES:
        for split in range(model.SPLITS):
            runs = model.row_runs(split, width, height)
            assert len(runs) == height


def test_hand_case():
    # rows 0 to 2 against rows 3 to 7, so only split 18 with pair (0, 1) costs 0
    source = [0] * 64
    first = [0] * 24 + [5] * 40
    second = [7] * 24 + [0] * 40
    winner, sums = model.score_cu(8, 8, source, [first, second])
    assert sums[0][64] == 200 and sums[0][18] == 0
    assert sums[1][64] == 168 and sums[1][18] == 168
    assert winner == (0, 18, 0), winner


def test_dr09_case():
    source = [0] * 64
    predictions = [[1] * 64 for _ in range(6)]
    predictions[1] = [0] * 64
    winner, sums = model.score_cu(8, 8, source, predictions)
    assert (model.ANGLE_IDX[49], model.DISTANCE_IDX[49]) == (21, 3)
    assert 64 - sums[0][49] == 6
    assert winner == (6, 49, 5), winner

    # pair 6 has the same cost and split, so only the full key picks pair 5
    assert sums[1][49] + sums[2][64] - sums[2][49] == 6


def test_runs_match_samples():
    rng = random.Random(11)
    for width, height in ((8, 8), (32, 8), (8, 16), (16, 64), (64, 64)):
        samples = width * height
        source = [rng.randrange(1024) for _ in range(samples)]
        prediction = [rng.randrange(1024) for _ in range(samples)]
        assert (model.candidate_sums(source, prediction, width, height)
                == model.candidate_sums_direct(source, prediction, width, height)), (width, height)


def test_wrong_rule_is_seen():
    # the same model with wValue > 4 as partition 0 must change some winner
    def strict_runs(width, height):
        return [model.runs_from_mask(tuple(
            tuple(model.weight_value(split, width, height, x, y) > 4 for x in range(width))
            for y in range(height))) for split in range(model.SPLITS)]

    rng = random.Random(12)
    changed = 0
    for width, height in ((8, 8), (16, 8), (16, 16)):
        runs = strict_runs(width, height)
        for _ in range(4):
            samples = width * height
            source = [rng.randrange(1024) for _ in range(samples)]
            predictions = [[rng.randrange(1024) for _ in range(samples)] for _ in range(6)]
            right, _ = model.score_cu(width, height, source, predictions)
            wrong, _ = model.score_cu(width, height, source, predictions, runs)
            changed += right != wrong
    assert changed > 0


def test_widths():
    full = 64 * 64
    winner, sums = model.score_cu(64, 64, [1023] * full, [[0] * full, [0] * full])
    assert sums[0][64] == 4190208 < 1 << 22
    assert winner == (4190208, 0, 0)


def test_intervals():
    assert model.cu_interval(8, 8, 6, 8) == 128
    assert model.cu_interval(16, 8, 6, 8) == 128
    assert model.cu_interval(8, 8, 6, 4) <= 140
    cu64 = model.cu_interval(64, 64, 6, 8)
    assert model.region_pass(64, 64, 6, 8) == 3072 and cu64 * 8 / 24576 <= 1.03
    assert model.cu_interval(64, 64, 6, 4) * 4 / 24576 <= 1.03


def test_beats_round_trip():
    rng = random.Random(13)
    samples = [rng.randrange(1024) for _ in range(128)]
    beats = model.to_beats(samples, 16, 8)
    assert len(beats) == 16 and model.from_beats(beats) == samples
    assert beats[0] & 0x3FF == samples[0] and beats[0] >> 70 == samples[7]
    word = model.header_word(32, 16, 5, (123456, 49, 29))
    assert model.parse_header(word) == {"cost": 123456, "pair": 29, "split": 49,
                                        "height": 16, "width": 32, "count": 5}


def test_case_files():
    for name in CASE_NAMES:
        path = os.path.join(CASES, f"{name}.hex")
        assert os.path.exists(path), f"{path} is missing, run python3 model/make_cases.py"
        count = 0
        for header, source, predictions in model.read_case_file(path):
            winner, _ = model.score_cu(header["width"], header["height"], source, predictions)
            assert winner == (header["cost"], header["split"], header["pair"]), (name, count)
            count += 1
        assert count > 0, name
        print(f"  {name}.hex: {count} CUs agree")


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"{name} FAILED")
            traceback.print_exc()
        else:
            passed += 1
            print(f"{name} ok")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
