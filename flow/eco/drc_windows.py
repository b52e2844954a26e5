#!/usr/bin/env python3
"""Which 10 um windows the changed wiring crosses, and which DRC draw of the sign-off checked each.

The sign-off divides the die into windows of at most 10 um, as many in each direction as that
takes (47 by 20 on the cluster, 9.854 by 9.504 um). A draw's folder holds one GDS a window, with the
shapes that reach into the window and a margin round it, so the window is the one under the median
of its small shapes.

Exit 1 while a window that the changed wiring crosses is not drawn by any of the draws given, when no
changed wiring is found, when a window cannot be placed, or when a draw's record names another GDS of
the top than the one given or a DRC check that did not pass. Only the first case ends the table with
its count of windows not drawn.
"""
import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from def_nets import Element, read_def, split_entry  # noqa: E402

WINDOW = 10.0
PITCH = [WINDOW, WINDOW]
HALF_WIDTH = {1: 0.009, 2: 0.009, 3: 0.009, 4: 0.012}


def element_box(element, dbu):
    parsed = Element(element)
    xs = [p[0] / dbu for p in parsed.points]
    ys = [p[1] / dbu for p in parsed.points]
    grow = 0.03 if parsed.via else HALF_WIDTH.get(parsed.levels[0], 0.03)
    return min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow


def set_grid(def_path):
    text = open(def_path).read(4000)
    dbu = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    x1, y1, x2, y2 = (int(v) / dbu for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups())
    for axis, size in enumerate((x2 - x1, y2 - y1)):
        PITCH[axis] = size / math.ceil(size / WINDOW)
    return dbu


def windows_of(box):
    x1, y1, x2, y2 = box
    return {(col, row) for col in range(int(x1 // PITCH[0]), int(x2 // PITCH[0]) + 1)
            for row in range(int(y1 // PITCH[1]), int(y2 // PITCH[1]) + 1)}


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def changed_windows(start_def, final_def):
    _, _, _, before, _ = read_def(start_def)
    _, _, _, after, _ = read_def(final_def)
    dbu = set_grid(final_def)
    crossed = collections.defaultdict(set)
    for name in set(before) | set(after):
        old = collections.Counter(split_entry(before[name])[1]) if name in before else collections.Counter()
        new = collections.Counter(split_entry(after[name])[1]) if name in after else collections.Counter()
        if old == new:
            continue
        for element in list((old - new).elements()) + list((new - old).elements()):
            for window in windows_of(element_box(element, dbu)):
                crossed[window].add(name)
    return crossed


def drawn_windows(folder):
    import glob
    import klayout.db as db
    drawn = set()
    for path in sorted(glob.glob(f'{folder}/window*.gds')):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            for shape in top.begin_shapes_rec(index).each():
                box = shape.shape().dbbox().transformed(shape.dtrans())
                if box.width() < 1.5 and box.height() < 1.5:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
        if len(xs) < 100:
            fail(f'{path}: {len(xs)} small shapes, too few to place the window')
        xs.sort()
        ys.sort()
        low, high = len(xs) // 10, len(xs) - 1 - len(xs) // 10
        middle = (xs[len(xs) // 2], ys[len(ys) // 2])
        span = (xs[high] - xs[low], ys[high] - ys[low])
        if span[0] > PITCH[0] + 1 or span[1] > PITCH[1] + 1:
            fail(f'{path}: the middle 80% of its shapes span {span[0]:.1f} by {span[1]:.1f} um, more than a window')
        drawn |= windows_of((middle[0], middle[1], middle[0], middle[1]))
    if not drawn:
        fail(f'{folder}: no window GDS')
    return drawn


def check_layout(folder, gds):
    """The draw's run record, beside its folder, must name this GDS by content."""
    record = os.path.join(os.path.dirname(os.path.abspath(folder)), 'report.json')
    try:
        report = json.load(open(record))
        inputs = report['inputs']
        status = report['checks']['drc']['status']
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f'{folder}: no readable run record with a DRC check beside it ({error})')
    if status != 'pass':
        fail(f'{record}: the DRC check is {status}, not pass')
    name = os.path.basename(gds)
    recorded = [digest for path, digest in inputs.items() if os.path.basename(path) == name]
    if len(recorded) != 1:
        fail(f'{record}: {len(recorded)} inputs named {name}')
    with open(gds, 'rb') as stream:
        digest = hashlib.file_digest(stream, 'sha256').hexdigest()
    if recorded[0] != digest:
        fail(f'{folder} was drawn on another GDS than {gds}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('start_def')
    parser.add_argument('final_def')
    parser.add_argument('--gds', required=True, help='the GDS of the changed top that every draw must have read')
    parser.add_argument('--draw', action='append', default=[], metavar='SEED=FOLDER',
                        help='a DRC draw: its seed and the folder of its windows')
    args = parser.parse_args()
    crossed = changed_windows(args.start_def, args.final_def)
    if not crossed:
        fail('no changed wiring between the two layouts')
    checked = {}
    for draw in args.draw:
        seed, folder = draw.split('=', 1)
        check_layout(folder, args.gds)
        for window in drawn_windows(folder):
            checked.setdefault(window, []).append(seed)
    print(f'{len(crossed)} windows crossed by changed wiring')
    print('window (um)                    nets  drawn by seed')
    open_windows = 0
    for col, row in sorted(crossed):
        seeds = checked.get((col, row), [])
        open_windows += not seeds
        print(f'x {col * PITCH[0]:5.1f}-{(col + 1) * PITCH[0]:5.1f} y {row * PITCH[1]:5.1f}-{(row + 1) * PITCH[1]:5.1f}  '
              f'{len(crossed[(col, row)]):4d}  {", ".join(seeds) if seeds else "not drawn"}')
    print(f'{len(crossed) - open_windows} of {len(crossed)} drawn, {open_windows} not drawn')
    return 1 if open_windows else 0


if __name__ == '__main__':
    sys.exit(main())
