import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
design.readDb(f"{build}/1_synth.odb")
block = design.getBlock()
database = block.getDataBase()

pairs = design.evalTclString("set scan_flops").split()
replacement = {plain: database.findMaster(scan) for plain, scan in zip(pairs[0::2], pairs[1::2])}
scan_enable = block.findBTerm(design.evalTclString("set scan_enable_port")).getNet()

# swap each plain flop for its scan twin
swapped = 0
added_area = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    scan_master = replacement.get(master.getName())
    if scan_master is None:
        continue
    name = inst.getName()
    connections = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            connections[iterm.getMTerm().getName()] = iterm.getNet()
    odb.dbInst_destroy(inst)
    scan_inst = odb.dbInst_create(block, scan_master, name)
    for pin, net in connections.items():
        scan_inst.findITerm(pin).connect(net)
    scan_inst.findITerm("SCE").connect(scan_enable)
    swapped += 1
    added_area += scan_master.getArea() - master.getArea()

# every flop must now be a scan flop
units = block.getDbUnitsPerMicron()
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_df")]
print(f"scan flops {swapped}, added area {added_area / units ** 2:.1f} um2")
if plain:
    print(f"error: {len(plain)} flops without scan, first {plain[0]}")
    sys.exit(1)

odb.write_db(block.getDataBase(), f"{build}/2_scan.odb")
