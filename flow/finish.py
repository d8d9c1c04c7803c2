# Final GDS: the routed DEF over the kit's cell layouts, cells kept as instances
# (klayout -zz -rd NAME=VALUE for technology, lef_files, cell_layouts, def_file
# and gds_file)

import sys

import klayout.db as db

# Reader setup
# The kit's technology file gives the layer map and what the DEF reader
# draws, but its LEF paths count from the DEF's folder, so the full list
# replaces them.
technology_setup = db.Technology()
technology_setup.load(technology)
options = technology_setup.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.macro_layout_files = cell_layouts.split()
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells without a layout
# Every standard cell must come from the kit's GDS. The SRAMs have no GDS in
# the kit, so their cells stay empty, as in the kit's reference flow.
empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.bbox().empty()
)
missing = [name for name in empty if not name.startswith("fakeram")]
print(f"cells: {layout.cells()}, instances in {top.name}: {top.child_instances()}")
print(f"empty cells: {', '.join(empty) if empty else 'none'}")
if missing:
    print(f"error: cells without a layout: {', '.join(missing)}")
    sys.exit(1)

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"wrote {gds_file}")
