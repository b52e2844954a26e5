#!/usr/bin/env python3
"""Fails when a cell of the top, or a port, sits on a net between two tiles."""

import argparse
import re
import sys

import lef
import netlist

OUTPUT_PIN = re.compile(r"^(stream|drain)_out_")
INPUT_PIN = re.compile(r"^(stream|drain)_in_")
# The search back from a tile input stops at registers and macros.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--tile", default="attn_tile")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, besides the kit's cells")
    args = parser.parse_args()

    try:
        masters = lef.read(lef.kit_cells() + args.lef)
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, args.top)
        nets = netlist.Nets(top, modules)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"tile_links: {error}")
        return 2

    unknown = {i.master for i in top.instances if i.master != args.tile and i.master not in masters}
    if unknown:
        print("tile_links: no LEF for " + ", ".join(sorted(unknown)))
        return 2

    tiles = [instance for instance in top.instances if instance.master == args.tile]
    if len(tiles) < 2:
        print(f"tile_links: {top.name} has {len(tiles)} instances of {args.tile}")
        return 2

    # driver of each net, from the output pins of tiles and cells
    drivers = {}
    for net, pins in nets.pins.items():
        for instance, pin in pins:
            if instance.master == args.tile and OUTPUT_PIN.match(pin):
                drivers[net] = (instance, pin)
            elif instance.master != args.tile and pin.split("[")[0] in masters[instance.master].outputs:
                drivers.setdefault(net, (instance, pin))

    links = 0
    faults = []
    for tile in tiles:
        for pin in tile.pins:
            if not INPUT_PIN.match(pin):
                continue
            for name, bit in netlist.pin_bits(top, tile, pin, modules):
                if bit in netlist.CONSTANTS:
                    continue
                net = nets.net_of(bit)
                source = drivers.get(net)
                if source and source[0].master == args.tile:
                    links += 1
                    others = [f"{i.name}.{p}" for i, p in nets.pins[net]
                              if (i, p) not in (source, (tile, name))]
                    others += [f"port {p}" for p in nets.ports.get(net, [])]
                    if others:
                        faults.append(f"{source[0].name}.{source[1]} -> {tile.name}.{name} also joins "
                                      + ", ".join(others))
                    if source[1].replace("_out_", "_in_") != name:
                        faults.append(f"{source[0].name}.{source[1]} drives {tile.name}.{name}")
                    continue
                path = cells_from_tile(net, drivers, nets, args.tile)
                if path:
                    links += 1
                    faults.append(f"{tile.name}.{name} is reached from {path[-1]} through " + ", ".join(path[:-1]))

    for fault in faults[:20]:
        print("tile_links: " + fault)
    if len(faults) > 20:
        print(f"tile_links: {len(faults) - 20} more")
    print(f"FIGURE tile_link_bits {links}")
    print(f"FIGURE top_cells_on_tile_links {len(faults)}")
    if links == 0:
        print("tile_links: no net joins two tiles")
        return 1
    return 1 if faults else 0


def cells_from_tile(net, drivers, nets, tile_master):
    """Cells between a tile output and this net, if a combinational path joins them."""
    seen = set()
    stack = [(net, [])]
    while stack:
        net, path = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = drivers.get(net)
        if source is None:
            continue
        instance, pin = source
        if instance.master == tile_master:
            if path:
                return path + [f"{instance.name}.{pin}"]
            continue
        if SEQUENTIAL.match(instance.master):
            continue
        for input_pin, bits in instance.pins.items():
            if input_pin == pin:
                continue
            for bit in bits:
                if bit not in netlist.CONSTANTS:
                    stack.append((nets.net_of(bit), path + [instance.name]))
    return None


if __name__ == "__main__":
    sys.exit(main())
