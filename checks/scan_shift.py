#!/usr/bin/env python3
"""Traces every scan chain of a netlist and shifts a pattern through it in simulation."""

import argparse
import os
import re
import sys

import lef
import netlist
import simulate

SCAN_FLOP = re.compile(r"^SDF")
NON_SCAN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
# A lockup latch passes its bit on within the same shift cycle, so it adds no stage to a chain.
LATCH = re.compile(r"^DLL")
PERIOD_NS = 10


class TraceError(Exception):
    pass


class Design:
    def __init__(self, modules, masters):
        self.modules = modules
        self.masters = masters
        self.nets = {}

    def connectivity(self, module):
        if module.name not in self.nets:
            self.nets[module.name] = netlist.Nets(module, self.modules)
        return self.nets[module.name]

    def is_input(self, instance, pin):
        base = pin.split("[")[0]
        if instance.master in self.modules:
            return self.modules[instance.master].directions.get(base) == "input"
        return base in self.masters[instance.master].inputs

    def output_net(self, module, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or bits[0] in netlist.CONSTANTS:
            return None
        return self.connectivity(module).net_of(bits[0])


def next_stops(design, module, net):
    """Chain stops reached from a net through buffers and inverters, with their inversion."""
    nets = design.connectivity(module)
    stops = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in nets.ports.get(net, []):
            if module.directions.get(port.split("[")[0]) == "output" and port.startswith("scan_out"):
                stops.append(("port", port, inverted))
        for instance, pin in nets.pins.get(net, []):
            if not design.is_input(instance, pin):
                continue
            if SCAN_FLOP.match(instance.master) and pin == "SI":
                stops.append(("flop", instance, inverted))
            elif instance.master in design.modules and pin.startswith("scan_in"):
                stops.append(("block", (instance, pin), inverted))
            elif (BUFFER.match(instance.master) or INVERTER.match(instance.master)) and pin == "A":
                output = design.output_net(module, instance, "Y")
                if output is not None:
                    stack.append((output, inverted ^ bool(INVERTER.match(instance.master))))
            elif LATCH.match(instance.master) and pin == "D":
                output = design.output_net(module, instance, "Q")
                if output is not None:
                    stack.append((output, inverted))
    return stops


def trace(design, module, scan_in):
    """Length, inversion, scan_out port and flops of the chain that starts at a scan_in port bit."""
    nets = design.connectivity(module)
    net = nets.net_of(scan_in)
    length = 0
    inverted = 0
    flops = []
    while True:
        stops = next_stops(design, module, net)
        if len(stops) != 1:
            where = flops[-1].name if flops else "the port"
            found = ", ".join(describe(stop) for stop in stops) or "nothing"
            raise TraceError(f"{module.name}: chain from {scan_in} after {where} ({length} flops) reaches {found}")
        kind, item, stop_inverted = stops[0]
        inverted ^= stop_inverted
        if kind == "port":
            return length, inverted, item, flops
        if kind == "flop":
            if item in flops:
                raise TraceError(f"{module.name}: chain from {scan_in} loops at {item.name}")
            flops.append(item)
            length += 1
            inverted ^= 1
            net = design.output_net(module, item, "QN")
        else:
            instance, pin = item
            child = design.modules[instance.master]
            child_length, child_inverted, child_out, _ = trace(design, child, pin)
            length += child_length
            inverted ^= child_inverted
            bit = dict(netlist.pin_bits(module, instance, child_out.split("[")[0], design.modules)).get(child_out)
            net = None if bit is None or bit in netlist.CONSTANTS else nets.net_of(bit)
        if net is None:
            raise TraceError(f"{module.name}: chain from {scan_in} ends unconnected after {length} flops")


def describe(stop):
    kind, item, _ = stop
    if kind == "port":
        return f"port {item}"
    if kind == "flop":
        return f"{item.name}.SI"
    return f"{item[0].name}.{item[1]}"


def index_of(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def bench(top, chains, clocks, holds, cycles):
    """A bench that shifts one pattern per chain and counts the bits that come back wrong."""
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for port in top.port_order:
        direction = top.directions[port]
        width = ""
        if port in top.ranges:
            width = "[{}:{}] ".format(*top.ranges[port])
        if direction == "output":
            lines.append(f"  wire {width}{port};")
        elif port in clocks:
            lines.append(f"  reg {port} = 1'b0;")
        elif port in holds:
            lines.append(f"  wire {width}{port} = {holds[port]};")
        elif port.startswith("scan_in"):
            lines.append(f"  reg {width}{port} = 0;")
        else:
            lines.append(f"  wire {width}{port} = 0;")
        connections.append(f".{port}({port})")
    lines += [f"  {top.name} dut ({', '.join(connections)});", ""]

    lines += [f"  reg [{len(chains) - 1}:0] pattern [0:{cycles}];",
              "  reg [31:0] state;",
              "  integer cycle, errors, checked;",
              "  initial begin",
              "    errors = 0;",
              "    checked = 0;"]
    # one xorshift sequence per chain
    for number in range(len(chains)):
        lines += [f"    state = 32'h{0x9E3779B9 ^ (number * 0x01000193) & 0xFFFFFFFF:08x};",
                  f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
                  "      state = state ^ (state << 13);",
                  "      state = state ^ (state >> 17);",
                  "      state = state ^ (state << 5);",
                  f"      pattern[cycle][{number}] = state[0];",
                  "    end"]
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for number, chain in enumerate(chains):
        lines.append(f"      {chain['in']} = pattern[cycle][{number}];")
    # Data changes 1 ns after the falling edge and outputs are read there, clear of flops on either edge.
    lines += [f"      #{PERIOD_NS // 2 - 1};"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [f"      #{PERIOD_NS // 2};"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["      #1;"]
    for number, chain in enumerate(chains):
        length, inverted = chain["length"], chain["inverted"]
        lines += [f"      if (cycle + 1 >= {length}) begin",
                  "        checked = checked + 1;",
                  f"        if ({chain['out']} !== (pattern[cycle + 1 - {length}][{number}] ^ 1'b{inverted})) begin",
                  "          errors = errors + 1;",
                  "          if (errors <= 10)",
                  f"            $display(\"scan_shift: {chain['out']} is %b after clock %0d, expected %b\", "
                  f"{chain['out']}, cycle + 1, pattern[cycle + 1 - {length}][{number}] ^ 1'b{inverted});",
                  "        end",
                  "      end"]
    lines += ["    end",
              "    $display(\"FIGURE scan_shift_bits_checked %0d\", checked);",
              "    $display(\"FIGURE scan_shift_errors %0d\", errors);",
              "    if (errors == 0 && checked > 0)",
              "      $display(\"SCAN SHIFT PASS\");",
              "    else",
              "      $display(\"SCAN SHIFT FAIL\");",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def used_masters(modules, top):
    masters = set()
    stack = [top]
    while stack:
        module = stack.pop()
        for instance in module.instances:
            if instance.master in modules:
                stack.append(modules[instance.master])
            else:
                masters.add(instance.master)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--clock", action="append", required=True, help="clock port, pulsed on every shift")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--chains", help="scan_in bits to check, such as 32,33,34 (default: all)")
    parser.add_argument("--chain-clock", action="append", default=[], metavar="CLOCK=BITS",
                        help="chains, such as pclk=34, that shift on CLOCK alone; the rest shift on the first "
                             "--clock alone; each clock then shifts its chains once more with the others held low")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, besides the kit's cells")
    parser.add_argument("--model", action="append", default=[], help="macro model for the simulation")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    holds = {"scan_en": "1'b1"}
    for item in args.hold:
        port, _, value = item.partition("=")
        holds[port] = value
    chain_clocks = {}
    for item in args.chain_clock:
        clock, _, bits = item.partition("=")
        if clock not in args.clock or not bits:
            print(f"scan_shift: --chain-clock {item} names no --clock or no chain")
            return 1
        for number in bits.split(","):
            chain_clocks[int(number)] = clock

    try:
        masters = lef.read(lef.kit_cells() + args.lef)
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, args.top)
        design = Design(modules, masters)
        unknown = used_masters(modules, top) - set(masters)
        if unknown:
            raise TraceError("no LEF for " + ", ".join(sorted(unknown)))
        for port in list(holds) + args.clock:
            if port not in top.directions:
                raise TraceError(f"{top.name} has no port {port}")

        inputs = [bit for bit in top.port_bits("input") if bit.startswith("scan_in")]
        if args.chains:
            wanted = {int(number) for number in args.chains.split(",")}
            inputs = [bit for bit in inputs if index_of(bit) in wanted]
            if len(inputs) != len(wanted):
                raise TraceError(f"{top.name} lacks some of scan_in bits {args.chains}")
        if not inputs:
            raise TraceError(f"{top.name} has no scan_in port")

        chains = []
        on_chains = set()
        for scan_in in inputs:
            length, inverted, scan_out, flops = trace(design, top, scan_in)
            if index_of(scan_out) != index_of(scan_in):
                raise TraceError(f"chain from {scan_in} ends at {scan_out}")
            if length == 0:
                raise TraceError(f"chain from {scan_in} holds no flop")
            chains.append({"in": scan_in, "out": scan_out, "length": length, "inverted": inverted})
            on_chains.update(flops)
            print(f"scan_shift: {scan_in} to {scan_out}: {length} flops, {'inverting' if inverted else 'not inverting'}")

        own_flops = [i for i in top.instances if SCAN_FLOP.match(i.master)]
        off_chains = [i.name for i in own_flops if i not in on_chains]
        if off_chains:
            raise TraceError(f"{len(off_chains)} scan flops of {top.name} are on no chain checked here, "
                             f"such as {', '.join(off_chains[:3])}")
    except (OSError, ValueError, netlist.NetlistError, TraceError) as error:
        print(f"scan_shift: {error}")
        return 1

    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flops {len(own_flops)}")
    print(f"FIGURE scan_flops_on_chains {sum(chain['length'] for chain in chains)}")
    print(f"FIGURE scan_longest_chain {max(chain['length'] for chain in chains)}")
    print(f"FIGURE scan_non_scan_flops {sum(1 for i in top.instances if NON_SCAN_FLOP.match(i.master))}")

    os.makedirs(args.work, exist_ok=True)
    bench_path = os.path.join(args.work, "scan_shift_bench.v")
    models_path = os.path.join(args.work, "cells.v")
    cycles = max(chain["length"] for chain in chains) + 256
    with open(bench_path, "w") as handle:
        handle.write(bench(top, chains, args.clock, holds, cycles))
    try:
        cells = {master for master in used_masters(modules, top) if master.endswith(("_R", "_L", "_SL"))}
        simulate.cell_models(args.liberty, cells, models_path, os.path.join(args.work, "cells.log"))
        status, lines = simulate.run(args.sim, [bench_path, models_path] + args.netlist + args.model,
                                     os.path.join(args.work, "simulation.log"), args.timeout)
    except (OSError, simulate.SimulationError) as error:
        print(f"scan_shift: {error}")
        return 1
    for line in lines:
        if line.startswith(("FIGURE", "scan_shift:")):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    if status != 0 or verdict != ["SCAN SHIFT PASS"]:
        print(f"scan_shift: simulation exit {status}, verdict {verdict or 'missing'}, "
              f"see {args.work}/simulation.log")
        return 1
    if chain_clocks:
        return shift_by_clock(args, top, chains, holds, chain_clocks, models_path)
    return 0


def shift_by_clock(args, top, chains, holds, chain_clocks, models_path):
    """Each clock shifts its own chains with every other clock held low, so that a flop of a chain
    that runs on another clock loses its bit."""
    numbers = {index_of(chain["in"]) for chain in chains}
    unknown = sorted(set(chain_clocks) - numbers)
    if unknown:
        print(f"scan_shift: --chain-clock names chains {unknown} that are not checked here")
        return 1
    failed = 0
    for clock in args.clock:
        own = [chain for chain in chains if chain_clocks.get(index_of(chain["in"]), args.clock[0]) == clock]
        if not own:
            continue
        work = os.path.join(args.work, f"{clock}_alone")
        os.makedirs(work, exist_ok=True)
        bench_path = os.path.join(work, "scan_shift_bench.v")
        with open(bench_path, "w") as handle:
            handle.write(bench(top, own, [clock], holds, max(chain["length"] for chain in own) + 256))
        try:
            status, lines = simulate.run(args.sim, [bench_path, models_path] + args.netlist + args.model,
                                         os.path.join(work, "simulation.log"), args.timeout)
        except (OSError, simulate.SimulationError) as error:
            print(f"scan_shift: {error}")
            return 1
        figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE"))
        verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
        for line in lines:
            if line.startswith("scan_shift:"):
                print(line)
        print(f"scan_shift: {clock} alone shifts {len(own)} chains: {figures.get('scan_shift_bits_checked', '?')} "
              f"bits checked, {figures.get('scan_shift_errors', '?')} errors")
        if status != 0 or verdict != ["SCAN SHIFT PASS"]:
            print(f"scan_shift: {clock} alone: simulation exit {status}, verdict {verdict or 'missing'}, "
                  f"see {work}/simulation.log")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
