#!/usr/bin/env python3
"""Copies a netlist and its SPEF with a chain of delay cells ahead of one instance pin."""

import argparse
import re
import sys
from pathlib import Path

CELL = "HB4xp67_ASAP7_75t_R"
WIRE_CAP_PF = 0.0005


def instance_span(text, instance):
    name = re.escape(instance)
    match = re.search(r"^\s*\w+\s+(\\%s |%s)\s*\(" % (name, name), text, re.M)
    if not match:
        sys.exit(f"delay_fault: no instance {instance} in the netlist")
    return match.start(), text.index(";", match.start())


def rewire(text, instance, pin, count):
    start, end = instance_span(text, instance)
    body = text[start:end]
    connection = re.search(r"\.%s\s*\(\s*([^()]*?)\s*\)" % re.escape(pin), body)
    if not connection:
        sys.exit(f"delay_fault: {instance} has no pin {pin}")
    net = connection.group(1)
    body = body[:connection.start(1)] + f"fault_delay_net{count - 1}" + body[connection.end(1):]
    cells = []
    for index in range(count):
        source = net if index == 0 else f"fault_delay_net{index - 1}"
        cells.append(f" wire fault_delay_net{index};\n")
        cells.append(f" {CELL} fault_delay_{index} (.A({source}), .Y(fault_delay_net{index}));\n")
    text = text[:start] + body + text[end:]
    module_end = text.index("endmodule", start)
    return text[:module_end] + "".join(cells) + text[module_end:], net


def spef_copy(text, instance, pin, count):
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    mapped = next((f"*{key}" for key, value in names.items() if value in (instance, "\\" + instance)), None)
    if mapped is None:
        escaped = re.sub(r"([.\[\]$])", r"\\\1", instance)
        mapped = next((f"*{key}" for key, value in names.items() if value == escaped), instance)
    target = f"{mapped}:{pin}"
    found = len(re.findall(re.escape(target) + r"\b", text))
    if found == 0:
        sys.exit(f"delay_fault: the SPEF has no pin {target}")

    # The old net now ends at the first delay cell, and the chain's own nets are lumped.
    text = re.sub(re.escape(target) + r"(?=[\s:])", "fault_delay_0:A", text)
    nets = []
    for index in range(count):
        load = f"fault_delay_{index + 1}:A" if index + 1 < count else target
        nets.append(f"""
*D_NET fault_delay_net{index} {WIRE_CAP_PF}
*CONN
*I fault_delay_{index}:Y O
*I {load} I
*CAP
1 fault_delay_net{index}:1 {WIRE_CAP_PF}
*RES
1 fault_delay_{index}:Y fault_delay_net{index}:1 1.0
2 fault_delay_net{index}:1 {load} 1.0
*END
""")
    return text.rstrip("\n") + "\n" + "".join(nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("--cells", type=int, default=20)
    parser.add_argument("--out", required=True, help="folder of the copies")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text, net = rewire(Path(args.netlist).read_text(), args.instance, args.pin, args.cells)
    (out / Path(args.netlist).name).write_text(text)
    (out / Path(args.spef).name).write_text(spef_copy(Path(args.spef).read_text(), args.instance, args.pin,
                                                     args.cells))
    print(f"delay_fault: {args.cells} x {CELL} between {net} and {args.instance}/{args.pin}")


if __name__ == "__main__":
    main()
