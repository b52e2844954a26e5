#!/usr/bin/env python3
"""Checks the 256x256 derivative's placed column against release 1.0's placed top.

The derivative is a drop-in for release 1.0's cluster, so its die, its ports and the places of its
tiles and 256x32 SRAMs must equal release 1.0's. Each fakeram7_256x256 must stand on the macro grid
(the least common multiple of the site and the M5 pitch across, of the row and the M4 pitch up),
oriented so that its signal pins, on the macro's left edge, face east into the buffer strip, and
inside the column west of the tiles.
"""

import argparse
import re
import sys

# orientations whose left edge of the macro ends up on the east side
EAST_FACING = {"FN", "S"}


class DefError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no {name} section")
    return match.group(2)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(str(error)) from None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*) ;", text, re.M)
    if not units or not die:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    components = {}
    for line in section(text, "COMPONENTS", path).splitlines():
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    pins = {}
    for block in re.split(r"\n(?=\s*- )", section(text, "PINS", path)):
        match = re.match(r"\s*- (\S+) ", block)
        if match:
            pins[match.group(1)] = " ".join(block.split())
    return int(units.group(1)), " ".join(die.group(1).split()), components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("derivative", help="the derivative's placed DEF")
    parser.add_argument("released", help="release 1.0's placed DEF")
    parser.add_argument("--master", default="fakeram7_256x256", help="the derivative's K/V SRAM")
    parser.add_argument("--count", type=int, default=2, help="K/V SRAMs expected")
    parser.add_argument("--x-grid", type=float, default=0.432, help="macro grid across, um")
    parser.add_argument("--y-grid", type=float, default=2.16, help="macro grid up, um")
    args = parser.parse_args()

    units, die, components, pins = read_def(args.derivative)
    released_units, released_die, released_components, released_pins = read_def(args.released)
    faults = []
    if units != released_units:
        faults.append(f"database units {units}, release 1.0 {released_units}")
    if die != released_die:
        faults.append(f"die {die}, release 1.0 {released_die}")

    missing = sorted(set(released_pins) - set(pins))
    extra = sorted(set(pins) - set(released_pins))
    moved = sorted(name for name in set(pins) & set(released_pins) if pins[name] != released_pins[name])
    for what, names in (("missing", missing), ("not in release 1.0", extra), ("placed otherwise", moved)):
        if names:
            faults.append(f"{len(names)} ports {what}: {', '.join(names[:5])}")
    print(f"column: {len(pins)} ports, {len(pins) - len(missing) - len(extra) - len(moved)} as in release 1.0")

    def same_places(master):
        ours = {name: place for name, place in components.items() if place[0] == master}
        theirs = {name: place for name, place in released_components.items() if place[0] == master}
        if ours != theirs:
            faults.append(f"{master}: {len(ours)} placed here, {len(theirs)} in release 1.0, "
                          f"{len(set(ours.items()) ^ set(theirs.items()))} places differ")
        return ours

    tiles = same_places("attn_tile")
    same_places("fakeram7_256x32")
    if not tiles:
        faults.append("no attn_tile instance")
    column_east = min((place[1] for place in tiles.values()), default=0)

    grid_x = round(args.x_grid * units)
    grid_y = round(args.y_grid * units)
    kv = {name: place for name, place in components.items() if place[0] == args.master}
    if len(kv) != args.count:
        faults.append(f"{len(kv)} {args.master} instances, expected {args.count}")
    for name, (master, x, y, orient) in sorted(kv.items()):
        where = f"{name} at ({x / units:.3f}, {y / units:.3f}) um, {orient}"
        if x % grid_x or y % grid_y:
            faults.append(f"{where}: off the {args.x_grid} x {args.y_grid} um macro grid")
        if orient not in EAST_FACING:
            faults.append(f"{where}: its pins do not face east")
        if x >= column_east:
            faults.append(f"{where}: not west of the tiles")
        print(f"column: {where}")

    for fault in faults:
        print(f"column: FAIL, {fault}")
    print("column: PASS" if not faults else f"column: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"column: FAIL, {error}")
        sys.exit(1)
