import os
import re
import shutil
import sys
import tkinter

import klayout.db as db

build = os.environ["BUILD_DIR"]
def_file, gds_file = sys.argv[1:3]
config = tkinter.Tcl()
config.eval("source flow/config.tcl")


def setting(name):
    return config.eval(f"set {name}")


# run-time copies of the layer map and technology
# the map puts pin shapes on datatype 2 and their labels on datatype 25, as the kit's LVS expects
technology_file = shutil.copy(setting("klayout_tech"), f"{build}/sg13g2.lyt")
shutil.copy(setting("klayout_map"), f"{build}/sg13g2.map")
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(f"{build}/sg13g2.map")

# lef paths are absolute because a relative one counts from the def's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in config.splitlist(setting("lefs"))]
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.macro_layout_files = [setting("cell_gds"), setting("sram_gds")]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(setting("design"))

# every cell must have its layout
# the sram view keeps a few empty bit-cell placeholders, which are allowed
allowed_empty = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                           r"|POWER_ramtap|TAP|TAP_LR)$")
errors = []
for cell in layout.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
for error in errors:
    print(f"error: {error}")
if errors:
    sys.exit(1)

layout.write(gds_file)
print(f"{gds_file}: {sum(1 for _ in layout.each_cell())} cells, top {top.name}")
