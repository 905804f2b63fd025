# Lane partition GDS merge

import os
import re
import sys

import pya

def_file = os.environ["LANE_DEF"]
gds_file = os.environ["LANE_GDS"]
lef_files = [os.path.abspath(path) for path in os.environ["LANE_LEFS"].split()]
cell_files = [os.path.abspath(path) for path in os.environ["LANE_GDS_CELLS"].split()]
map_file = os.path.abspath(os.environ["LANE_GDS_MAP"])

# The SRAM's layout holds placeholder cells of its bit array, which are empty
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

missing = [path for path in [def_file, map_file] + lef_files + cell_files if not os.path.exists(path)]
if missing:
    print("gds: FAIL missing inputs: " + ", ".join(missing))
    sys.exit(1)

# Read the routed DEF with the LEF files named here, every cell as an empty frame. Given
# no LEF files, the reader would look for them beside the DEF and drop the vias.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = map_file
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.dbu = 0.001
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Fill the frames from the kit's layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_files:
    layout.read(path, merge)
    print(f"gds: read {path}")

# Drop the library cells that the partition does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Stop on a cell without a layout or one read twice
empty = []
doubled = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        empty.append(cell.name)
    if re.search(r"\$\d+$", cell.name):
        doubled.append(cell.name)
if empty or doubled:
    print(f"gds: FAIL {len(empty)} cells without layout ({', '.join(sorted(empty)[:10])}), "
          f"{len(doubled)} cells read twice ({', '.join(sorted(doubled)[:10])})")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(top.called_cells())} cells below {top.name}")
