#!/usr/bin/env python3
"""Regular wiring of a metal-only change, edited in DEF.

cut:     removes, from each net that keeps wiring on V4 and above, the branches below V4 that led
         only to a pin that the net lost.
splice:  gives each changed net the wiring that the router drew for it in the scratch layout, after
         the wiring that it kept.
compare: lists the nets whose wiring differs between two layouts, with the layers and length of the
         wiring added and removed.
"""
import argparse
import collections
import re
import sys

HELD_LEVEL = 5  # M5 and V4 up stay as released
STUB_DBU = 96  # with the line ends 0.12 um of wire, over the minimum area of M2 to M4 (M4: 0.002 um2)


def level(layer):
    match = re.fullmatch(r'M(\d+)', layer)
    if not match:
        raise ValueError(f'unexpected routing layer {layer}')
    return int(match.group(1))


def read_def(path):
    """The file as text before, inside and after the NETS section, and its entries by name."""
    text = open(path).read()
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = re.search(r'^END NETS\n', text, re.M)
    if not start or not end:
        raise ValueError(f'{path}: no NETS section')
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r'^    - (\S+) (.*?);\n', body, re.M | re.S):
        name = match.group(1)
        entries[name] = match.group(2)
        order.append(name)
    if sum(len(m.group(0)) for m in re.finditer(r'^    - (\S+) (.*?);\n', body, re.M | re.S)) != len(body):
        raise ValueError(f'{path}: NETS section not read whole')
    return text[:start.start()], start.group(0), order, entries, text[end.start():]


def split_entry(entry):
    """Connections and attributes, and the routing elements as text."""
    parts = re.split(r'\s\+ ROUTED\s', entry)
    if len(parts) == 1:
        return entry.rstrip(), []
    if len(parts) != 2:
        raise ValueError('more than one ROUTED statement')
    head, routing = parts
    if re.search(r'\s\+ ', routing):
        raise ValueError('attributes after the routing')
    elements = [e.strip() for e in re.split(r'\sNEW\s', ' ' + routing) if e.strip()]
    return head.rstrip(), elements


def join_entry(name, head, elements):
    text = f'    - {name} {head}'
    for index, element in enumerate(elements):
        text += ('\n      + ROUTED ' if index == 0 else '\n      NEW ') + element
    return text + ' ;\n'


class Element:
    """One segment, via or patch of a net's regular wiring, with its layers and centre line."""

    def __init__(self, text):
        self.text = text
        tokens = text.replace('(', ' ( ').replace(')', ' ) ').split()
        self.layer = tokens[0]
        points = []
        via = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == '*' else int(values[0])
                y = points[-1][1] if values[1] == '*' else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == 'RECT':
                close = tokens.index(')', index)
                index = close + 1
            elif token in ('MASK', 'STYLE', 'TAPERRULE'):
                index += 2
            elif token in ('TAPER', 'VIRTUAL'):
                index += 1
            else:
                via = token
                index += 1
        self.points = points
        bottom = level(self.layer)
        if via:
            digits = re.match(r'VIA(\d)(\d)', via)
            if not digits or int(digits.group(1)) != bottom:
                raise ValueError(f'via {via} on {self.layer}')
            self.levels = (bottom, int(digits.group(2)))
        else:
            self.levels = (bottom,)
        self.via = via

    def held(self):
        return max(self.levels) >= HELD_LEVEL

    def touches(self, other):
        shared = set(self.levels) & set(other.levels)
        if not shared:
            return False
        return any(other.covers(p) for p in self.points) or any(self.covers(p) for p in other.points)

    def covers(self, point):
        if len(self.points) == 1:
            return self.points[0] == point
        (x1, y1), (x2, y2) = self.points[0], self.points[-1]
        return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)

    def in_box(self, box):
        x1, y1, x2, y2 = box
        if min(self.levels) > 2:
            return False
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x, y in self.points)


def cut(elements, removed, kept):
    """Drops the elements below V4 that served only the removed pins."""
    parsed = [Element(e) for e in elements]
    neighbours = [[j for j, b in enumerate(parsed) if j != i and a.touches(b)] for i, a in enumerate(parsed)]
    gone = set()
    changed = True
    while changed:
        changed = False
        for i, element in enumerate(parsed):
            if i in gone or element.held() or any(element.in_box(b) for b in kept):
                continue
            left = [j for j in neighbours[i] if j not in gone]
            reached = any(element.in_box(b) for b in removed) or any(j in gone for j in neighbours[i])
            if reached and len(left) <= 1:
                gone.add(i)
                changed = True
    # A via left without wire on the layer of a cut segment keeps a short piece of that segment, or its
    # landing pad alone would break the minimum area of the layer.
    kept = []
    for i, element in enumerate(elements):
        if i not in gone:
            kept.append(element)
            continue
        segment = parsed[i]
        if len(segment.points) != 2:
            continue
        for j in neighbours[i]:
            via = parsed[j]
            if j in gone or not via.via or segment.levels[0] not in via.levels:
                continue
            wired = [k for k in neighbours[j] if k not in gone and not parsed[k].via and segment.levels[0] in parsed[k].levels]
            if wired:
                continue
            start = next(p for p in segment.points if via.covers(p))
            end = segment.points[1] if start == segment.points[0] else segment.points[0]
            # toward the segment's old end, and past it where the segment was shorter
            step = (STUB_DBU * ((end[0] > start[0]) - (end[0] < start[0])), STUB_DBU * ((end[1] > start[1]) - (end[1] < start[1])))
            kept.append(f'{segment.layer} ( {start[0]} {start[1]} ) ( {start[0] + step[0]} {start[1] + step[1]} )')
            break
    return kept, [elements[i] for i in sorted(gone)]


def read_changes(path):
    changes = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind, name = fields[0], fields[1]
        entry = changes.setdefault(name, {'kind': None, 'removed': [], 'kept': []})
        if kind == 'route':
            entry['kind'] = 'route'
        elif kind in ('cut', 'extend'):
            entry['kind'] = kind
            entry['removed'].append(tuple(int(v) for v in fields[3:7]))
        elif kind == 'keep':
            entry['kept'].append(tuple(int(v) for v in fields[3:7]))
        else:
            raise ValueError(f'{path}: unknown line {line.strip()}')
    return changes


def def_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def by_def_name(entries, changes):
    found = {}
    for name, change in changes.items():
        key = name if name in entries else def_name(name)
        if key not in entries:
            raise SystemExit(f'net {name} is not in the DEF')
        found[key] = change
    return found


def command_cut(args):
    before, start, order, entries, after = read_def(args.input)
    changes = by_def_name(entries, read_changes(args.changes))
    report = open(args.report, 'w')
    for key, change in changes.items():
        if change['kind'] not in ('cut', 'extend'):
            continue
        name = key
        head, elements = split_entry(entries[key])
        kept, dropped = cut(elements, change['removed'], change['kept'])
        if not dropped:
            raise SystemExit(f'{name}: nothing to cut at the removed pins')
        report.write(f'{name} {change["kind"]}: {len(dropped)} of {len(elements)} elements cut\n')
        for element in dropped:
            report.write(f'  cut  {element}\n')
            if Element(element).held():
                raise SystemExit(f'{name}: would cut {element} on V4 or above')
        entries[key] = join_entry(key, head, kept)[len(f'    - {key} '):-len(' ;\n')]
    with open(args.output, 'w') as out:
        out.write(before + start)
        for name in order:
            out.write(join_entry(name, *split_entry(entries[name])) if name in changes
                      else f'    - {name} {entries[name]};\n')
        out.write(after)


def command_splice(args):
    before, start, order, entries, after = read_def(args.input)
    _, _, _, routed, _ = read_def(args.routed)
    names = by_def_name(entries, read_changes(args.changes))
    report = open(args.report, 'w')
    with open(args.output, 'w') as out:
        out.write(before + start)
        for name in order:
            change = names.get(name)
            if not change or change['kind'] == 'cut':
                out.write(f'    - {name} {entries[name]};\n')
                continue
            head, kept = split_entry(entries[name])
            routed_head, new = split_entry(routed[name])
            if re.sub(r'\s+', ' ', routed_head.split('+')[0]) != re.sub(r'\s+', ' ', head.split('+')[0]):
                raise SystemExit(f'{name}: the scratch layout has other connections')
            for element in new:
                parsed = Element(element)
                if parsed.held():
                    raise SystemExit(f'{name}: the router used {element}')
            report.write(f'{name} {change["kind"]}: {len(kept)} elements kept, {len(new)} routed\n')
            out.write(join_entry(name, head, kept + new))
        out.write(after)


def wiring(elements):
    """Layers and length in um of a list of elements, vias counted by name."""
    layers = collections.Counter()
    length = 0
    for element in elements:
        parsed = Element(element)
        if parsed.via:
            layers[parsed.via] += 1
        elif len(parsed.points) == 2:
            (x1, y1), (x2, y2) = parsed.points
            layers[parsed.layer] += 1
            length += abs(x2 - x1) + abs(y2 - y1)
    return layers, length


def command_compare(args):
    _, _, _, before, _ = read_def(args.input)
    _, _, _, after, _ = read_def(args.final)
    dbu = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', open(args.final).read(4000)).group(1))
    rows = []
    for name in sorted(set(before) | set(after)):
        old = collections.Counter(split_entry(before[name])[1]) if name in before else collections.Counter()
        new = collections.Counter(split_entry(after[name])[1]) if name in after else collections.Counter()
        if old == new:
            continue
        added, added_length = wiring(list((new - old).elements()))
        removed, removed_length = wiring(list((old - new).elements()))
        held = [e for e in (new - old) + (old - new) if Element(e).held()]
        rows.append((name, added, added_length / dbu, removed, removed_length / dbu, len(held)))
    total_added = sum(r[2] for r in rows)
    total_removed = sum(r[4] for r in rows)
    print(f'{len(rows)} nets with changed wiring, {total_added:.1f} um added and {total_removed:.1f} um removed')
    print(f'{"net":28s} {"added um":>9s} {"removed um":>10s}  layers added / removed')
    for name, added, added_length, removed, removed_length, held in rows:
        layers = lambda counter: ' '.join(f'{k}:{v}' for k, v in sorted(counter.items())) or '-'
        print(f'{name:28s} {added_length:9.2f} {removed_length:10.2f}  {layers(added)} / {layers(removed)}')
        if held:
            raise SystemExit(f'{name}: {held} elements on V4 or above changed')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest='command', required=True)
    compare = sub.add_parser('compare')
    compare.add_argument('input')
    compare.add_argument('final')
    for command in ('cut', 'splice'):
        p = sub.add_parser(command)
        p.add_argument('input')
        if command == 'splice':
            p.add_argument('routed')
        p.add_argument('changes')
        p.add_argument('--output', required=True)
        p.add_argument('--report', required=True)
    args = parser.parse_args()
    {'cut': command_cut, 'splice': command_splice, 'compare': command_compare}[args.command](args)


if __name__ == '__main__':
    sys.exit(main())
