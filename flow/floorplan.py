import fnmatch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
design.readDb(f"{build}/2_scan.odb")
block = design.getBlock()
units = block.getDbUnitsPerMicron()
grid = block.getTech().getManufacturingGrid()


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


def dbu(microns):
    return int(round(microns * units / grid)) * grid


def bank_index(inst):
    match = re.search(r"bank\\?\[?(\d+)", inst.getName())
    if match is None:
        sys.exit(f"error: no bank index in macro name {inst.getName()}")
    return int(match.group(1))


# outline from cell and macro area
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=bank_index)
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts() if not inst.getMaster().isBlock()) / units ** 2
macro_area = number("macro_area")
measured_macro_area = sum(inst.getMaster().getArea() for inst in macros) / units ** 2
if len(macros) != 10 or abs(measured_macro_area - macro_area) > 1.0:
    sys.exit(f"error: {len(macros)} macros of {measured_macro_area:.0f} um2, expected 10 of {macro_area:.0f} um2")
# the outline is fixed at RTL freeze; the size that this netlist would give at the starting utilization is reported
utilization = number("utilization")
aspect_ratio = number("aspect_ratio")
l_area = (cell_area + macro_area) / utilization
height = math.sqrt(l_area / (0.75 * aspect_ratio))
width = aspect_ratio * height

site = [lib.findSite(setting("site")) for lib in block.getDataBase().getLibs() if lib.findSite(setting("site"))][0]
site_width = site.getWidth()
row_height = site.getHeight()
# upright macro size
master = macros[0].getMaster()
macro_width = master.getHeight()
macro_height = master.getWidth()
margin_x = math.ceil(dbu(number("core_margin")) / site_width) * site_width
margin_y = math.ceil(dbu(number("core_margin")) / row_height) * row_height
halo = dbu(number("macro_halo"))
back_gap = dbu(number("macro_back_gap"))

# core on whole sites and rows
# a macro is not a whole number of sites or rows, so flush macros keep a gap of under one site or row to the edge
core_width = dbu(number("core_width"))
core_height = dbu(number("core_height"))
if core_width % site_width or core_height % row_height:
    sys.exit(f"error: core outline {core_width / units} x {core_height / units} um is not whole sites and rows")
notch_x = round(core_width / 2 / site_width) * site_width
notch_y = round(core_height / 2 / row_height) * row_height
core_x0 = margin_x
core_y0 = margin_y
core_x1 = core_x0 + core_width
core_y1 = core_y0 + core_height
corner_x = core_x0 + notch_x
corner_y = core_y0 + notch_y

# channel width
# the south arm is narrowed to the minimum channel if it would take over a quarter of the corner quadrant's south edge
south_scales = [int(scale) for scale in setting("south_arm_scales").split()]
west_scales = [int(scale) for scale in setting("west_arm_scales").split()]
channel = dbu(number("channel_width"))
south_span = len(south_scales) * (2 * macro_width + channel) + (len(south_scales) - 1) * back_gap
if core_x1 - south_span < corner_x - notch_x // 4:
    channel = dbu(number("channel_width_min"))


def snap_down(x):
    return core_x0 + (x - core_x0) // site_width * site_width


def snap_up(x):
    return core_x0 - (core_x0 - x) // site_width * site_width


# macro slots, even bank west of its channel and odd bank east of it
slots = {}
x = core_x1
for scale in reversed(south_scales):
    odd_x = snap_down(x - macro_width)
    even_x = snap_down(odd_x - channel - macro_width)
    slots[2 * scale + 1] = (odd_x, core_y0, "west")
    slots[2 * scale] = (even_x, core_y0, "east")
    x = snap_down(even_x - back_gap - macro_width) + macro_width
west_y = core_y0 + (core_height - macro_height) // row_height * row_height
x = core_x0
for scale in west_scales:
    even_x = x
    odd_x = snap_up(even_x + macro_width + channel)
    slots[2 * scale] = (even_x, west_y, "east")
    slots[2 * scale + 1] = (odd_x, west_y, "west")
    x = snap_up(odd_x + macro_width + back_gap)

# die and core
die_x1 = core_x1 + margin_x
die_y1 = core_y1 + margin_y
die_corner_x = corner_x + margin_x
die_corner_y = corner_y + margin_y
die_points = [0, 0, die_x1, 0, die_x1, die_corner_y, die_corner_x, die_corner_y, die_corner_x, die_y1, 0, die_y1]
core_points = [core_x0, core_y0, core_x1, core_y0, core_x1, corner_y, corner_x, corner_y, corner_x, core_y1,
               core_x0, core_y1]
design.evalTclString(
    "initialize_floorplan -site {} -die_area {{{}}} -core_area {{{}}}".format(
        setting("site"), " ".join(str(value / units) for value in die_points),
        " ".join(str(value / units) for value in core_points)))
design.evalTclString("make_tracks")

# routing obstructions inside the outer die edges on the top routing layer; the notch edges border the reserved
# obstruction of the notch already
keepout_layer = block.getTech().findLayer(setting("edge_keepout_layer"))
if keepout_layer is None:
    sys.exit(f"error: no layer {setting('edge_keepout_layer')}")
keepout = dbu(number("edge_keepout"))
for x0, y0, x1, y1 in [(0, 0, keepout, die_y1), (0, 0, die_x1, keepout), (die_x1 - keepout, 0, die_x1, die_corner_y),
                       (0, die_y1 - keepout, die_corner_x, die_y1)]:
    odb.dbObstruction_create(block, keepout_layer, x0, y0, x1, y1)


def pin_side(inst):
    box = inst.getBBox()
    centres = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in inst.getITerms()
               if iterm.getSigType() == "SIGNAL"]
    mean = sum(centres) / len(centres)
    return "east" if mean > (box.xMin() + box.xMax()) / 2 else "west"


# macros, upright and facing their channel
for inst in macros:
    bank = bank_index(inst)
    x, y, facing = slots[bank]
    for orient in ("R90", "R270"):
        inst.setOrient(orient)
        inst.setLocation(x, y)
        if pin_side(inst) == facing:
            break
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"bank {bank} {inst.getName()} {inst.getOrient()} at {box.xMin() / units:.2f} {box.yMin() / units:.2f}"
          f" pins {facing}")

# rows clear of the macro keep-outs
design.evalTclString(f"cut_rows -halo_width_x {halo / units} -halo_width_y {halo / units}")
for inst in macros:
    inst.setHalo(halo, halo, halo, halo, False)


# pins by edge
def ports(patterns):
    found = []
    for pattern in patterns.split():
        matched = [bterm for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), pattern)
                   and bterm not in found and bterm.getSigType() == "SIGNAL"]
        found += sorted(matched, key=lambda bterm: [int(part) if part.isdigit() else part
                                                    for part in re.split(r"(\d+)", bterm.getName())])
    return found


technology = block.getTech()
vertical_layer = technology.findLayer(setting("pin_layer_vertical"))
horizontal_layer = technology.findLayer(setting("pin_layer_horizontal"))
vertical_tracks = block.findTrackGrid(vertical_layer).getGridX()
horizontal_tracks = block.findTrackGrid(horizontal_layer).getGridY()
pin_pitch = int(setting("pin_pitch_tracks"))
pin_depth = dbu(1.0)


def place_edge(bterms, edge, start, stop, centred):
    line, side = edge
    tracks = horizontal_tracks if side in ("west", "east") else vertical_tracks
    usable = [track for track in tracks if start <= track <= stop]
    span = (len(bterms) - 1) * pin_pitch
    if span >= len(usable):
        sys.exit(f"error: {len(bterms)} pins do not fit the {side} edge segment")
    first = (len(usable) - span) // 2 if centred else 0
    layer = horizontal_layer if side in ("west", "east") else vertical_layer
    half = layer.getWidth() // 2
    for count, bterm in enumerate(bterms):
        track = usable[first + count * pin_pitch]
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        if side == "west":
            odb.dbBox_create(pin, layer, line, track - half, line + pin_depth, track + half)
        elif side == "east":
            odb.dbBox_create(pin, layer, line - pin_depth, track - half, line, track + half)
        elif side == "south":
            odb.dbBox_create(pin, layer, track - half, line, track + half, line + pin_depth)
        else:
            odb.dbBox_create(pin, layer, track - half, line - pin_depth, track + half, line)
        pin.setPlacementStatus("PLACED")


west_ports = ports(setting("west_pins"))
south_ports = ports(setting("south_pins"))
notch_ports = ports(setting("notch_pins"))
placed = set(west_ports) | set(south_ports) | set(notch_ports)
missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL" and bterm not in placed]
if missing:
    sys.exit(f"error: ports without an edge: {' '.join(missing)}")

south_arm_x = min(slots[2 * scale][0] for scale in south_scales)
place_edge(west_ports, (0, "west"), core_y0, corner_y, True)
place_edge(south_ports, (0, "south"), core_x0, south_arm_x - halo, True)
corner_offset = dbu(number("notch_pin_offset"))
half = (len(notch_ports) + 1) // 2
place_edge(notch_ports[:half], (die_corner_y, "north"), die_corner_x + corner_offset, core_x1, False)
place_edge(notch_ports[half:], (die_corner_x, "east"), die_corner_y + corner_offset, core_y1, False)

# report
l_core = core_width * core_height - (core_width - notch_x) * (core_height - notch_y)
lines = [
    f"standard cell area     {cell_area:12.1f} um2",
    f"macro area             {macro_area:12.1f} um2",
    f"core bounding box      {core_width / units:.2f} x {core_height / units:.2f} um"
    f" (ratio {core_width / core_height:.3f}), fixed at RTL freeze",
    f"outline at {100 * utilization:.0f} %          {width:.2f} x {height:.2f} um from this netlist",
    f"die bounding box       {die_x1 / units:.2f} x {die_y1 / units:.2f} um",
    f"re-entrant corner      {corner_x / units:.2f} {corner_y / units:.2f} um",
    f"core area over the L   {l_core / units ** 2:12.1f} um2",
    f"utilization            {100 * (cell_area + macro_area) / (l_core / units ** 2):.2f} %",
    f"channel width          {(slots[1][0] - slots[0][0] - macro_width) / units:.2f} um",
]
with open(f"{build}/floorplan.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

odb.write_db(block.getDataBase(), f"{build}/3_floorplan.odb")
