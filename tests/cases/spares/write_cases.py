import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python tests/cases/spares/write_cases.py 5_SPARES.odb FOLDER")
source_file, folder = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
design.evalTclString(f"read_db {source_file}")
source = design.getBlock()
groups = ("spare_g0_", "spare_g1_")
cells = [inst for inst in source.getInsts() if inst.getName().startswith(groups)]


# groups 0 and 1 alone in a block of their own, with one change
def write(path, change=None):
    database = odb.dbDatabase.create()
    for lef in design.evalTclString("set lefs").split():
        odb.read_lef(database, lef)
    chip = odb.dbChip.create(database, database.getTech())
    block = odb.dbBlock.create(chip, "spares_case")
    block.setDefUnits(source.getDefUnits())
    boxes = [inst.getBBox() for inst in cells]
    margin = 10 * source.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                              max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin))
    nets = {}
    for port in ("clk", "hclk", "scan_en"):
        nets[port] = odb.dbNet_create(block, port)
        nets[port].setSigType("CLOCK")
        bterm = odb.dbBTerm_create(nets[port], port)
        bterm.setIoType("INPUT")
    for inst in cells:
        copy = odb.dbInst_create(block, database.findMaster(inst.getMaster().getName()), inst.getName())
        copy.setOrient(inst.getOrient())
        copy.setLocation(*inst.getLocation())
        copy.setPlacementStatus("FIRM")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            name = "clk" if net.getSigType() == "CLOCK" and "hclk" not in net.getName() else net.getName()
            if iterm.getMTerm().getName() == "SCE":
                name = "scan_en"
            if name not in nets:
                nets[name] = odb.dbNet_create(block, name)
            copy.findITerm(iterm.getMTerm().getName()).connect(nets[name])
    if change:
        change(block)
    odb.write_def(block, path)
    with open(path) as written:
        text = written.read()
    with open(path, "w") as case:
        case.write(f"# written by tests/cases/spares/write_cases.py from groups 0 and 1 of {source_file}\n" + text)


def move(block):
    inst = block.findInst("spare_g1_nand2_0")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + 10 * block.getDbUnitsPerMicron(), y)
    inst.setPlacementStatus("FIRM")


def untie(block):
    block.findInst("spare_g0_xor2_0").findITerm("B").disconnect()


write(f"{folder}/good.def")
write(f"{folder}/moved.def", move)
write(f"{folder}/untied.def", untie)
