#!/usr/bin/env python3
"""Counts each SRAM's clock edges against its chip-enable cycles per block on the workload.

The power-recovery revision gates each SRAM's clock with its launched chip enable, so that the macro
sees a rising edge exactly in the cycles where it is accessed. This check runs the workload run of the
level's design file, unchanged, with the probes of checks/sram_clock_probe.sv bound into both SRAM
wrappers and the block probe of checks/kv_enable_probe.sv bound into the sequencer. For every SRAM it
counts the rising edges at the macro's clock pin and the cycles of the wrapper's ungated clock in which
the chip enable was high, each split into reads and writes. Release 1.0's design file, whose SRAM
clocks run in every cycle, can be given for comparison and is only reported.

Exit 1 when a run does not end in BENCH PASS, when a probe line is missing or cannot be read, when a
run shows another number of SRAMs than expected, streams no block or leaves an SRAM without an access,
or when any SRAM's read or write edges differ from its read or write enable cycles or it sees an edge
without its chip enable.
"""

import argparse
import os
import re
import sys

import simulate

CLOCK = re.compile(r"^SRAM_CLOCK (\S+) width (\d+) edges (\d+) (\d+) (\d+) enables (\d+) (\d+) cycles (\d+)$")
BLOCKS = re.compile(r"^KV_BLOCKS (\d+)$")
PROBE_SUFFIX = ".u_sram_clock_probe"


def count(name, design_path, models, args):
    """Blocks and, for each SRAM, its edges and enable cycles on one design's workload run."""
    log, lines = simulate.run_workload(name, design_path, models, [args.probe, args.block_probe], args.sim,
                                       args.work, args.timeout)
    srams, blocks = {}, []
    for line in lines:
        if line.startswith("SRAM_CLOCK"):
            match = CLOCK.match(line)
            if not match or not match.group(1).endswith(PROBE_SUFFIX):
                raise simulate.SimulationError(f"{name}: unread line '{line}'")
            # the SRAM's name in the cluster, as u_buffer_a.u_low
            path = match.group(1)[:-len(PROBE_SUFFIX)].split(".")
            numbers = [int(value) for value in match.groups()[1:]]
            srams[".".join(path[-2:])] = dict(zip(
                ("width", "read_edges", "write_edges", "idle_edges", "read_enables", "write_enables", "cycles"),
                numbers))
        elif line.startswith("KV_BLOCKS"):
            match = BLOCKS.match(line)
            if not match:
                raise simulate.SimulationError(f"{name}: unread line '{line}'")
            blocks.append(int(match.group(1)))
    if len(blocks) != 1 or blocks[0] == 0:
        raise simulate.SimulationError(f"{name}: block count {blocks or 'missing'}, see {log}")
    if len(srams) != args.srams:
        raise simulate.SimulationError(f"{name}: {len(srams)} SRAM probe lines, expected {args.srams}, see {log}")

    print(f"{name}: {blocks[0]} blocks, {next(iter(srams.values()))['cycles']} cycles; per block:")
    print(f"  {'SRAM':<20} {'width':>5} {'edges':>9} {'read':>9} {'write':>9} {'idle':>9} {'enables':>9} {'read':>9} "
          f"{'write':>9}")
    for sram, counts in sorted(srams.items()):
        edges = counts["read_edges"] + counts["write_edges"] + counts["idle_edges"]
        enables = counts["read_enables"] + counts["write_enables"]
        row = [edges, counts["read_edges"], counts["write_edges"], counts["idle_edges"], enables,
               counts["read_enables"], counts["write_enables"]]
        print(f"  {sram:<20} {counts['width']:>5} " + " ".join(f"{value / blocks[0]:>9.1f}" for value in row))
    return blocks[0], srams


def totals(srams):
    edges = sum(counts["read_edges"] + counts["write_edges"] + counts["idle_edges"] for counts in srams.values())
    enables = sum(counts["read_enables"] + counts["write_enables"] for counts in srams.values())
    return edges, enables


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="the power-recovery level's design file")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--released", help="release 1.0's design file, reported for comparison")
    parser.add_argument("--released-models", nargs="+")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--probe", default="checks/sram_clock_probe.sv")
    parser.add_argument("--block-probe", default="checks/kv_enable_probe.sv")
    parser.add_argument("--srams", type=int, default=8, help="SRAMs of the cluster")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        released = None
        if args.released:
            released = count("released", args.released, args.released_models or args.models, args)
        blocks, srams = count("level", args.level, args.models, args)
    except (OSError, ValueError, KeyError, TypeError, simulate.SimulationError) as error:
        print(f"sram_clocks: {error}")
        return 1

    faults = []
    for sram, counts in sorted(srams.items()):
        edges = counts["read_edges"] + counts["write_edges"] + counts["idle_edges"]
        enables = counts["read_enables"] + counts["write_enables"]
        if enables == 0:
            faults.append(f"{sram} is never accessed")
        if (counts["read_edges"], counts["write_edges"], counts["idle_edges"]) != \
                (counts["read_enables"], counts["write_enables"], 0):
            faults.append(f"{sram}: {edges} clock edges ({counts['read_edges']} read, {counts['write_edges']} "
                          f"write, {counts['idle_edges']} with chip enable low), {enables} chip-enable cycles "
                          f"({counts['read_enables']} read, {counts['write_enables']} write)")

    edges, enables = totals(srams)
    print(f"FIGURE sram_clock_edges_per_block {edges / blocks:.1f}")
    print(f"FIGURE sram_enable_cycles_per_block {enables / blocks:.1f}")
    if released:
        released_edges, released_enables = totals(released[1])
        print(f"FIGURE sram_released_clock_edges_per_block {released_edges / released[0]:.1f}")
        print(f"FIGURE sram_released_enable_cycles_per_block {released_enables / released[0]:.1f}")
    for fault in faults:
        print(f"sram_clocks: FAIL, {fault}")
    if faults:
        return 1
    print(f"sram_clocks: PASS, the {len(srams)} SRAMs see {edges / blocks:.1f} clock edges a block, one in each "
          f"of their chip-enable cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
