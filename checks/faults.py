#!/usr/bin/env python3
"""Bad copies of design files for the self-tests of the checks."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

SCAN_FLOP = r"SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\("


def replace_pin(text, match, pin, value):
    """Connects one pin of the instance that match starts at to value."""
    end = text.index(";", match.start())
    body = text[match.start():end]
    pin_match = re.search(r"\.%s\s*\(([^()]*)\)" % pin, body)
    if not pin_match:
        sys.exit(f"faults: no pin {pin} in '{body[:80]}'")
    start = match.start() + pin_match.start(1)
    return text[:start] + value + text[match.start() + pin_match.end(1):], pin_match.group(1).strip()


def scan_flops(text):
    """Scan flops whose SI comes from another flop, not from a port."""
    flops = []
    for match in re.finditer(SCAN_FLOP, text):
        body = text[match.start():text.index(";", match.start())]
        si = re.search(r"\.SI\s*\(([^()]*)\)", body)
        if si and not si.group(1).strip().startswith("scan_in"):
            flops.append(match)
    if len(flops) < 1000:
        sys.exit(f"faults: only {len(flops)} scan flops, too few for a fault")
    return flops


def cut_link(text):
    text, net = replace_pin(text, scan_flops(text)[500], "SI", "1'b0")
    return text, f"SI of the 500th chained scan flop tied low instead of {net}"


def swap_flops(text):
    flops = scan_flops(text)
    first, second = flops[300], flops[700]
    # Replace the later instance first so that the earlier match stays valid.
    text, second_net = replace_pin(text, second, "SI", "__swap__")
    text, first_net = replace_pin(text, first, "SI", second_net)
    text = text.replace("__swap__", first_net, 1)
    return text, f"SI nets {first_net} and {second_net} of two scan flops swapped"


def tie_enable(text):
    text, net = replace_pin(text, scan_flops(text)[900], "SE", "1'b0")
    return text, f"SE of the 900th chained scan flop tied low instead of {net}"


def move_clock(text, onto_core):
    """The first scan flop on one clock takes the clock net of the first scan flop on the other: a
    flop on a pclk leaf goes onto clk_core, or a flop off pclk onto a pclk leaf."""
    on_pclk = off_pclk = None
    for match in re.finditer(SCAN_FLOP, text):
        body = text[match.start():text.index(";", match.start())]
        clock = re.search(r"\.CLK\s*\(([^()]*)\)", body)
        if not clock:
            continue
        net = clock.group(1).strip()
        if on_pclk is None and re.fullmatch(r"clknet_\w*_pclk", net):
            on_pclk = (match, net)
        elif off_pclk is None and "pclk" not in net:
            off_pclk = (match, net)
    if on_pclk is None or off_pclk is None:
        sys.exit("faults: no scan flop on a pclk leaf, or none off pclk")
    (target, _), (_, source) = (on_pclk, off_pclk) if onto_core else (off_pclk, on_pclk)
    text, net = replace_pin(text, target, "CLK", source)
    return text, f"CLK of the first scan flop on {net} moved to {source}"


def tile_instance(text, name):
    match = re.search(r"\battn_tile\s+\\?%s\s*\(" % re.escape(name), text)
    if not match:
        sys.exit(f"faults: no tile instance {name}")
    return match


def buffer_link(text):
    text, net = replace_pin(text, tile_instance(text, "u_tile2"), "stream_in_valid", "fault_link_buffered")
    cell = (f"  wire fault_link_buffered;\n"
            f"  BUFx2_ASAP7_75t_R fault_link_buffer (.A({net}), .Y(fault_link_buffered));\n")
    return insert_before_end(text, cell), f"buffer inserted between {net} and u_tile2.stream_in_valid"


def load_link(text):
    match = tile_instance(text, "u_tile2")
    body = text[match.start():text.index(";", match.start())]
    net = re.search(r"\.stream_in_kind\s*\(([^()]*)\)", body).group(1).strip()
    cell = (f"  wire fault_link_load;\n"
            f"  INVx1_ASAP7_75t_R fault_link_inverter (.A({net}), .Y(fault_link_load));\n")
    return insert_before_end(text, cell), f"inverter input hung on {net}, which feeds u_tile2.stream_in_kind"


def insert_before_end(text, lines):
    end = text.rfind("endmodule")
    return text[:end] + lines + text[end:]


def drop_line(text, line):
    if text.count(line) != 1:
        sys.exit(f"faults: '{line}' occurs {text.count(line)} times, not once")
    kept = [row for row in text.splitlines(keepends=True) if row.strip() != line.strip()]
    if len(kept) != len(text.splitlines()) - 1:
        sys.exit(f"faults: '{line}' is not a whole line")
    return "".join(kept), f"removed '{line.strip()}'"


def report_fault(fault, source, figure, value):
    """A sign-off report with one figure changed or removed."""
    report = json.loads(Path(source).read_text())
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or figure not in figures:
        sys.exit(f"faults: {source} has no {figure} figure to change")
    before = figures.pop(figure)
    if fault == "drop-figure":
        return report, f"{figure} of {before} removed"
    if value is None:
        sys.exit("faults: set-figure needs --value")
    figures[figure] = value
    return report, f"{figure} of {before} set to {value}"


NETLIST_FAULTS = {"cut-link": cut_link, "swap-flops": swap_flops, "tie-enable": tie_enable,
                  "buffer-link": buffer_link, "load-link": load_link, "pclk-flop-on-core": lambda text: move_clock(text, True),
                  "core-flop-on-pclk": lambda text: move_clock(text, False)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(NETLIST_FAULTS) + ["drop-reset", "set-figure", "drop-figure"])
    parser.add_argument("source", help="netlist, the RTL folder for drop-reset, or a sign-off report.json")
    parser.add_argument("copy", help="netlist, the RTL folder for drop-reset, or a sign-off report.json")
    parser.add_argument("--file", help="drop-reset: the file within the folder")
    parser.add_argument("--line", help="drop-reset: the reset assignment to remove")
    parser.add_argument("--figure", help="set-figure, drop-figure: the name of the report's figure")
    parser.add_argument("--value", type=float, help="set-figure: the figure's value in the copy")
    args = parser.parse_args()

    if args.fault in ("set-figure", "drop-figure"):
        report, note = report_fault(args.fault, args.source, args.figure, args.value)
        Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
        Path(args.copy).write_text(json.dumps(report, indent=1) + "\n")
    elif args.fault == "drop-reset":
        source, copy = Path(args.source), Path(args.copy)
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(source, copy)
        target = copy / args.file
        text, note = drop_line(target.read_text(), args.line)
        target.write_text(text)
    else:
        original = Path(args.source).read_text()
        text, note = NETLIST_FAULTS[args.fault](original)
        if text == original:
            sys.exit("faults: the copy is unchanged")
        Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
        Path(args.copy).write_text(text)
    print(f"faults: {args.fault}: {note}")


if __name__ == "__main__":
    main()
