#!/usr/bin/env python3
"""SLVT share of the standard cells and hold-buffer share of their area, from a DEF or a netlist."""

import argparse
import re
import sys

import lef
import netlist

SLVT_LIMIT_PCT = 25.0
HOLD_LIMIT_PCT = 8.0
# Repair names its hold buffers hold<N>. The kit's HB cells are delay cells and count wherever they are.
HOLD_NAME = re.compile(r"^hold")
DELAY_CELL = re.compile(r"^HB\d")


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match or not section:
        raise ValueError(f"{path}: no DESIGN line or COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS says {section.group(1)}, read {len(components)}")
    return match.group(1), components


def netlist_components(paths, top_name):
    modules = netlist.read(paths)
    top = netlist.top_module(modules, top_name)
    return top.name, [(instance.name, instance.master) for instance in top.instances]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="+", help="one DEF, or the netlist files")
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, besides the kit's cells")
    args = parser.parse_args()

    try:
        masters = lef.read(lef.kit_cells() + args.lef)
        if args.design[0].endswith(".def"):
            level, components = def_components(args.design[0])
        else:
            level, components = netlist_components(args.design, args.top)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"cell_mix: {error}")
        return 2

    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        print(f"cell_mix: {level}: unknown master " + ", ".join(unknown[:10]))
        return 1

    cells = slvt = macros = physical = 0
    area = hold_area = 0.0
    for name, master_name in components:
        master = masters[master_name]
        if master.kind.startswith(("BLOCK", "PAD", "RING", "COVER")):
            macros += 1
            continue
        if master.kind not in ("CORE", "CORE TIEHIGH", "CORE TIELOW") or not master.outputs:
            physical += 1
            continue
        if master.area is None:
            print(f"cell_mix: {master_name} has no SIZE")
            return 2
        cells += 1
        area += master.area
        if master_name.endswith("_SL"):
            slvt += 1
        elif not master_name.endswith(("_L", "_R")):
            print(f"cell_mix: {master_name} has no threshold-voltage suffix")
            return 2
        if HOLD_NAME.match(name) or DELAY_CELL.match(master_name):
            hold_area += master.area

    if cells == 0:
        print(f"cell_mix: {level} has no standard cell")
        return 1
    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * hold_area / area
    print(f"FIGURE {level}_cells {cells}")
    print(f"FIGURE {level}_slvt_pct {slvt_pct:.2f}")
    print(f"FIGURE {level}_hold_buffer_area_pct {hold_pct:.2f}")
    print(f"cell_mix: {level}: {macros} macros and {physical} physical cells left out, "
          f"{area:.1f} um2 of standard cells, {hold_area:.1f} um2 of hold buffers")
    failed = False
    if slvt_pct > SLVT_LIMIT_PCT:
        print(f"cell_mix: {level}: SLVT is {slvt_pct:.2f}% of cells, over {SLVT_LIMIT_PCT}%")
        failed = True
    if hold_pct > HOLD_LIMIT_PCT:
        print(f"cell_mix: {level}: hold buffers are {hold_pct:.2f}% of cell area, over {HOLD_LIMIT_PCT}%")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
