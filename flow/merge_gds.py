import os
import sys

import pya

# inputs by klayout -rd
technology_file = globals()["technology"]
def_file = globals()["def_file"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
output = globals()["output"]
top_name = globals()["top"]

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
# The LEF files are named here, so none are taken from the DEF's own folder.
options.lefdef_config.read_lef_with_def = False
# The layer map is named relative to the technology file.
map_file = options.lefdef_config.map_file
if map_file and not os.path.isabs(map_file):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(technology_file)), map_file)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: no cell {top_name} in {def_file}")

# abstracts of the placed masters
masters = set()
for instance in top.each_inst():
    masters.add(instance.cell.name)
vias = {name for name in masters if name.startswith("VIA_")}
masters -= vias
for name in masters:
    layout.cell(name).clear()

# cell and macro layouts
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    layout.read(path, cell_options)

empty = sorted(name for name in masters if layout.cell(name).is_empty())
if empty:
    sys.exit(f"merge_gds: no layout for {len(empty)} masters: {' '.join(empty[:20])}")

# Every top cell but the design is a leftover of the cell libraries.
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

layout.write(output)
print(f"merge_gds: {top_name} with {len(masters)} masters from {len(gds_files)} files written to {output}")
