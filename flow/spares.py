import math
import os
import sys

import numpy
import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_reach import Reach  # noqa: E402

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
tie_high_kind = setting("spare_tie_high_kind")
clock_pin = setting("spare_clock_pin")
reset_pin = setting("spare_reset_pin")
scan_enable_pin = setting("spare_scan_enable_pin")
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

# channels and bands
# A channel lies between the two banks of a facing pair, and a band between an arm's macros and the re-entrant
# corner. Bisection can leave one of them without a group, and a group on the far side of a macro is a long way
# round, so such an area takes the group of the region that holds most of its logic.
macros = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda box: (box.yMin(), box.xMin()))
core = block.getCoreArea()
corner_y = (core.yMin() + core.yMax()) / 2
areas_to_hold = []
for west, east in zip(macros, macros[1:]):
    if west.yMin() == east.yMin() and east.xMin() - west.xMax() >= float(setting("channel_width_min")) * units:
        areas_to_hold.append((f"channel at x {west.xMax() / units:.0f} um",
                              west.xMax(), west.yMin(), east.xMin(), west.yMax()))
south = [box for box in macros if box.yMax() < corner_y]
north = [box for box in macros if box.yMin() > corner_y]
if south:
    areas_to_hold.append(("band of the south arm", min(box.xMin() for box in south), max(box.yMax() for box in south),
                          max(box.xMax() for box in south), corner_y))
if north:
    areas_to_hold.append(("band of the west arm", min(box.xMin() for box in north), corner_y,
                          max(box.xMax() for box in north), min(box.yMin() for box in north)))


def inside(point, area):
    return area[1] <= point[0] <= area[3] and area[2] <= point[1] <= area[4]


for area in areas_to_hold:
    holders = [group for group, anchor in enumerate(anchors) if inside(anchor, area)]
    if holders:
        continue
    members_inside = numpy.array([at for at in range(len(logic)) if inside(points[at], area)])
    if len(members_inside) == 0:
        sys.exit(f"error: no logic cell in the {area[0]}")
    sole = set()
    for other in areas_to_hold:
        held = [group for group, anchor in enumerate(anchors) if inside(anchor, other)]
        if len(held) == 1:
            sole.add(held[0])
    share = [0.0 if group in sole else areas[numpy.intersect1d(regions[group], members_inside)].sum()
             for group in range(group_count)]
    group = int(numpy.argmax(share))
    candidates = numpy.intersect1d(regions[group], members_inside)
    if len(candidates) == 0:
        candidates = members_inside
    nearest = candidates[numpy.argmin(numpy.abs(points[candidates] - anchors[group]).sum(axis=1))]
    print(f"group {group} moves into the {area[0]}")
    anchors[group] = points[nearest]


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

# groups on hclk
# the groups nearest, by path, to the hclk register at the centre of the AHB-Lite slave take hclk until
# spare_hclk_flops flops are on it
reach = Reach(block, float(setting("spare_reach_step")))
flops_per_group = sum(count for kind, _, count in plan if kind == flop_kind)
hclk_points = register_points[[at for at, root in enumerate(register_roots) if root == "hclk"]]
clocks = ["clk"] * group_count
if len(hclk_points):
    centre = hclk_points[numpy.argmin(numpy.abs(hclk_points - hclk_points.mean(axis=0)).sum(axis=1))]
    search = reach.search([centre])
    order = sorted(range(group_count), key=lambda group: reach.lookup(search, anchors[group])[0])
    for group in order[:math.ceil(int(setting("spare_hclk_flops")) / flops_per_group)]:
        clocks[group] = "hclk"

# cells in short lines at the group position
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

# spare flop scan enable on the nearest scan flop's scan_en leaf
scan_leaves = [(register_points[at], inst.findITerm(scan_enable_pin).getNet()) for at, inst in enumerate(registers)
               if inst.findITerm(scan_enable_pin).getNet() is not None]
leaf_points = numpy.array([point for point, _ in scan_leaves])

# data inputs on the group's tie_low cells, resets on its tie_high cell, clocks on their domain's clock port
for group, cells in enumerate(groups):
    ties = [inst for kind, inst in cells if kind == tie_kind]
    high = [inst for kind, inst in cells if kind == tie_high_kind][0]
    high_net = odb.dbNet_create(block, f"spare_g{group}_tie_high")
    [iterm for iterm in high.getITerms() if iterm.isOutputSignal()][0].connect(high_net)
    inputs = []
    for kind, inst in cells:
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if kind == tie_high_kind or kind == tie_kind or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if kind == flop_kind and pin == clock_pin:
                iterm.connect(block.findBTerm(clocks[group]).getNet())
            elif kind == flop_kind and pin == reset_pin:
                iterm.connect(high_net)
            elif kind == flop_kind and pin == scan_enable_pin:
                x, y = inst.getLocation()
                iterm.connect(scan_leaves[int(numpy.argmin(numpy.abs(leaf_points - (x, y)).sum(axis=1)))][1])
            elif kind == flop_kind and pin == "SCD":
                continue
            elif iterm.isInputSignal() or kind == "diode":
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
# ODB-0370 at a dont_touch sink, and stitching must connect their scan inputs. check_spares.py holds their master.
for cells in groups:
    for kind, inst in cells:
        if kind != flop_kind:
            inst.setDoNotTouch(True)

# figures
spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for cells in groups for _, inst in cells) / units ** 2
group_points = numpy.array(anchors)
straight = numpy.array([numpy.abs(group_points - point).sum(axis=1).min() for point in register_points]) / units
distances, nearest_group = reach.lengths(list(group_points), list(register_points))
if numpy.isnan(distances).any():
    sys.exit(f"error: no path from {registers[int(numpy.argmax(numpy.isnan(distances)))].getName()} to a group")
farthest = int(numpy.argmax(distances))
print(f"spare groups {group_count}, {sum(len(cells) for cells in groups)} cells, {spare_area:.1f} um2"
      f" ({100 * spare_area / (areas.sum() / units ** 2):.2f}% of {areas.sum() / units ** 2:.0f} um2 of placed cells)")
print(f"spare groups on hclk: {' '.join(str(group) for group, clock in enumerate(clocks) if clock == 'hclk')}")
for area in areas_to_hold:
    print(f"{area[0]}: groups {' '.join(str(g) for g, anchor in enumerate(anchors) if inside(anchor, area))}")
print(f"register to nearest group along the axes: mean {straight.mean():.0f} um, farthest {straight.max():.0f} um")
print(f"register to nearest group by path around the macros: mean {distances.mean():.0f} um,"
      f" 90% within {numpy.percentile(distances, 90):.0f} um, 95% within {numpy.percentile(distances, 95):.0f} um,"
      f" farthest {distances.max():.0f} um ({registers[farthest].getName()}, group {nearest_group[farthest]})")
print(f"largest spare displacement from its group position {displacement / units:.1f} um")
with open(f"{build}/spares.txt", "w") as listing:
    listing.write("# written by flow/spares.py: group, clock, x and y of the group position (um), logic area (um2)\n")
    for group, (anchor, clock) in enumerate(zip(anchors, clocks)):
        listing.write(f"{group} {clock} {anchor[0] / units:.2f} {anchor[1] / units:.2f}"
                      f" {areas[regions[group]].sum() / units ** 2:.0f}\n")

design.evalTclString(f"write_db {build}/5_spares.odb")
