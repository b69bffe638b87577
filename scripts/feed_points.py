import sys

from openroad import Design, Tech

# chip grid above the block
# The chip runs horizontal TopMetal2 pairs of VDD and VSS at this pitch, the first half a pitch above the core's
# south edge. Each pair is taken as one row, so both nets are fed at the same heights.
CHIP_PITCH_UM = 200.0
CHIP_FIRST_UM = 100.0

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python scripts/feed_points.py DATABASE.odb FEEDS.toml")
database_file, feeds_file = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
design.evalTclString(f"read_db {database_file}")
block = design.getBlock()
units = block.getDbUnitsPerMicron()
strap_layer = design.evalTclString("set top_layer")
core = block.getCoreArea()

rows = []
height = core.yMin() + round(CHIP_FIRST_UM * units)
while height <= core.yMax():
    rows.append(height)
    height += round(CHIP_PITCH_UM * units)

# crossings with the block's straps
feeds = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    straps = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == strap_layer and box.getDY() > box.getDX():
                straps.append(box)
    straps.sort(key=lambda box: box.xMin())
    feeds[net.getName()] = [((box.xMin() + box.xMax()) // 2, row) for box in straps for row in rows
                            if box.yMin() <= row <= box.yMax()]
    if not feeds[net.getName()]:
        sys.exit(f"error: no {strap_layer} strap of {net.getName()} crosses a chip row")

with open(feeds_file, "w") as output:
    output.write("# written by scripts/feed_points.py from the block's straps, so run it again after a grid change\n")
    output.write("[power.sources]\n")
    for name, points in sorted(feeds.items()):
        output.write(f"{name} = [\n")
        for x, y in points:
            output.write(f'  ["{strap_layer}", {x / units:.3f}, {y / units:.3f}],\n')
        output.write("]\n")

for name, points in sorted(feeds.items()):
    print(f"{name}: {len(points)} feed points on {strap_layer}, rows every {CHIP_PITCH_UM:g} um")
