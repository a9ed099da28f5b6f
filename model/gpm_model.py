#!/usr/bin/env python3
# GPM search reference model

import argparse
import functools
import sys

# Split tables of ITU-T H.266 (Versatile video coding), clause 8.5.7.2, Table 36
ANGLE_IDX = (
    0, 0, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5,
    5, 5, 8, 8, 11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13,
    14, 14, 14, 14, 16, 16, 18, 18, 18, 19, 19, 19, 20, 20, 20, 21,
    21, 21, 24, 24, 27, 27, 27, 28, 28, 28, 29, 29, 29, 30, 30, 30,
)
DISTANCE_IDX = (
    1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1,
    2, 3, 1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3,
    0, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1,
    2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3,
)

# Displacement table of the same clause, Table 37
DIS_LUT = {
    0: 8, 2: 8, 3: 8, 4: 4, 5: 4, 6: 2, 8: 0, 10: -2, 11: -4, 12: -4, 13: -8, 14: -8,
    16: -8, 18: -8, 19: -8, 20: -4, 21: -4, 22: -2, 24: 0, 26: 2, 27: 4, 28: 4, 29: 8, 30: 8,
}

SPLITS = 64
MAX_CANDIDATES = 6
SAMPLE_BITS = 10
SUM_BITS = 22
LANE_CHOICES = (4, 8)
BEAT_SAMPLES = 8
WORD_SAMPLES = 16

# Pair stage: 64 splits at two cycles each
PAIR_STAGE_CYCLES = 128

# Budget for one prediction bank turn: full flag to first read issue, plus free flag to the
# first beat taken into the bank again. Only matters when reads run as fast as the stream.
BANK_TURN_CYCLES = 4

# The 14 CU sizes, ordered by log2(H/8) then log2(W/8)
SIZES = tuple(
    (8 << log_w, 8 << log_h)
    for log_h in range(4)
    for log_w in range(4)
    if abs(log_w - log_h) <= 2
)


def log_size(length):
    return (length // 8).bit_length() - 1


def pair_index(first, second):
    return 5 * first + (second if second < first else second - 1)


def pair_from_index(pair):
    first = pair // 5
    rest = pair % 5
    second = rest if rest < first else rest + 1
    return first, second


def weight_value(split, width, height, x, y):
    angle = ANGLE_IDX[split]
    distance = DISTANCE_IDX[split]
    displacement_x = angle
    displacement_y = (angle + 8) % 32
    part_flip = 0 if 13 <= angle <= 27 else 1
    shift_hor = 0 if angle % 16 == 8 or (angle % 16 != 0 and height >= width) else 1

    # offsets of the sample grid, moved by the distance
    if shift_hor == 0:
        step = (distance * height) >> 3
        offset_x = (-width) >> 1
        offset_y = ((-height) >> 1) + (step if angle < 16 else -step)
    else:
        step = (distance * width) >> 3
        offset_x = ((-width) >> 1) + (step if angle < 16 else -step)
        offset_y = (-height) >> 1

    weight_idx = ((((x + offset_x) << 1) + 1) * DIS_LUT[displacement_x]
                  + (((y + offset_y) << 1) + 1) * DIS_LUT[displacement_y])
    weight_idx_l = 32 + weight_idx if part_flip else 32 - weight_idx
    return min(max((weight_idx_l + 4) >> 3, 0), 8)


def in_partition0(split, width, height, x, y):
    return weight_value(split, width, height, x, y) >= 4


@functools.cache
def partition_mask(split, width, height):
    return tuple(
        tuple(in_partition0(split, width, height, x, y) for x in range(width))
        for y in range(height)
    )


def runs_from_mask(mask):
    # Turn each row into (side, column): side 0 keeps x < column, side 1 keeps x >= column.
    runs = []
    for row in mask:
        width = len(row)
        count = sum(row)
        if row == tuple(x < count for x in range(width)):
            runs.append((0, count))
        elif row == tuple(x >= width - count for x in range(width)):
            runs.append((1, width - count))
        else:
            raise ValueError("row of partition 0 is not a run from either edge")
    return tuple(runs)


@functools.cache
def row_runs(split, width, height):
    return runs_from_mask(partition_mask(split, width, height))


def check_size(width, height):
    if (width, height) not in SIZES:
        raise ValueError(f"{width}x{height} is not one of the 14 CU sizes")


def candidate_sums(source, prediction, width, height, runs=None):
    """Return the 65 sums of one candidate: P0[0..63], then T."""
    check_size(width, height)
    limit = (1 << SAMPLE_BITS) - 1
    if len(source) != width * height or len(prediction) != width * height:
        raise ValueError("sample count does not match the CU size")

    # row prefix sums of |src - pred|
    prefixes = []
    total = 0
    for y in range(height):
        prefix = [0]
        for x in range(width):
            a = source[y * width + x]
            b = prediction[y * width + x]
            if not (0 <= a <= limit and 0 <= b <= limit):
                raise ValueError("sample outside 10 bits")
            prefix.append(prefix[-1] + abs(a - b))
        prefixes.append(prefix)
        total += prefix[-1]

    # partition 0 sums, one run per row
    sums = []
    for split in range(SPLITS):
        split_runs = runs[split] if runs is not None else row_runs(split, width, height)
        acc = 0
        for prefix, (side, column) in zip(prefixes, split_runs):
            acc += prefix[column] if side == 0 else prefix[-1] - prefix[column]
        sums.append(acc)
    sums.append(total)

    for value in sums:
        assert 0 <= value < (1 << SUM_BITS)
    return sums


def candidate_sums_direct(source, prediction, width, height):
    """Same sums, one sample at a time from wValue (slow, for checking)."""
    sums = [0] * (SPLITS + 1)
    for y in range(height):
        for x in range(width):
            d = abs(source[y * width + x] - prediction[y * width + x])
            sums[SPLITS] += d
            for split in range(SPLITS):
                if in_partition0(split, width, height, x, y):
                    sums[split] += d
    return sums


def pick_winner(all_sums, count):
    """Lowest {cost, split, pair} over ordered pairs of the first count candidates."""
    best = None
    for split in range(SPLITS):
        for first in range(count):
            for second in range(count):
                if first == second:
                    continue
                cost = all_sums[first][split] + all_sums[second][SPLITS] - all_sums[second][split]
                assert 0 <= cost < (1 << SUM_BITS)
                key = (cost, split, pair_index(first, second))
                if best is None or key < best:
                    best = key
    return best


def score_cu(width, height, source, predictions, runs=None):
    """Score one CU. Returns ((cost, split, pair), sums per candidate)."""
    count = len(predictions)
    if not 2 <= count <= MAX_CANDIDATES:
        raise ValueError("N must be 2 to 6")
    all_sums = [candidate_sums(source, prediction, width, height, runs) for prediction in predictions]
    return pick_winner(all_sums, count), all_sums


def cu_interval(width, height, count, lanes):
    """Intended cycles between results of back-to-back CUs, with every stream and res_ready busy."""
    samples = width * height
    read = samples // lanes
    write = samples // BEAT_SAMPLES

    # two prediction banks take turns, so a candidate also waits for half a bank turn
    candidate = max(read, write, -(-(read + write + BANK_TURN_CYCLES) // 2))
    return max(count * candidate, PAIR_STAGE_CYCLES)


def region_pass(width, height, count, lanes):
    return count * width * height // lanes


# Stream beats and case files

def to_beats(samples, width, height):
    beats = []
    for start in range(0, width * height, BEAT_SAMPLES):
        word = 0
        for i, value in enumerate(samples[start:start + BEAT_SAMPLES]):
            word |= value << (SAMPLE_BITS * i)
        beats.append(word)
    return beats


def from_beats(beats):
    samples = []
    for word in beats:
        for i in range(BEAT_SAMPLES):
            samples.append((word >> (SAMPLE_BITS * i)) & ((1 << SAMPLE_BITS) - 1))
    return samples


def header_word(width, height, count, winner):
    cost, split, pair = winner
    return ((cost << 18) | (pair << 13) | (split << 7)
            | (log_size(height) << 5) | (log_size(width) << 3) | count)


def parse_header(word):
    return {
        "cost": (word >> 18) & ((1 << SUM_BITS) - 1),
        "pair": (word >> 13) & 0x1F,
        "split": (word >> 7) & 0x3F,
        "height": 8 << ((word >> 5) & 3),
        "width": 8 << ((word >> 3) & 3),
        "count": word & 7,
    }


def read_case_file(path):
    """Yield (header, source, predictions) for every CU of a case file."""
    with open(path) as handle:
        words = [int(line.strip(), 16) for line in handle
                 if line.strip() and not line.strip().startswith("//")]
    position = 1
    for _ in range(words[0]):
        header = parse_header(words[position])
        position += 1
        beats = header["width"] * header["height"] // BEAT_SAMPLES
        source = from_beats(words[position:position + beats])
        position += beats
        predictions = []
        for _ in range(header["count"]):
            predictions.append(from_beats(words[position:position + beats]))
            position += beats
        yield header, source, predictions
    if position != len(words):
        raise ValueError(f"{path}: {len(words) - position} words after the last CU")


def throughput_table():
    lines = []
    title = ("CU size", "Samples", "Region pass L=4", "Interval L=4",
             "Region pass L=8", "Interval L=8")
    rows = []
    for width, height in sorted(SIZES, key=lambda size: (size[0] * size[1], size)):
        row = [f"{width}x{height}", str(width * height)]
        for lanes in LANE_CHOICES:
            row.append(str(region_pass(width, height, MAX_CANDIDATES, lanes)))
            row.append(str(cu_interval(width, height, MAX_CANDIDATES, lanes)))
        rows.append(row)
    widths = [max(len(title[i]), *(len(row[i]) for row in rows)) for i in range(len(title))]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(t.ljust(w) for t, w in zip(title, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Score the CUs of a case file, or print the interval table.")
    parser.add_argument("case_file", nargs="?", help="tests/cases/NAME.hex")
    parser.add_argument("--cu", type=int, help="only this CU (counted from 0)")
    parser.add_argument("--sums", action="store_true", help="print the 65 sums of every candidate")
    parser.add_argument("--throughput", action="store_true", help="print the interval table at N = 6")
    args = parser.parse_args()

    if args.throughput:
        print(throughput_table())
        return 0
    if not args.case_file:
        parser.error("give a case file or --throughput")

    mismatches = 0
    for index, (header, source, predictions) in enumerate(read_case_file(args.case_file)):
        if args.cu is not None and index != args.cu:
            continue
        width, height = header["width"], header["height"]
        winner, all_sums = score_cu(width, height, source, predictions)
        expected = (header["cost"], header["split"], header["pair"])
        status = "ok" if winner == expected else "MISMATCH"
        mismatches += winner != expected
        print(f"CU {index}: {width}x{height} N={len(predictions)} cost {winner[0]} "
              f"split {winner[1]} pair {winner[2]} {pair_from_index(winner[2])} {status}")
        if args.sums:
            for candidate, sums in enumerate(all_sums):
                print(f"  candidate {candidate} T {sums[SPLITS]}")
                for group in range(8):
                    values = " ".join(f"{v:7d}" for v in sums[8 * group:8 * group + 8])
                    print(f"    P0[{8 * group:2d}..{8 * group + 7:2d}] {values}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
