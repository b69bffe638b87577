import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_TEXT = (10, 25)
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def write(name, gate_width=200, cell_x=2000, metal2_end=5000):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {key: layout.layer(*key) for key in (ACTIV, GATPOLY, METAL1, VIA1, METAL2, METAL2_TEXT)}
    cell = layout.create_cell("inverter")
    cell.shapes(layer[ACTIV]).insert(db.Box(0, 0, 1000, 600))
    cell.shapes(layer[GATPOLY]).insert(db.Box(400, -200, 400 + gate_width, 800))
    cell.shapes(layer[METAL1]).insert(db.Box(100, 100, 300, 500))
    top = layout.create_cell("top")
    for x in (0, cell_x):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 3000), db.Vector(1500, 0), db.Vector(0, 1000), 3, 2))
    top.shapes(layer[VIA1]).insert(db.Box(105, 205, 295, 395))
    top.shapes(layer[METAL2]).insert(db.Box(100, 200, metal2_end, 400))
    top.shapes(layer[METAL2_TEXT]).insert(db.Text("a", db.Trans(200, 300)))
    layout.write(os.path.join(folder, name))


write("base.gds")
write("gate_changed.gds", gate_width=160)
write("cell_moved.gds", cell_x=2480)
write("metal2_changed.gds", metal2_end=5480)
