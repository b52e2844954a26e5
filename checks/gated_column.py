#!/usr/bin/env python3
"""Checks the power-recovery revision's placed top against release 1.0's placed top.

The revision keeps release 1.0's die, ports, tiles and SRAMs, so these must equal release 1.0's in the
placed DEF. Each SRAM's clock must come from a clock gate, straight or through the buffer that the
tree puts behind it, placed within reach of the SRAM's clock pin, on the pin's side of the macro.
"""

import argparse
import re
import sys


from column import DefError, read_def, section


def read_nets(path):
    """Each net's (instance, pin) connections, from the DEF's NETS section."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(str(error)) from None
    nets = {}
    for block in re.split(r"\n(?=\s*- )", section(text, "NETS", path)):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block.split(";")[0])
    return nets


def read_lef_pins(paths, macros):
    """Size and clk pin centre (in the macro's own frame, um) of each named macro."""
    found = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise DefError(str(error)) from None
        for macro in macros:
            body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}", text, re.S | re.M)
            if not body:
                continue
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body.group(1))
            pin = re.search(r"PIN clk\n(.*?)END clk", body.group(1), re.S)
            rect = pin and re.search(r"RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)", pin.group(1))
            if not size or not rect:
                raise DefError(f"{path}: {macro} has no SIZE or clk pin")
            x0, y0, x1, y1 = map(float, rect.groups())
            found[macro] = (float(size.group(1)), float(size.group(2)), (x0 + x1) / 2, (y0 + y1) / 2)
    missing = set(macros) - set(found)
    if missing:
        raise DefError(f"no LEF view of {', '.join(sorted(missing))}")
    return found


def gate_of(nets, sink):
    """The clock gates that drive a pin, straight or through the one buffer that the tree puts behind."""
    net = [pins for pins in nets.values() if sink in pins]
    if len(net) != 1:
        return []
    gates = [inst for inst, pin in net[0] if pin == "GCLK"]
    buffers = [inst for inst, pin in net[0] if pin == "Y"]
    if not gates and len(buffers) == 1:
        above = [pins for pins in nets.values() if (buffers[0], "A") in pins]
        gates = [inst for inst, pin in (above[0] if len(above) == 1 else []) if pin == "GCLK"]
    return gates


def placed_point(x, y, orient, width, height, px, py):
    """A point of the macro's frame at its place, for the orientations the floorplan uses."""
    if orient in ("N", "R0"):
        return x + px, y + py
    if orient in ("FN", "MY"):
        return x + width - px, y + py
    if orient in ("S", "R180"):
        return x + width - px, y + height - py
    if orient in ("FS", "MX"):
        return x + px, y + height - py
    raise DefError(f"orientation {orient} is not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revision", help="the revision's placed DEF")
    parser.add_argument("released", help="release 1.0's placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the SRAMs")
    parser.add_argument("--count", type=int, default=8, help="gated SRAMs expected")
    parser.add_argument("--reach", type=float, default=3.0, help="gate origin to clock pin, at most (um)")
    args = parser.parse_args()

    try:
        units, die, components, pins = read_def(args.revision)
        nets = read_nets(args.revision)
        released_units, released_die, released_components, released_pins = read_def(args.released)
        if units != released_units:
            raise DefError(f"units {units} against release 1.0's {released_units}")
        srams = {name: value for name, value in components.items() if value[0].startswith("fakeram")}
        views = read_lef_pins(args.lef, sorted({value[0] for value in srams.values()}))
    except DefError as error:
        print(f"gated_column: FAIL, {error}")
        return 1

    errors = []
    if die != released_die:
        errors.append(f"die {die} against release 1.0's {released_die}")
    moved = sorted(name for name in set(pins) | set(released_pins) if pins.get(name) != released_pins.get(name))
    if moved:
        errors.append(f"{len(moved)} ports placed otherwise: {', '.join(moved[:5])}")
    macros = {name for name, value in released_components.items()
              if value[0].startswith("fakeram") or value[0] == "attn_tile"}
    for name in sorted(macros):
        if components.get(name) != released_components[name]:
            errors.append(f"{name} at {components.get(name)} against release 1.0's {released_components[name]}")

    gated = 0
    for name, (master, x, y, orient) in sorted(srams.items()):
        width, height, px, py = views[master]
        pin_x, pin_y = placed_point(x / units, y / units, orient, width, height, px, py)
        drivers = gate_of(nets, (name, "clk"))
        if len(drivers) != 1 or drivers[0] not in components:
            errors.append(f"{name}/clk is not driven by one clock gate")
            continue
        gate = components[drivers[0]]
        distance = abs(gate[1] / units - pin_x) + abs(gate[2] / units - pin_y)
        side = (gate[1] / units - x / units) if pin_x > x / units + width / 2 else (x / units - gate[1] / units)
        print(f"gated_column: {drivers[0]} at ({gate[1] / units:.3f}, {gate[2] / units:.3f}), "
              f"{distance:.3f} um from the clock pin of {name} at ({pin_x:.3f}, {pin_y:.3f})")
        if distance > args.reach or side < 0:
            errors.append(f"{drivers[0]} is {distance:.3f} um from the clock pin of {name}, "
                          f"over {args.reach} um or on the far side")
        else:
            gated += 1
    if gated != args.count:
        errors.append(f"{gated} gated SRAMs, expected {args.count}")

    for error in errors:
        print(f"gated_column: {error}")
    if errors:
        print("gated_column: FAIL")
        return 1
    print(f"gated_column: PASS, die, {len(pins)} ports and {len(macros)} macros as in release 1.0, "
          f"{gated} gates beside their SRAMs' clock pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
