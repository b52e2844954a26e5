#!/usr/bin/env python3
"""Power of a cluster sign-off run by kind, and the energy of one block.

Reads the run's report.json and power/instances.tsv, and the tile's report.json. The tiles count the
tile run's power eight times, the SRAMs their stated power from the configuration plus what their
Liberty views charge, and the top's own cells are split into the clock tree (named tree cells and
clock gates), registers and the rest. The parts must add up to the run's power_mw.

    power_breakdown.py RUN TILE_RUN --stated fakeram_256x128=5 fakeram7_256x32=2 [--cycles 308]
        [--window-log LOG]

With --window-log (a flat window power log of the load window) it also gives the energy of one
block in that window: standard cells of top and tiles, the SRAMs' Liberty power and their stated
power.
"""

import argparse
import csv
import json
import pathlib
import re
import sys

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clk_|.*u_icg$|.*clock_gate)")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def fail(message):
    print(f"power_breakdown: FAIL, {message}")
    sys.exit(1)


def figures(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return report.get("figures", {})


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "sram"
    if cell == "attn_tile":
        return "tile"
    if CLOCK_NAMES.match(name) or cell.startswith("ICG"):
        return "clock"
    if REGISTER_CELLS.match(cell):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("tile_run")
    parser.add_argument("--stated", nargs="+", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=308)
    parser.add_argument("--window-log")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    top = figures(run / "report.json")
    tile = figures(pathlib.Path(args.tile_run) / "report.json")
    for name, found in (("run", top), ("tile run", tile)):
        if "power_mw" not in found or "period_ns" not in found:
            fail(f"the {name} has no power_mw or period_ns figure")
    stated = {}
    for item in args.stated:
        cell, _, value = item.partition("=")
        stated[cell] = float(value)

    parts = {key: 0.0 for key in ("sram_stated", "sram_pins", "sram_leakage", "clock", "register", "logic")}
    srams = {}
    rows = 0
    path = run / "power" / "instances.tsv"
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows += 1
                try:
                    internal = float(row["internal_w"]) * 1e3
                    switching = float(row["switching_w"]) * 1e3
                    leakage = float(row["leakage_w"]) * 1e3
                    total = float(row["total_w"]) * 1e3
                except (KeyError, TypeError, ValueError):
                    fail(f"{path}: unreadable row {rows}: {row}")
                kind = kind_of(row["instance"], row["cell"])
                if kind == "sram":
                    if row["cell"] not in stated:
                        fail(f"no stated power for {row['cell']}")
                    srams[row["instance"]] = row["cell"]
                    parts["sram_pins"] += internal + switching
                    parts["sram_leakage"] += leakage
                    parts["sram_stated"] += stated[row["cell"]]
                elif kind == "tile":
                    if total != 0.0:
                        fail(f"{row['instance']} has power of its own in {path}")
                else:
                    parts[kind] += total
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not srams:
        fail(f"no SRAM in {path}")

    parts["tiles"] = args.tiles * tile["power_mw"]
    total = sum(parts.values())
    if abs(total - top["power_mw"]) > 0.005 * top["power_mw"]:
        fail(f"the parts add up to {total:.3f} mW, the run gives {top['power_mw']:.3f} mW")

    period = top["period_ns"]
    labels = (
        ("tiles", f"tiles ({args.tiles} x {tile['power_mw']:.3f} mW)"),
        ("sram_stated", f"SRAM stated power ({len(srams)} macros)"),
        ("sram_pins", "SRAM clock and input pins (Liberty)"),
        ("sram_leakage", "SRAM leakage"),
        ("clock", "top clock tree and gates"),
        ("register", "top registers"),
        ("logic", "top logic and the rest"),
    )
    print(f"{'part':40s} {'mW':>9s} {'nJ a block':>11s}")
    for key, label in labels:
        print(f"{label:40s} {parts[key]:9.3f} {parts[key] * args.cycles * period / 1e3:11.3f}")
    print(f"{'total (power_mw)':40s} {top['power_mw']:9.3f} {top['power_mw'] * args.cycles * period / 1e3:11.3f}")

    if args.window_log:
        text = pathlib.Path(args.window_log).read_text()
        found = re.search(r"window_power: load window, standard cells ([0-9.]+) mW, SRAM macros ([0-9.]+) mW",
                          text)
        if not found:
            fail(f"{args.window_log} gives no load window power")
        cells, macros = float(found.group(1)), float(found.group(2))
        window = cells + macros + parts["sram_stated"]
        print(f"load window: standard cells {cells:.3f} mW, SRAM Liberty {macros:.3f} mW, SRAM stated "
              f"{parts['sram_stated']:.3f} mW, {window:.3f} mW, {window * args.cycles * period / 1e3:.3f} nJ a block")


if __name__ == "__main__":
    main()
