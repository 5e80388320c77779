# Streams the routed DEF to GDS with the platform's layer map, and puts the cells'
# own layouts in place of their LEF views. Run as: klayout -zz -r gds.py -rd NAME=VALUE ...
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
# Cells become empty ghost cells, to be filled from the GDS files below.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(in_def, options)
for path in gds_files.split():
    layout.read(path)

empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or
         (cell.is_empty() and cell.name != layout.top_cell().name)]
unexpected = [name for name in empty if not re.fullmatch(allow_empty, name)]
if unexpected:
    print(f"gds: cells without a layout: {unexpected[:20]}")
    sys.exit(1)
layout.write(out_gds)
print(f"gds: {out_gds} written, {len(empty)} cells left empty by rule ({allow_empty})")
