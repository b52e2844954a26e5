#!/usr/bin/env python3
"""Idle standard-cell power as a share of the loaded power, from the two window logs."""

import argparse
import re
import sys


def window_power(path, window):
    """Standard-cell power in mW from the log of one window's power session."""
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    if not any(line.startswith(f"window_power: {window} window,") for line in lines):
        raise ValueError(f"{path} is not the log of the {window} window")
    values = [float(m.group(1)) for m in (re.match(r"FIGURE window_power_mw (\S+)$", line) for line in lines) if m]
    if len(values) != 1:
        raise ValueError(f"{path} has {len(values)} lines FIGURE window_power_mw, not one")
    return values[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("load_log")
    parser.add_argument("idle_log")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--note", default="", help="printed ahead of the figures, such as what makes them estimates")
    args = parser.parse_args()

    try:
        load = window_power(args.load_log, "load")
        idle = window_power(args.idle_log, "idle")
    except ValueError as error:
        print(f"idle_power: {error}")
        return 1
    if load <= 0:
        print(f"idle_power: loaded power is {load} mW")
        return 1

    ratio = 100.0 * idle / load
    if args.note:
        print(f"NOTE {args.note}")
    print(f"FIGURE idle_power_mw {idle:.4f}")
    print(f"FIGURE load_power_mw {load:.4f}")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    if ratio > args.limit_pct:
        print(f"idle_power: FAIL, idle is {ratio:.2f}% of load, over {args.limit_pct:g}%")
        return 1
    print(f"idle_power: PASS, idle is {ratio:.2f}% of load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
