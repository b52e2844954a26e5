"""Stream a routed DEF of either level to GDS, with the kit's cells and any hardened block merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="the kit's cell layouts")
    parser.add_argument("--block", action="append", default=[], help="a hardened block's own GDS")
    parser.add_argument("--allow-empty", default="", help="cells that have no layout and stay black boxes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths in the technology file count from the DEF's folder and would lose the vias, so every
    # LEF is named here in full. Cells are read as empty shells, to be filled from their GDS below.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"stream_gds: {args.def_file} has no cell {args.top}")
        return 1

    # kit cells, then blocks
    # A block's GDS holds its own copies of the kit cells. Those are skipped, so only the block's
    # cell is taken from it.
    for path in args.gds:
        layout.read(path)
    keep = db.LoadLayoutOptions()
    keep.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.block:
        layout.read(path, keep)

    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty() or cell.child_cells():
            continue
        if args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            empty.append(cell.name)
    if empty:
        print(f"stream_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")
        return 1

    # Cells that the DEF does not place are dropped, so the file holds one top cell.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # No time stamps, so the same DEF always gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream_gds: wrote {args.out} with top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
