# Streams the routed attn_cluster DEF to GDS with KLayout and merges the cells' layouts into it.
# Run as: klayout -zz -r flow/cluster/gds.py -rd def_file=.. -rd lyt=.. -rd lefs=".." -rd cells=".."
#   -rd blocks=".." -rd allow_empty=REGEX -rd out=..
# Variables come from -rd, so this runs only inside KLayout.

import re
import sys

import pya

design = pya.Layout()
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

# Macros are read as empty cells, to be filled from their own GDS below. The LEF files are named here
# with their full paths, since the technology file's own paths count from the DEF's folder and would
# lose the vias.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2
design.read(def_file, options)
top = design.top_cell()

# Kit cells first. A hardened block's GDS holds copies of the same kit cells, which are skipped, so
# only the block's own cell is taken from it.
for path in cells.split():
    design.read(path)
keep = pya.LoadLayoutOptions()
keep.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    design.read(path, keep)

empty = []
for cell in design.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if re.fullmatch(allow_empty, cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            empty.append(cell.name)
if empty:
    print(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Cells that the DEF does not place are dropped, so the GDS holds one top cell.
for cell in list(design.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time stamps, so the same DEF always gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
design.write(out, save)
print(f"gds: wrote {out} with top cell {top.name}")
