import math
import os
import sys

import numpy
import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
design.evalTclString("source flow/spare_plan.tcl")
design.evalTclString(f"read_db {build}/5_place.odb")
design.evalTclString(f"set_thread_count {design.evalTclString('set threads')}")
block = design.getBlock()
database = block.getDataBase()
units = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f"set {name}")


def words(name):
    return setting(name).split()


group_count = int(setting("spare_groups"))
table = words("spare_cells")
plan = [(table[at], table[at + 1], int(table[at + 2])) for at in range(0, len(table), 3)]
flop_kind = setting("spare_flop_kind")
tie_kind = setting("spare_tie_kind")
clock_pin = setting("spare_clock_pin")
tie_fanout = int(setting("tie_fanout"))
masters = {}
for kind, cell, count in plan:
    masters[kind] = database.findMaster(cell)
    if masters[kind] is None:
        sys.exit(f"error: spare cell {cell} is not in the library")
if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    sys.exit("error: the database already holds spare cells")

# logic cells by position and area
logic = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE" and inst.isPlaced()]
points = numpy.array([[(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2,
                       (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2] for inst in logic])
areas = numpy.array([inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic], dtype=float)


# regions of equal logic area by recursive bisection along the longer side
def split(members, parts):
    if parts == 1:
        return [members]
    span = points[members].max(axis=0) - points[members].min(axis=0)
    axis = 0 if span[0] >= span[1] else 1
    members = members[numpy.argsort(points[members, axis], kind="stable")]
    left_parts = parts // 2
    running = numpy.cumsum(areas[members])
    cut = int(numpy.searchsorted(running, running[-1] * left_parts / parts)) + 1
    return split(members[:cut], left_parts) + split(members[cut:], parts - left_parts)


regions = split(numpy.arange(len(logic)), group_count)

# group position
# the area centroid of a region can fall on a macro or in a channel, so the group takes the place of the region's
# logic cell nearest to it
anchors = []
for members in regions:
    centroid = (points[members] * areas[members, None]).sum(axis=0) / areas[members].sum()
    nearest = members[numpy.argmin(numpy.abs(points[members] - centroid).sum(axis=1))]
    anchors.append(points[nearest])


# clock domain of each register, traced back through clock gates to its port
def clock_root(net, depth=0):
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and depth < 8:
            source = iterm.getInst().findITerm(clock_pin)
            if source is not None and source.getNet() is not None:
                return clock_root(source.getNet(), depth + 1)
    return None


registers = [inst for inst in logic if inst.findITerm("SCD") is not None]
register_points = numpy.array([[(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2,
                                (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2] for inst in registers])
register_roots = [clock_root(inst.findITerm(clock_pin).getNet()) for inst in registers]
if None in register_roots:
    sys.exit(f"error: no clock port reaches {registers[register_roots.index(None)].getName()}")
index_of = {inst.getName(): at for at, inst in enumerate(logic)}
region_of = numpy.empty(len(logic), dtype=int)
for group, members in enumerate(regions):
    region_of[members] = group
hclk_share = float(setting("spare_hclk_share"))
clocks = []
for group in range(group_count):
    roots = [root for inst, root in zip(registers, register_roots) if region_of[index_of[inst.getName()]] == group]
    share = roots.count("hclk") / max(1, len(roots))
    clocks.append("hclk" if share >= hclk_share else "clk")
if "hclk" in register_roots and "hclk" not in clocks:
    counts = [sum(1 for inst, root in zip(registers, register_roots)
                  if root == "hclk" and region_of[index_of[inst.getName()]] == group) for group in range(group_count)]
    clocks[int(numpy.argmax(counts))] = "hclk"

# cells in short lines at the group position
core = block.getCoreArea()
row_orient = {}
site_width = None
row_height = None
for row in block.getRows():
    row_orient[row.getOrigin()[1]] = row.getOrient()
    site_width = row.getSite().getWidth()
    row_height = row.getSite().getHeight()
line_width = float(setting("spare_line_width")) * units
groups = []
for group, (anchor, clock) in enumerate(zip(anchors, clocks)):
    cells = []
    x0 = core.xMin() + round((anchor[0] - core.xMin()) / site_width) * site_width
    y = core.yMin() + int((anchor[1] - core.yMin()) // row_height) * row_height
    x = x0
    for kind, cell, count in plan:
        for index in range(count):
            master = masters[kind]
            if x + master.getWidth() > x0 + line_width and x > x0:
                x = x0
                y += row_height if y + 2 * row_height <= core.yMax() else -row_height
            inst = odb.dbInst_create(block, master, f"spare_g{group}_{kind}_{index}")
            inst.setOrient(row_orient.get(y, "R0"))
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            cells.append((kind, inst))
            x += master.getWidth()
    groups.append(cells)
design.evalTclString("global_connect")

# legal positions for the spares alone
locked = []
spare_names = {inst.getName() for cells in groups for _, inst in cells}
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and inst.getName() not in spare_names:
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
design.evalTclString("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")

# FIRM keeps the spares in place, because every later legalization treats such a cell as fixed
displacement = 0
for group, cells in enumerate(groups):
    for _, inst in cells:
        inst.setPlacementStatus("FIRM")
        x, y = inst.getLocation()
        displacement = max(displacement, abs(x - anchors[group][0]) + abs(y - anchors[group][1]))
design.evalTclString("check_placement")

# inputs on the group's tie cells, flop clocks on their domain's clock port
for group, cells in enumerate(groups):
    ties = [inst for kind, inst in cells if kind == tie_kind]
    inputs = []
    for kind, inst in cells:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            if kind == flop_kind and iterm.getMTerm().getName() == clock_pin:
                iterm.connect(block.findBTerm(clocks[group]).getNet())
            else:
                inputs.append(iterm)
    if len(inputs) > len(ties) * tie_fanout:
        sys.exit(f"error: {len(inputs)} spare inputs need more than {len(ties)} tie cells of fanout {tie_fanout}")
    nets = []
    for index, tie in enumerate(ties):
        net = odb.dbNet_create(block, f"spare_g{group}_tie_{index}")
        [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()][0].connect(net)
        nets.append(net)
    for at, iterm in enumerate(inputs):
        iterm.connect(nets[at * len(ties) // len(inputs)])

# dont_touch on gates and ties
# The flops stay free, because the clock tree builder must put its leaves on their clock nets and stops with
# ODB-0370 at a dont_touch sink. Their data and reset inputs are constant, so no repair takes them up either.
for cells in groups:
    for kind, inst in cells:
        if kind != flop_kind:
            inst.setDoNotTouch(True)

# figures
spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for cells in groups for _, inst in cells) / units ** 2
group_points = numpy.array(anchors)
distances = numpy.array([numpy.abs(group_points - point).sum(axis=1).min() for point in register_points]) / units
farthest = int(numpy.argmax(distances))
print(f"spare groups {group_count}, {sum(len(cells) for cells in groups)} cells, {spare_area:.1f} um2"
      f" ({100 * spare_area / (areas.sum() / units ** 2):.2f}% of {areas.sum() / units ** 2:.0f} um2 of placed cells)")
print(f"spare groups on hclk: {' '.join(str(group) for group, clock in enumerate(clocks) if clock == 'hclk')}")
print(f"register to nearest group: mean {distances.mean():.0f} um, 95% within {numpy.percentile(distances, 95):.0f} um,"
      f" farthest {distances.max():.0f} um ({registers[farthest].getName()})")
print(f"largest spare displacement from its group position {displacement / units:.1f} um")
with open(f"{build}/spares.txt", "w") as listing:
    listing.write("# written by flow/spares.py: group, clock, x and y of the group position (um), logic area (um2)\n")
    for group, (anchor, clock) in enumerate(zip(anchors, clocks)):
        listing.write(f"{group} {clock} {anchor[0] / units:.2f} {anchor[1] / units:.2f}"
                      f" {areas[regions[group]].sum() / units ** 2:.0f}\n")

design.evalTclString(f"write_db {build}/5_spares.odb")
