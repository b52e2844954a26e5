#!/usr/bin/env python3
"""Print every intermediate value of one query row of one group of a bench case."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.attn_model import (  # noqa: E402
    bf16_to_fp32, fp32_float, load_beat_from_word, parse_load_beats, read_hex_words,
    result_beats, run_cluster, trace_cluster, word_mismatches)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def show(words, width, as_values, per_line=8, first_label=0):
    digits = width // 4
    lines = []
    for start in range(0, len(words), per_line):
        chunk = words[start:start + per_line]
        if as_values:
            widen = bf16_to_fp32 if width == 16 else (lambda word: word)
            text = " ".join(f"{fp32_float(widen(word)):>12.6g}" for word in chunk)
        else:
            text = " ".join(f"{word:0{digits}x}" for word in chunk)
        lines.append(f"    {first_label + start:2d}: {text}")
    return "\n".join(lines)


def scalar(word, width, as_values):
    if word is None:
        return "-"
    if as_values:
        return f"{fp32_float(bf16_to_fp32(word) if width == 16 else word):.9g}"
    return f"{word:0{width // 4}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="case folder name under tests/cases")
    parser.add_argument("--group", type=int, default=0)
    parser.add_argument("--row", type=int, default=0, help="query row, which is also the tile_id")
    parser.add_argument("--block", type=int, help="print this block only")
    parser.add_argument("--values", action="store_true", help="print FP32 and BF16 words as numbers")
    parser.add_argument("--cases-dir", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()

    folder = arguments.cases_dir / arguments.case
    beats = [load_beat_from_word(word) for word in read_hex_words(folder / "load.hex")]
    groups = parse_load_beats(beats)
    if not 0 <= arguments.group < len(groups):
        parser.error(f"case {arguments.case} has groups 0 to {len(groups) - 1}")
    if not 0 <= arguments.row < 8:
        parser.error("rows are 0 to 7")

    # the stored expectation must still match the model
    expected = read_hex_words(folder / "expect.hex")
    computed = [beat.word() for beat in result_beats(run_cluster(groups))]
    mismatches = word_mismatches(expected, computed)
    if mismatches:
        print(f"warning: {len(mismatches)} result beats of {folder}/expect.hex differ from the model")

    values = arguments.values
    trace = trace_cluster(groups)[arguments.group][arguments.row]
    group = groups[arguments.group]
    print(f"case {arguments.case}, group {arguments.group} of {len(groups)}, row {arguments.row}, "
          f"{len(group.blocks)} blocks")
    print(f"  query scales {group.query_scales[arguments.row][0]:02x} {group.query_scales[arguments.row][1]:02x}")

    for index, block in enumerate(trace.blocks):
        if arguments.block is not None and index != arguments.block:
            continue
        print(f"\nblock {index}{' (first)' if block.first else ''}")
        print("  block results dims 0..31 (key j)")
        print(show([parts[0] for parts in block.score_parts], 32, values))
        print("  block results dims 32..63 (key j)")
        print(show([parts[1] for parts in block.score_parts], 32, values))
        print("  scores s_j")
        print(show(block.scores, 32, values))
        print(f"  m_old {scalar(block.m_old, 32, values)}  m_new {scalar(block.m_new, 32, values)}  "
              f"bm {scalar(block.block_max, 32, values)}")
        print("  p_j (BF16)")
        print(show(block.probabilities, 16, values))
        print(f"  pmax {scalar(block.pmax, 16, values)}  scale code {block.scale:02x}")
        print("  q_j (E4M3)")
        print(show(block.quantized, 8, False))
        print(f"  S_p {scalar(block.block_sum, 32, values)}  r {scalar(block.rescale, 16, values)}")
        print("  o_d")
        print(show(block.outputs, 32, values))
        print("  acc_d after the block")
        print(show(block.accumulator, 32, values))
        print(f"  l {scalar(block.running_sum, 32, values)}")
        for event in block.events:
            print(f"  event {event}")

    print("\nresults (BF16)")
    print(show(trace.results, 16, values))
    print(f"nan flag {int(trace.nan)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
