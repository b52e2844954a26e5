#!/usr/bin/env python3
"""Write the cluster bench vectors in tests/cases/ from the reference model."""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.attn_model import (  # noqa: E402
    BLOCK_KEYS, E4M3_MAX, E8M0_NAN, HEAD_DIM, MX_BLOCK, TILES, Block, Group, e4m3_round_saturate,
    fp32_float, load_beats, mx_scale_code, result_beats, trace_cluster, trace_group,
    floor_log2)

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIR = REPOSITORY / "tests" / "cases"

E4M3_NAN = 0x7F
E4M3_NEG_NAN = 0xFF
E4M3_ONE = 0x38
E4M3_SMALLEST = 0x01
E4M3_NEG_MAX = 0xFE
E8M0_ONE = 127


# Float data to MXFP8

def quantize_block(values):
    """One MX block by the OCP rule: shared exponent floor(log2(amax)) - 8, elements RNE saturating."""
    largest = max(abs(value) for value in values)
    if largest == 0:
        return E8M0_ONE, [0] * len(values)
    code = min(mx_scale_code(floor_log2(Fraction(largest))), 254)
    factor = Fraction(2) ** (127 - code)
    return code, [e4m3_round_saturate(Fraction(value) * factor) for value in values]


def quantize_row(values):
    scales = []
    codes = []
    for start in range(0, len(values), MX_BLOCK):
        scale, elements = quantize_block(values[start:start + MX_BLOCK])
        scales.append(scale)
        codes.extend(elements)
    return codes, scales


def hadamard(size):
    matrix = [[1]]
    while len(matrix) < size:
        matrix = [row + row for row in matrix] + [row + [-x for x in row] for row in matrix]
    return matrix


HADAMARD = hadamard(HEAD_DIM)


def rotate(vector):
    return [sum(h * x for h, x in zip(row, vector)) / 8.0 for row in HADAMARD]


# Random groups

def normal(rng):
    """Roughly standard normal from twelve uniforms, because it needs no library function that could round differently elsewhere."""
    return sum(rng.random() for _ in range(12)) - 6.0


def random_group(rng, key_gains, score_gain=0.5, value_spread=2):
    """A query group of len(key_gains) blocks with rotated, quantized Q and K.

    Raw Q and K carry a few large channels, as real activations do, and the
    rotation spreads them before quantization. A larger key gain raises the
    scores of that block, which moves the running max.
    """
    outlier_channels = rng.sample(range(HEAD_DIM), 2)

    queries = []
    query_scales = []
    for _ in range(TILES):
        raw = [normal(rng) for _ in range(HEAD_DIM)]
        raw[rng.randrange(HEAD_DIM)] *= 4.0
        codes, scales = quantize_row([score_gain * x for x in rotate(raw)])
        queries.append(codes)
        query_scales.append(scales)

    blocks = []
    for gain in key_gains:
        keys = []
        key_scales = []
        for _ in range(BLOCK_KEYS):
            raw = [normal(rng) for _ in range(HEAD_DIM)]
            for channel in outlier_channels:
                raw[channel] *= 3.0
            codes, scales = quantize_row([gain * x for x in rotate(raw)])
            keys.append(codes)
            key_scales.append(scales)
        values = []
        value_scales = []
        for _ in range(HEAD_DIM):
            magnitude = 2.0 ** rng.randint(-value_spread, value_spread) * rng.uniform(1.0, 2.0)
            codes, scales = quantize_row([magnitude * normal(rng) for _ in range(BLOCK_KEYS)])
            values.append(codes)
            value_scales.append(scales[0])
        blocks.append(Block(keys, key_scales, values, value_scales))
    return Group(queries, query_scales, blocks)


def score_statistics(group):
    """Score range, and the rows whose max rose or stayed above a block's own max, per block."""
    traces = trace_group(group)
    scores = [fp32_float(score) for trace in traces for block in trace.blocks for score in block.scores]
    rises = [0] * len(group.blocks)
    stays = [0] * len(group.blocks)
    for trace in traces:
        for index, block in enumerate(trace.blocks[1:], start=1):
            if fp32_float(block.m_new) > fp32_float(block.m_old):
                rises[index] += 1
            if fp32_float(block.block_max) < fp32_float(block.m_old):
                stays[index] += 1
    return min(scores), max(scores), rises, stays, traces


# Cases

def case_minimal(seed):
    rng = random.Random(seed)
    return [random_group(rng, [1.0])], [{}]


def case_workload(seed):
    """Four groups of three blocks. The middle block raises the max and the last one stays below it."""
    rng = random.Random(seed)
    gain_sets = [[0.8, 1.3, 0.6], [0.9, 1.25, 0.7], [0.7, 1.2, 0.9], [1.0, 1.3, 0.5]]
    groups = []
    for gains in gain_sets:
        group = random_group(rng, gains)
        low, high, rises, stays, _ = score_statistics(group)
        if not (-25 < low < -12 and 12 < high < 25 and rises[1] >= 4 and stays[2] >= 2):
            raise RuntimeError(f"workload group {len(groups)} off target: scores {low:.1f}..{high:.1f}, "
                               f"max rose in {rises[1]} rows, stayed above in {stays[2]} rows")
        groups.append(group)
    return groups, [{} for _ in groups]


def case_short(seed):
    rng = random.Random(seed)
    groups = [random_group(rng, [1.0] * count) for count in (1, 2, 1, 2, 1)]
    return groups, [{} for _ in groups]


def _window_group(rng):
    """Dims 0..31 of rows 0..4 and keys 0..5 hold the dot-unit corner cases, dims 32..63 random.

    Scales are chosen so that each row's own corner case lands near its other
    scores (row 0 key 0 adds exactly 1.0 through full cancellation), and the
    cross terms between the patterns stay small.
    """
    group = random_group(rng, [1.0], score_gain=0.3)
    block = group.blocks[0]
    zeros = [0] * MX_BLOCK
    for row in range(TILES):
        group.queries[row][:MX_BLOCK] = zeros
        group.query_scales[row][0] = E8M0_ONE
    for key in range(BLOCK_KEYS):
        block.keys[key][:MX_BLOCK] = zeros
        block.key_scales[key][0] = E8M0_ONE

    # full cancellation: 448*448 - 448*448 + 2^-18
    group.queries[0][:3] = [E4M3_MAX, E4M3_MAX, E4M3_SMALLEST]
    block.keys[0][:4] = [E4M3_MAX, E4M3_NEG_MAX, E4M3_SMALLEST, 0x80 | E4M3_SMALLEST]
    block.key_scales[0][0] = 127 + 18

    # smallest subnormal products summing to one unit
    group.queries[1][4:31] = [E4M3_SMALLEST] * 27
    group.query_scales[1][0] = 127 + 17
    block.keys[1][4:31] = [E4M3_SMALLEST] * 14 + [0x80 | E4M3_SMALLEST] * 13
    block.key_scales[1][0] = 127 + 1

    # 32 products of 448*448, both signs
    group.queries[2][:MX_BLOCK] = [E4M3_MAX] * MX_BLOCK
    group.queries[3][:MX_BLOCK] = [E4M3_NEG_MAX] * MX_BLOCK
    block.keys[2][:MX_BLOCK] = [E4M3_MAX] * MX_BLOCK
    block.key_scales[2][0] = 127 - 20

    # 32 smallest subnormal products
    group.queries[4][:MX_BLOCK] = [E4M3_SMALLEST] * MX_BLOCK
    group.query_scales[4][0] = 127 + 17
    block.keys[3][:MX_BLOCK] = [E4M3_SMALLEST] * MX_BLOCK
    block.key_scales[3][0] = 127 - 3

    # scores that are FP32 subnormals
    block.keys[4][4] = E4M3_SMALLEST
    block.key_scales[4][0] = 0
    block.keys[4][MX_BLOCK:] = zeros

    # row 6 scores spread past the exp2 clamp, row 7 scores nearly equal
    group.query_scales[6][1] += 5
    group.query_scales[7][1] -= 6
    return group


def case_specials(seed):
    rng = random.Random(seed)
    groups = []
    expected = []

    def add(group, reasons):
        groups.append(group)
        expected.append(reasons)

    def every_row(reason):
        return {row: reason for row in range(TILES)}

    # NaN element, NaN scale and a score overflow in single rows of Q
    group = random_group(rng, [1.0])
    group.queries[1][10] = E4M3_NAN
    group.query_scales[4][1] = E8M0_NAN
    group.queries[6][63] = E4M3_NEG_NAN
    group.queries[2][:MX_BLOCK] = [E4M3_MAX] * MX_BLOCK
    group.query_scales[2][0] = 0xFE
    add(group, {1: "nan: key", 2: "overflow: score", 4: "nan: key", 6: "nan: key"})

    add(random_group(rng, [1.0, 1.0]), {})

    # NaN in the first key beat after a clean group
    group = random_group(rng, [1.0, 1.0])
    group.blocks[0].keys[0][0] = E4M3_NAN
    add(group, every_row("block 0 nan: key 0 dims block 0"))

    # key scale NaN in a later block
    group = random_group(rng, [1.0, 1.0])
    group.blocks[1].key_scales[20][1] = E8M0_NAN
    add(group, every_row("block 1 nan: key 20 dims block 1"))

    # NaN in the last value beat, then a clean group
    group = random_group(rng, [1.0, 1.0])
    group.blocks[1].values[HEAD_DIM - 1][BLOCK_KEYS - 1] = E4M3_NEG_NAN
    add(group, every_row("block 1 nan: value row 63"))
    add(random_group(rng, [1.0]), {})

    # value scale NaN
    group = random_group(rng, [1.0])
    group.blocks[0].value_scales[17] = E8M0_NAN
    add(group, every_row("block 0 nan: value row 17"))

    # o_5 overflows in every row (p = 1 on the max key), then a clean group
    group = random_group(rng, [1.0])
    group.blocks[0].values[5] = [E4M3_MAX] * BLOCK_KEYS
    group.blocks[0].value_scales[5] = 0xFE
    add(group, every_row("block 0 overflow: value row 5 result"))
    add(random_group(rng, [1.0, 1.0]), {})

    # accumulator overflow from two finite block results: rows 0..3 score every key 0,
    # so each block's o_9 is exactly 2^127 and the sum rounds to Inf
    group = random_group(rng, [1.0, 1.0])
    for row in range(4):
        group.queries[row] = [0] * HEAD_DIM
    for block in group.blocks:
        block.values[9] = [E4M3_ONE] * BLOCK_KEYS
        block.value_scales[9] = 249
    add(group, {row: "block 1 overflow: accumulator 9" for row in range(4)})

    add(_window_group(rng), {})
    return groups, expected


CASES = {
    "minimal": (1, case_minimal),
    "workload": (2, case_workload),
    "short": (3, case_short),
    "specials": (4, case_specials),
}


# Files

def case_files(name):
    """Contents of load.hex, expect.hex and info.hex for one case, with its groups and traces."""
    seed, builder = CASES[name]
    groups, expected = builder(seed)
    traces = trace_cluster(groups)
    results = [[trace.results for trace in group_traces] for group_traces in traces]

    # every NaN row must be the intended one, for the intended reason
    for index, group_traces in enumerate(traces):
        nan_rows = {row for row, trace in enumerate(group_traces) if trace.nan}
        if nan_rows != set(expected[index]):
            raise RuntimeError(f"{name} group {index}: NaN rows {sorted(nan_rows)}, "
                               f"expected {sorted(expected[index])}")
        for row, reason in expected[index].items():
            if not any(reason in event for event in group_traces[row].events):
                raise RuntimeError(f"{name} group {index} row {row}: no event '{reason}' "
                                   f"in {group_traces[row].events[:4]}")

    loads = load_beats(groups)
    expects = result_beats(results)
    header = f"// generated by model/gen_cases.py from seed {seed}; do not edit\n"
    files = {
        "load.hex": header + "".join(f"{beat.word():066x}\n" for beat in loads),
        "expect.hex": header + "".join(f"{beat.word():033x}\n" for beat in expects),
        "info.hex": header + "".join(f"{count:08x}\n" for count in
                                     (len(loads), len(expects), len(groups),
                                      sum(len(group.blocks) for group in groups))),
    }
    return files, groups, traces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write (default all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder that receives one folder per case")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing, exit 1 on a difference")
    arguments = parser.parse_args()

    failed = False
    for name in arguments.names:
        if name not in CASES:
            parser.error(f"unknown case {name}; known: {', '.join(CASES)}")
        files, groups, _ = case_files(name)
        folder = arguments.out / name
        if arguments.check:
            for file_name, text in files.items():
                path = folder / file_name
                if not path.is_file() or path.read_text() != text:
                    print(f"{path}: differs from the model")
                    failed = True
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (folder / file_name).write_text(text)
        counts = [int(line, 16) for line in files["info.hex"].splitlines()[1:]]
        print(f"{name}: {counts[0]} load beats, {counts[1]} result beats, "
              f"{counts[2]} groups, {counts[3]} blocks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
