import fnmatch
import os
import sys

import pya

PIN, DRAWN = 251, 0
METALS = [19, 20, 30, 40, 50, 60, 70, 80, 90]

# KLayout sets design (the DEF), out, tech, lefs and gds from the command line.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader takes a relative LEF path from the DEF's folder, and skips one
# that it can't find with a warning only.
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_name = [cell.name for cell in layout.top_cells()][0]
# A hardened block's stream holds the kit cells and vias again, under the
# same names and with the same shapes. Each later stream replaces a cell of
# its name, so that no cell holds its shapes twice, and the block's stream
# fills the empty cell that the DEF made for it.
stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for file in gds.split():
    layout.read(file, stream_options)

# MISSING CELLS
# A cell that no GDS filled is still empty, and the stream would lack it.
top = layout.cell(top_name)
# Masters named in GDS_ALLOW_EMPTY have no layout in the kit and may stay empty.
allowed = os.environ.get("GDS_ALLOW_EMPTY", "").split()
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
         and not any(fnmatch.fnmatchcase(layout.cell(index).name, name) for name in allowed)]
if empty:
    print(f"ERROR: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

# PIN METAL
# The DEF's pins come out on the pin datatype only. The rule deck reads the
# drawn datatype, where the wires would then stop short of the pins.
for metal in METALS:
    pins = layout.find_layer(metal, PIN)
    if pins is not None:
        top.shapes(layout.layer(metal, DRAWN)).insert(top.shapes(pins))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)
# Without the time of writing in the library and cell headers, a build
# from the same DEF gives the same bytes, and hand-off checksums repeat.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"wrote {out}: {len(list(merged.each_cell()))} cells")
