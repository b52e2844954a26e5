#!/usr/bin/env python3
"""Runs the cluster bench's workload on the netlists and dumps the loaded and the idle window."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import netlist  # noqa: E402
import simulate  # noqa: E402

WINDOWS = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
WRAPPER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_trace.sv")


class ActivityError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ActivityError(f"the simulation ran past {timeout} s, see {log}")
        except OSError as error:
            raise ActivityError(f"cannot start the simulator: {error}")
    with open(log) as handle:
        return status, handle.read().splitlines()


def dump_span(path):
    """First and last time stamps of a VCD file, in ns."""
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    unit = first = last = None
    header = ""
    with open(path) as handle:
        for line in handle:
            if first is None:
                header += line
                if "$enddefinitions" in line:
                    match = re.search(r"\$timescale\s*(\d+)\s*(\w+)\s*\$end", header)
                    if not match or match.group(2) not in units:
                        raise ActivityError(f"{path} has no time scale that can be read")
                    unit = int(match.group(1)) * units[match.group(2)]
                    first = -1
            elif line.startswith("#"):
                last = int(line[1:])
                if first < 0:
                    first = last
    if first is None or first < 0:
        raise ActivityError(f"{path} holds no time stamp")
    return first * unit, last * unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command, which compiles and runs")
    parser.add_argument("--netlist", action="append", default=[], help="netlist; without one the sources are RTL")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty giving the cell functions")
    parser.add_argument("--source", action="append", default=[], help="package, models and bench files")
    parser.add_argument("--plusargs", default="+test=workload +case=workload")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        files = list(args.netlist)
        if args.netlist:
            modules = netlist.read(args.netlist)
            masters = {instance.master for module in modules.values() for instance in module.instances}
            cells = sorted(master for master in masters - set(modules) if not master.startswith("fakeram"))
            models = os.path.join(args.work, "cells.v")
            simulate.cell_models(args.liberty, cells, models, os.path.join(args.work, "cells.log"))
            files.insert(0, models)
        command = shlex.split(args.sim) + files + args.source + [WRAPPER] + shlex.split(args.plusargs)

        # The whole run first. It must pass, and it gives the windows.
        status, lines = run(command, os.path.join(args.work, "workload.log"), args.timeout)
        if status != 0 or "BENCH PASS" not in [line.strip() for line in lines]:
            failure = next((line for line in lines if "BENCH FAIL" in line or "ERROR" in line), f"exit {status}")
            raise ActivityError(f"the workload run failed: {failure}")
        figures = {}
        for line in lines:
            match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
            if match and match.group(1) in WINDOWS:
                figures[match.group(1)] = float(match.group(2))
        missing = [name for name in WINDOWS if name not in figures]
        if missing:
            raise ActivityError("the workload run printed no " + ", ".join(missing))

        # Then each window alone, dumped by the wrapper.
        for window in ("load", "idle"):
            begin, end = figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]
            dump = os.path.abspath(os.path.join(args.work, f"{window}.vcd"))
            if os.path.exists(dump):
                os.remove(dump)
            trace = [f"+trace={dump}", f"+trace_begin_ns={begin:.3f}", f"+trace_end_ns={end:.3f}"]
            status, lines = run(command + trace, os.path.join(args.work, f"{window}.log"), args.timeout)
            if status != 0 or not os.path.exists(dump) or not any(l.startswith("power_trace:") for l in lines):
                raise ActivityError(f"the {window} window was not dumped, see {args.work}/{window}.log")
            # Power divides toggles by the span of the dump, which must therefore be the window.
            first, last = dump_span(dump)
            if abs(first - begin) > 1.0 or abs(last - end) > 1.0:
                raise ActivityError(f"{dump} spans {first:.3f} to {last:.3f} ns, not the {window} window")
            print(f"activity: {window} window from {begin:.3f} to {end:.3f} ns in {dump}")
    except (ActivityError, simulate.SimulationError, netlist.NetlistError, OSError) as error:
        print(f"activity: {error}")
        return 1
    for name in WINDOWS:
        print(f"FIGURE {name} {figures[name]:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
