# Bank GDS merge

import os
import re
import sys

import pya

# The reader takes relative paths from the DEF's folder
def_file = os.environ["BANK_DEF"]
gds_file = os.environ["BANK_GDS"]
cell_files = [os.path.abspath(path) for path in os.environ["BANK_GDS_CELLS"].split()]
lef_files = [os.path.abspath(path) for path in os.environ["BANK_LEFS"].split()]
map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")

# The SRAM layouts hold bit-cell frames that are empty by design
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

missing = [path for path in cell_files + lef_files + [def_file, map_file] if not os.path.exists(path)]
if missing:
    print("gds: FAIL missing inputs: " + ", ".join(missing))
    sys.exit(1)

# Read the routed DEF, every cell as an empty placeholder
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

# Fill the placeholders from the cell layouts in order. The partition's GDS holds its own
# copies of the standard cells, which are skipped, so that every cell is the kit's.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_files:
    layout.read(path, merge)
    print(f"gds: read {path}")

# Drop the cells of the libraries that the bank does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Fail on any cell that came without a layout or twice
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
