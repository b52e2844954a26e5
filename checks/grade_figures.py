#!/usr/bin/env python3
"""The cluster's sign-off figures that the 1.2 GHz grade holds to release 1.0's: the energy of one block,
the mean clock arrival at the top's registers, at which the chip balances every cluster, and the static
drop of the tile and the top together, which leaves the chip grid its share."""

import argparse
import json
import sys


def number(figures, name):
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the cluster's sign-off run")
    parser.add_argument("--top", default="attn_cluster", help="design that the report must be of")
    parser.add_argument("--period-ps", type=float, required=True, help="clk_core period")
    parser.add_argument("--cycles", type=int, required=True, help="cycles of one block")
    parser.add_argument("--energy-nj", type=float, required=True, help="energy of one block in release 1.0")
    parser.add_argument("--energy-margin-pct", type=float, required=True, help="allowed rise over it")
    parser.add_argument("--arrival-ps", nargs="+", required=True, metavar="CORNER=PS",
                        help="release 1.0's mean clock arrival at the top's registers, by corner")
    parser.add_argument("--arrival-tolerance-ps", type=float, required=True)
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--drop-pct", type=float, required=True, help="release 1.0's drop, tile and top added")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.tile_report) as handle:
            tile_report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"grade_figures: cannot read a report: {error}")
        return 1
    if not isinstance(report, dict) or report.get("top") != args.top:
        top = report.get("top") if isinstance(report, dict) else None
        print(f"grade_figures: {args.report} is a run of {top}, not of {args.top}")
        return 1
    figures = report.get("figures") or {}
    failed = False

    # energy of one block
    power = number(figures, "power_mw")
    if power is None or power <= 0:
        print(f"grade_figures: no power_mw figure in {args.report}, so sign-off measured no workload power")
        failed = True
    else:
        energy = power * args.cycles * args.period_ps * 1e-6
        limit = args.energy_nj * (1 + args.energy_margin_pct / 100)
        print(f"grade_figures: {power:.2f} mW over {args.cycles} cycles of {args.period_ps:g} ps")
        print(f"FIGURE block_energy_nj {energy:.2f}")
        if energy > limit:
            print(f"grade_figures: FAIL, {energy:.2f} nJ a block is over {limit:.2f} nJ "
                  f"({args.energy_nj:g} nJ and {args.energy_margin_pct:g}%)")
            failed = True

    # mean clock arrival at the top's registers
    for entry in args.arrival_ps:
        corner, _, reference = entry.partition("=")
        arrival = number(figures, f"clock_arrival_clk_core_func_{corner}_ns")
        if arrival is None:
            print(f"grade_figures: no clock_arrival_clk_core_func_{corner}_ns figure in {args.report}")
            failed = True
            continue
        arrival *= 1000
        print(f"FIGURE clock_arrival_{corner.lower()}_ps {arrival:.1f}")
        if abs(arrival - float(reference)) > args.arrival_tolerance_ps:
            print(f"grade_figures: FAIL, mean clock arrival {arrival:.1f} ps at {corner} is "
                  f"{arrival - float(reference):+.1f} ps from release 1.0's {reference} ps")
            failed = True

    # static drop of both levels
    top_drop = number(figures, "ir_drop_pct")
    tile_drop = number((tile_report.get("figures") if isinstance(tile_report, dict) else None) or {}, "ir_drop_pct")
    if top_drop is None or tile_drop is None:
        print(f"grade_figures: no ir_drop_pct figure in {args.report if top_drop is None else args.tile_report}")
        failed = True
    else:
        print(f"FIGURE cluster_drop_pct {top_drop + tile_drop:.3f}")
        if top_drop + tile_drop > args.drop_pct:
            print(f"grade_figures: FAIL, static drop {top_drop:.3f}% (top) and {tile_drop:.3f}% (tile) add up to "
                  f"{top_drop + tile_drop:.3f}%, over release 1.0's {args.drop_pct:g}%")
            failed = True

    print(f"grade_figures: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
