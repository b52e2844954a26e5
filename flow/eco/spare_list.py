#!/usr/bin/env python3
"""The spare-cell list of a changed layout: the released list, with the function that the spare map
gives each spare in use, and 'spare' for those still free. Every connection that the map gives, to a
spare or to a released cell, must be the one in the changed netlist."""
import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')


def netlist_pins(path):
    """Each instance's pins and nets, with the escapes of the names removed."""
    pins = {}
    for match in INSTANCE.finditer(open(path).read()):
        name = match.group(2).lstrip('\\')
        pins[name] = {pin: net.strip().lstrip('\\') for pin, net in CONNECTION.findall(match.group(3))}
    return pins


def check_map(spare_map, pins):
    """The map's connections that the netlist does not have."""
    misses = []
    for line in open(spare_map):
        fields = line.partition('#')[0].split()
        if len(fields) < 2 or '=' not in fields[1]:
            continue
        instance = pins.get(fields[0])
        if instance is None:
            misses.append(f'{fields[0]} is not in the netlist')
            continue
        for field in fields[1:]:
            pin, _, net = field.partition('=')
            if instance.get(pin) != net:
                misses.append(f'{fields[0]}.{pin} is on {instance.get(pin)} in the netlist, not {net}')
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('released', help='the released spare list')
    parser.add_argument('spare_map', help='the change\'s spare map')
    parser.add_argument('--netlist', required=True, help='the changed netlist')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    pins = netlist_pins(args.netlist)
    if not pins:
        raise SystemExit(f'{args.netlist}: no instance found')
    misses = check_map(args.spare_map, pins)
    if misses:
        print('\n'.join(misses[:20]))
        raise SystemExit(f'{len(misses)} connections of the spare map differ from {args.netlist}')

    # A spare flop whose scan input alone changes is only passed by its chain and stays free.
    uses = {}
    rechained = {}
    for line in open(args.spare_map):
        text, _, comment = line.partition('#')
        fields = text.split()
        if not fields or not fields[0].startswith('spare_'):
            continue
        outputs = [f.split('=', 1)[1] for f in fields[1:] if f.split('=', 1)[0] in ('Y', 'QN')]
        inputs = [f for f in fields[1:] if f.split('=', 1)[0] not in ('Y', 'QN')]
        connections = ' '.join(inputs + [f'-> {o}' for o in outputs]) or '-'
        if [f.split('=', 1)[0] for f in fields[1:]] == ['SI']:
            rechained[fields[0]] = connections
        else:
            uses[fields[0]] = connections

    rows = [line.split() for line in open(args.released)]
    if rows[0] != ['instance', 'cell', 'x_um', 'y_um']:
        raise SystemExit(f'{args.released}: unexpected header {rows[0]}')
    listed = {row[0] for row in rows[1:]}
    unknown = sorted((set(uses) | set(rechained)) - listed)
    if unknown:
        raise SystemExit(f'spare map names cells that are not spares: {", ".join(unknown)}')

    with open(args.output, 'w') as out:
        out.write('instance cell x_um y_um state connections\n')
        for name, cell, x, y in rows[1:]:
            if name.endswith('_tie'):
                state = 'tie'
            else:
                state = 'used' if name in uses else 'spare'
            out.write(f'{name} {cell} {x} {y} {state} {uses.get(name, rechained.get(name, "-"))}\n')
    used = len(uses)
    if not used:
        raise SystemExit(f'{args.spare_map}: no spare in use')
    left = sum(1 for row in rows[1:] if row[0] not in uses and not row[0].endswith('_tie'))
    print(f'spare list: {used} spares used, {left} left, written to {args.output}')


if __name__ == '__main__':
    sys.exit(main())
