#!/usr/bin/env python3
"""Measures the clk_core cycles between one group's final result beat and the next group's first.

The interface gives a host at least --min clk_core cycles from the accepted beat with
m_result_tlast to the next group's first result beat, a figure derived from the sequencer's
schedule. This check runs the bench runs that a design file lists, unchanged, with the probe
checks/group_gap_probe.sv bound into the cluster, and takes from each run every group boundary:
the cycles until the next beat is offered (m_result_tvalid high) and until it is accepted.

Exit 1 when a boundary is offered in fewer than --min cycles, when a run does not end in BENCH PASS
or exits non-zero, when a GROUP_GAP line cannot be read, when a run's count of boundaries differs
from the probe's own count or is missing, or when no run shows a boundary.
"""

import argparse
import json
import os
import re
import sys

import simulate

GAP = re.compile(r"^GROUP_GAP offered (\d+) accepted (\d+)$")
COUNT = re.compile(r"^GROUP_GAP boundaries (\d+)$")


def clock_period(design):
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(periods) != 1:
        raise simulate.SimulationError(f"the design file gives {len(periods)} clk_core periods, not one")
    return periods[0]


def judge_run(lines, status):
    """The boundaries of one run as (offered, accepted) pairs, or an error."""
    gaps, counts = [], []
    for line in lines:
        if not line.startswith("GROUP_GAP"):
            continue
        gap, count = GAP.match(line), COUNT.match(line)
        if gap:
            gaps.append((int(gap.group(1)), int(gap.group(2))))
        elif count:
            counts.append(int(count.group(1)))
        else:
            return None, f"unread line '{line}'"
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if status != 0 or verdict[-1:] != ["BENCH PASS"]:
        return None, f"exit {status}, bench verdict {verdict[-1] if verdict else 'missing'}"
    if counts != [len(gaps)]:
        return None, f"{len(gaps)} boundaries printed, the probe counted {counts or 'nothing'}"
    return gaps, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="design file whose RTL, bench files and runs are used")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", default=[], help="behavioural models the bench needs")
    parser.add_argument("--probe", default="checks/group_gap_probe.sv")
    parser.add_argument("--min", type=int, required=True, help="fewest clk_core cycles the interface gives")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        design = json.load(open(args.design))
        bench = design["bench"]
        files = design["files"] + args.models + bench["files"] + [args.probe]
        runs = bench["plusargs"]
        period = clock_period(design)
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            raise simulate.SimulationError("missing " + ", ".join(missing))
        if not runs:
            raise simulate.SimulationError(f"{args.design} lists no bench runs")
        results, failures = [], []
        for run in runs:
            name = re.sub(r"[^A-Za-z0-9=_]", "_", run)
            log = os.path.join(args.work, f"{name}.log")
            plusargs = run.split() + [f"+period_ns={period}"]
            status, lines = simulate.run(args.sim, files + plusargs, log, args.timeout)
            gaps, error = judge_run(lines, status)
            if error:
                failures.append(f"{run}: {error}, see {log}")
                continue
            results.append((run, gaps))
    except (OSError, ValueError, KeyError, TypeError, simulate.SimulationError) as error:
        print(f"group_gap: {error}")
        return 1

    for run, gaps in results:
        if gaps:
            print(f"{run}: {len(gaps)} boundaries, offered after {min(g[0] for g in gaps)} to "
                  f"{max(g[0] for g in gaps)} cycles, accepted after {min(g[1] for g in gaps)} to "
                  f"{max(g[1] for g in gaps)}")
        else:
            print(f"{run}: no group boundary")
    for failure in failures:
        print(f"group_gap: {failure}")
    every = [(gap, run) for run, gaps in results for gap in gaps]
    if not every:
        print("group_gap: no run shows a group boundary")
        return 1
    (offered, accepted), run = min(every)
    print(f"FIGURE group_gap_offered_min {offered}")
    print(f"FIGURE group_gap_boundaries {len(every)}")
    short = [(gap, run) for gap, run in every if gap[0] < args.min]
    for gap, run in short:
        print(f"group_gap: {run}: the next group's first beat is offered {gap[0]} clk_core cycles after the "
              f"final beat, below the interface's {args.min}")
    if short or failures:
        return 1
    print(f"group_gap: {len(every)} boundaries in {len(results)} runs, the shortest offered after {offered} "
          f"cycles ({run}), none below {args.min}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
