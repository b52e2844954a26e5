#!/usr/bin/env python3
"""Compares the feed points in a sign-off configuration with the list that the power grid wrote."""

import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VSS")


def points(table, name):
    found = {}
    for net in NETS:
        if net not in table:
            raise ValueError(f"{name} has no sources.{net}")
        found[net] = [tuple(point) for point in table[net]]
    return found


def update(config_path, grid_path):
    with open(grid_path) as handle:
        lines = {line.split("=", 1)[0].strip(): line.rstrip("\n") for line in handle if line.startswith("sources.")}
    with open(config_path) as handle:
        text = handle.read()
    for net in NETS:
        key = f"sources.{net}"
        text, count = re.subn(rf"^{re.escape(key)} = .*$", lambda match: lines[key], text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"{config_path} has no line for {key}")
    with open(config_path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("grid", help="power_sources.toml written by the power grid stage")
    parser.add_argument("--update", action="store_true", help="write the grid's list into the configuration")
    args = parser.parse_args()

    try:
        with open(args.grid, "rb") as handle:
            grid = points(tomllib.load(handle).get("sources", {}), args.grid)
        if args.update:
            update(args.config, args.grid)
        with open(args.config, "rb") as handle:
            config = points(tomllib.load(handle).get("power", {}).get("sources", {}), args.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_sources: cannot read the lists: {error}")
        return 2

    misses = 0
    for net in NETS:
        committed, built = set(config[net]), set(grid[net])
        missing = sorted(built - committed)
        extra = sorted(committed - built)
        print(f"FIGURE power_sources_{net.lower()} {len(config[net])}")
        if missing or extra or len(config[net]) != len(committed):
            misses += 1
            print(f"power_sources: {net} differs from the grid: {len(config[net])} listed, {len(grid[net])} built, "
                  f"{len(missing)} missing, {len(extra)} not on the grid")
            for point in missing[:5]:
                print(f"  missing {list(point)}")
            for point in extra[:5]:
                print(f"  not on the grid {list(point)}")
    if misses:
        print("power_sources: FAIL, regenerate the list with 'make update-power-sources'")
        return 1
    print("power_sources: both lists equal the grid's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
