#!/usr/bin/env python3
"""Counts the K/V SRAMs' chip-enable cycles per block on the workload, released pair against derivative.

Sign-off's energy does not see a chip enable, since the SRAMs' Liberty views charge every clock edge
whatever it does. This check runs the workload run of each design file, unchanged, with the probes of
checks/kv_enable_probe.sv bound into the K/V SRAM models and the sequencer, and counts the clock edges
at which each K/V SRAM's chip enable is high, split into reads and writes, over the blocks streamed.
The derivative must read no more bits per block than release 1.0's pair: one access of 256 bits per
row where the pair made two of 128.

Exit 1 when a run does not end in BENCH PASS, when a probe line is missing or cannot be read, when the
two designs stream different numbers of blocks, or when the derivative reads or writes more bits per
block than the released pair.
"""

import argparse
import os
import re
import sys

import simulate

ENABLE = re.compile(r"^KV_ENABLE (\S+) width (\d+) reads (\d+) writes (\d+)$")
BLOCKS = re.compile(r"^KV_BLOCKS (\d+)$")


def count(name, design_path, master, width, models, args):
    """Blocks, read and write enables and bits of one design's workload run."""
    binds = os.path.join(args.work, f"{name}_binds.sv")
    with open(binds, "w") as handle:
        handle.write(f"bind {master} attn_kv_enable_probe #(.WIDTH({width})) u_kv_enable_probe (.*);\n")
    log, lines = simulate.run_workload(name, design_path, models, [args.probe, binds], args.sim, args.work,
                                       args.timeout)
    macros, blocks = [], []
    for line in lines:
        if line.startswith("KV_ENABLE"):
            match = ENABLE.match(line)
            if not match:
                raise simulate.SimulationError(f"{name}: unread line '{line}'")
            macros.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
        elif line.startswith("KV_BLOCKS"):
            match = BLOCKS.match(line)
            if not match:
                raise simulate.SimulationError(f"{name}: unread line '{line}'")
            blocks.append(int(match.group(1)))
    if len(blocks) != 1 or blocks[0] == 0:
        raise simulate.SimulationError(f"{name}: block count {blocks or 'missing'}, see {log}")
    if not macros or any(macro[1] != width for macro in macros):
        raise simulate.SimulationError(f"{name}: K/V probe lines {macros or 'missing'}, see {log}")
    reads = sum(macro[2] for macro in macros)
    writes = sum(macro[3] for macro in macros)
    for path, _, macro_reads, macro_writes in macros:
        print(f"{name}: {path}: {macro_reads} read and {macro_writes} write cycles")
    print(f"{name}: {blocks[0]} blocks, {len(macros)} K/V SRAMs of {width} bits: "
          f"{reads / blocks[0]:.1f} read and {writes / blocks[0]:.1f} write enable cycles per block, "
          f"{reads * width / blocks[0]:.0f} bits read per block")
    return blocks[0], reads, writes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="release 1.0's design file")
    parser.add_argument("--derivative", required=True, help="the derivative's design file")
    parser.add_argument("--released-models", nargs="+", required=True)
    parser.add_argument("--derivative-models", nargs="+", required=True)
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--probe", default="checks/kv_enable_probe.sv")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        released = count("released", args.released, "fakeram_256x128", 128, args.released_models, args)
        derived = count("derivative", args.derivative, "fakeram7_256x256", 256, args.derivative_models, args)
    except (OSError, ValueError, KeyError, TypeError, simulate.SimulationError) as error:
        print(f"kv_enables: {error}")
        return 1

    faults = []
    if released[0] != derived[0]:
        faults.append(f"the released run streams {released[0]} blocks, the derivative's {derived[0]}")
    blocks = derived[0]
    read_bits = (released[1] * 128 / released[0], derived[1] * 256 / blocks)
    write_bits = (released[2] * 128 / released[0], derived[2] * 256 / blocks)
    print(f"FIGURE kv_read_enables_per_block {derived[1] / blocks:.1f}")
    print(f"FIGURE kv_write_enables_per_block {derived[2] / blocks:.1f}")
    print(f"FIGURE kv_released_read_enables_per_block {released[1] / released[0]:.1f}")
    print(f"FIGURE kv_released_write_enables_per_block {released[2] / released[0]:.1f}")
    if read_bits[1] > read_bits[0]:
        faults.append(f"the derivative reads {read_bits[1]:.0f} bits a block, the released pair {read_bits[0]:.0f}")
    if write_bits[1] > write_bits[0]:
        faults.append(f"the derivative writes {write_bits[1]:.0f} bits a block, the released pair {write_bits[0]:.0f}")
    for fault in faults:
        print(f"kv_enables: FAIL, {fault}")
    if faults:
        return 1
    print(f"kv_enables: PASS, {read_bits[1]:.0f} bits read and {write_bits[1]:.0f} written a block, as the "
          f"released pair's {read_bits[0]:.0f} and {write_bits[0]:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
