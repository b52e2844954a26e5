"""Stream a routed DEF to GDS, with the kit's cell layouts merged in as cells."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from its own folder, so the LEFs are given in full here.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"stream_gds: {args.def_file} has no cell {args.top}")
        return 1

    # The DEF reader fills each standard cell with its LEF pins. Those cells are emptied and take the
    # kit's layout instead, so every instance keeps its cell. Via cells keep their DEF geometry.
    macros = set()
    for path in args.lef[1:]:
        with open(path) as handle:
            macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros
    for name in used:
        layout.cell(name).clear()
    cells = db.Layout()
    for path in args.gds:
        cells.read(path)
    missing = sorted(name for name in used if cells.cell(name) is None)
    if missing:
        print(f"stream_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
        return 1
    for name in used:
        target = layout.cell(name)
        source = cells.cell(name)
        target.copy_tree(source)

    # No time stamps, so the same DEF always gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream_gds: {args.out}, {len(used)} cells from {len(args.gds)} layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
