import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) < 2:
    sys.exit("usage: openroad -python scripts/check_floorplan.py PLACED.odb [FLOORPLAN.odb]")
placed_file = sys.argv[1]
floorplan_file = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_file), "3_floorplan.odb")

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
design.readDb(placed_file)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
misses = []


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


def result(item, passed, detail):
    print(f"{'pass' if passed else 'FAIL'}  {item}: {detail}")
    if not passed:
        misses.append(item)


def microns(value):
    return value / units


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


# outline
points = []
for point in block.getDieAreaPolygon().getPoints():
    if (point.getX(), point.getY()) not in points:
        points.append((point.getX(), point.getY()))
die = block.getDieArea()
core = block.getCoreArea()
inner = [(x, y) for x, y in points if die.xMin() < x < die.xMax() and die.yMin() < y < die.yMax()]
result("outline is an L", len(points) == 6 and len(inner) == 1, f"{len(points)} die vertices")
if len(inner) != 1:
    sys.exit(1)
die_corner_x, die_corner_y = inner[0]
margin_x = core.xMin() - die.xMin()
margin_y = core.yMin() - die.yMin()
corner_x = die_corner_x - margin_x
corner_y = die_corner_y - margin_y
ratio = core.dx() / core.dy()
result("bounding box ratio", abs(ratio - number("aspect_ratio")) < 0.01 * number("aspect_ratio"), f"{ratio:.3f}")
notch_is_quarter = (abs((corner_x - core.xMin()) / core.dx() - 0.5) < 0.01
                    and abs((corner_y - core.yMin()) / core.dy() - 0.5) < 0.01)
result("north-east quarter cut out", notch_is_quarter and (die_corner_x, die.yMax()) in points,
       f"re-entrant corner at {microns(corner_x):.2f} {microns(corner_y):.2f}")
l_area = microns(core.dx()) * microns(core.dy()) - microns(core.xMax() - corner_x) * microns(core.yMax() - corner_y)

# utilization over the L
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in macros)
cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock()
                and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")))
if os.path.exists(floorplan_file):
    floorplan_database = odb.dbDatabase.create()
    odb.read_db(floorplan_database, floorplan_file)
    start_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                     for inst in floorplan_database.getChip().getBlock().getInsts())
    start = start_area / l_area
    result("utilization at floorplan", abs(start - number("utilization")) < 0.01, f"{100 * start:.2f} %")
else:
    result("utilization at floorplan", False, f"{floorplan_file} not found")
now = (cell_area + macro_area) / l_area
result("utilization now", now < number("utilization_max"), f"{100 * now:.2f} %")

# notch
in_notch = [inst.getName() for inst in block.getInsts()
            if overlaps(inst.getBBox(), die_corner_x, die_corner_y, die.xMax(), die.yMax())]
result("notch free of cells", not in_notch, f"{len(in_notch)} cells" + (f", first {in_notch[0]}" if in_notch else ""))
# routed segments, read point by point because the wire's bounding box is not reachable from Python
def wire_in_box(wire, x0, y0, x1, y1):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return False
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            start = previous or point
            if (min(start[0], point[0]) < x1 and x0 < max(start[0], point[0])
                    and min(start[1], point[1]) < y1 and y0 < max(start[1], point[1]) + 1):
                return True
            previous = point


shapes = 0
for net in block.getNets():
    for wire in net.getSWires():
        shapes += sum(1 for box in wire.getWires() if overlaps(box, die_corner_x, die_corner_y, die.xMax(), die.yMax()))
    if net.getWire() is not None and wire_in_box(net.getWire(), die_corner_x, die_corner_y, die.xMax(), die.yMax()):
        shapes += 1
result("notch free of wires", shapes == 0, f"{shapes} shapes")


# macros
def bank_index(inst):
    match = re.search(r"bank\\?\[?(\d+)", inst.getName())
    return int(match.group(1)) if match else -1


def pin_side(inst):
    box = inst.getBBox()
    centres = []
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL":
            for _, rect in iterm.getGeometries():
                centres.append((rect.xMin() + rect.xMax()) / 2)
    return "east" if sum(centres) / len(centres) > (box.xMin() + box.xMax()) / 2 else "west"


banks = {bank_index(inst): inst for inst in macros}
result("ten banks", sorted(banks) == list(range(10)), f"banks {sorted(banks)}")
grid = block.getTech().getManufacturingGrid()
rows = list(block.getRows())
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
south_scales = [int(scale) for scale in setting("south_arm_scales").split()]
west_scales = [int(scale) for scale in setting("west_arm_scales").split()]
for bank, inst in sorted(banks.items()):
    box = inst.getBBox()
    upright = inst.getOrient() in ("R90", "R270", "MXR90", "MYR90")
    on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
    on_rows = (box.xMin() - core.xMin()) % site_width == 0 and (box.yMin() - core.yMin()) % row_height == 0
    if bank // 2 in south_scales:
        in_arm = box.yMin() == core.yMin() and box.yMax() <= corner_y and box.xMax() <= core.xMax()
        arm = "south"
    elif bank // 2 in west_scales:
        in_arm = box.yMin() >= corner_y and box.yMax() <= core.yMax() and box.xMax() <= corner_x and box.xMin() >= core.xMin()
        arm = "west"
    else:
        in_arm = False
        arm = "none"
    result(f"bank {bank}", upright and on_grid and on_rows and in_arm and inst.isFixed(),
           f"{inst.getOrient()} at {microns(box.xMin()):.2f} {microns(box.yMin()):.2f}, {arm} arm"
           + ("" if on_grid and on_rows else ", off the grid or rows") + ("" if inst.isFixed() else ", not fixed"))
for scale in south_scales + west_scales:
    if 2 * scale not in banks or 2 * scale + 1 not in banks:
        continue
    even = banks[2 * scale]
    odd = banks[2 * scale + 1]
    west, east = sorted((even, odd), key=lambda inst: inst.getBBox().xMin())
    channel = microns(east.getBBox().xMin() - west.getBBox().xMax())
    facing = pin_side(west) == "east" and pin_side(east) == "west" and west.getBBox().yMin() == east.getBBox().yMin()
    result(f"scale {scale} pair", facing and channel >= number("channel_width_min"),
           f"channel {channel:.2f} um" + ("" if facing else ", pins not facing"))
east_gap = core.xMax() - max(banks[2 * scale + 1].getBBox().xMax() for scale in south_scales)
north_gap = core.yMax() - max(banks[2 * scale].getBBox().yMax() for scale in west_scales)
west_gap = min(banks[2 * scale].getBBox().xMin() for scale in west_scales) - core.xMin()
result("south arm flush east", 0 <= east_gap < site_width, f"gap {microns(east_gap):.2f} um")
result("west arm flush north", 0 <= north_gap < row_height, f"gap {microns(north_gap):.2f} um")
result("west arm flush west", west_gap == 0, f"gap {microns(west_gap):.2f} um")
keep_out = min(inst.getHalo().xMin() if inst.getHalo() else 0 for inst in macros) if macros else 0
result("macro keep-outs", microns(keep_out) >= number("macro_halo") - 1e-6, f"{microns(keep_out):.2f} um")


# pins by edge
def sides(bterm):
    found = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() == die.xMin() and box.yMax() <= corner_y:
                found.add("west")
            elif box.yMin() == die.yMin() and box.xMax() <= corner_x:
                found.add("south")
            elif box.yMax() == die_corner_y and box.xMin() >= die_corner_x:
                found.add("notch")
            elif box.xMax() == die_corner_x and box.yMin() >= die_corner_y:
                found.add("notch")
            else:
                found.add("elsewhere")
    return found


groups = {"west": setting("west_pins").split(), "south": setting("south_pins").split(),
          "notch": setting("notch_pins").split()}
reach = number("notch_pin_reach") * units
for side, patterns in groups.items():
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        if not any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns):
            continue
        if sides(bterm) != {side}:
            wrong.append(bterm.getName())
        elif side == "notch":
            far = [box for pin in bterm.getBPins() for box in pin.getBoxes()
                   if max(box.xMin() - die_corner_x, box.yMin() - die_corner_y) > reach]
            if far:
                wrong.append(bterm.getName())
    result(f"{side} pins", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))
unplaced = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL" and not bterm.getBPins()]
result("every port placed", not unplaced, f"{len(unplaced)} without a pin")

# routing layers
top = block.getTech().findLayer(setting("top_layer")).getRoutingLevel()
above = set()
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            layers = [box.getTechLayer()] if not box.isVia() else []
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = [via.getTopLayer()]
            above |= {layer.getName() for layer in layers if layer.getRoutingLevel() > top}
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        above |= {box.getTechLayer().getName() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top}
max_signal = block.getTech().findLayer(setting("max_routing_layer")).getRoutingLevel()
result("nothing above the top layer", not above and max_signal <= top,
       f"above {setting('top_layer')}: {' '.join(sorted(above)) or 'none'}")
supply_pins = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
               for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
result("supply pins", supply_pins == {setting("top_layer")}, " ".join(sorted(supply_pins)) or "none")
# the pads and patches of the via stacks onto the macros are part of the stacks, so only shapes longer than a
# strap is wide count as supply wires
metal5_over_macros = 0
strap_width = round(number("strap_width") * units)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if (not box.isVia() and box.getTechLayer().getName() == setting("free_supply_layer")
                    and max(box.getDX(), box.getDY()) > strap_width):
                metal5_over_macros += sum(1 for inst in macros if overlaps(box, *corners(inst.getBBox())))
result(f"no {setting('free_supply_layer')} supply wire over the macros", metal5_over_macros == 0,
       f"{metal5_over_macros} shapes")

# scan
flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if inst.getMaster().findMTerm("SCE") is None]
result("every flop a scan flop", not plain and flops, f"{len(flops)} flops, {len(plain)} without scan")
scan_enable = block.findBTerm(setting("scan_enable_port")).getNet()


# the placer's buffer tree on scan_en is over 40 buffers deep, so the trace keeps a set of the nets seen instead of
# a depth limit
def driven_from_port(net, port_net):
    seen = set()
    while net is not None and net.getId() not in seen:
        if net == port_net:
            return True
        seen.add(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


loose = [inst.getName() for inst in flops if inst.getMaster().findMTerm("SCE") is not None
         and not driven_from_port(inst.findITerm("SCE").getNet(), scan_enable)]
result("scan enable", not loose, f"{len(loose)} flops off {setting('scan_enable_port')}")
stitched = [inst for inst in flops if inst.findITerm("SCD") is not None and inst.findITerm("SCD").getNet() is not None]
if not stitched:
    print("note  chains: not stitched yet, so chain order and clocks are not checked")
else:
    result("every flop on a chain", len(stitched) == len(flops), f"{len(stitched)} of {len(flops)} stitched")

if misses:
    print(f"floorplan check failed: {len(misses)} misses")
    sys.exit(1)
print("floorplan check passed")
