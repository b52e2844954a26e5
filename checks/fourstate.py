#!/usr/bin/env python3
"""Runs the four-state reset bench on the RTL or on a netlist and judges its verdict."""

import argparse
import os
import sys

import netlist
import simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="design, models and bench")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="netlist, besides the files, whose cells need models")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    files = list(args.files)
    try:
        missing = [path for path in files + args.netlist if not os.path.isfile(path)]
        if missing:
            raise simulate.SimulationError("missing " + ", ".join(missing))
        if args.netlist:
            if not args.liberty:
                raise simulate.SimulationError("a netlist needs --liberty for its cell models")
            modules = netlist.read(args.netlist)
            masters = {i.master for m in modules.values() for i in m.instances} - set(modules)
            masters = {m for m in masters if m.endswith(("_R", "_L", "_SL"))}
            models = os.path.join(args.work, "cells.v")
            simulate.cell_models(args.liberty, masters, models, os.path.join(args.work, "cells.log"))
            files = [models] + args.netlist + files
        status, lines = simulate.run(args.sim, files, os.path.join(args.work, "simulation.log"), args.timeout)
    except (OSError, netlist.NetlistError, simulate.SimulationError) as error:
        print(f"fourstate: {error}")
        return 1

    for line in lines:
        if line.startswith(("FIGURE", "fourstate:")):
            print(line)
    verdict = [line for line in lines if line.startswith("FOURSTATE")]
    figures = [line for line in lines if line.startswith("FIGURE fourstate_")]
    if status != 0 or verdict != ["FOURSTATE PASS"] or len(figures) != 2:
        print(f"fourstate: simulation exit {status}, verdict {verdict or 'missing'}, "
              f"see {args.work}/simulation.log")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
