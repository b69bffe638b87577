import os
import sys

import odb

a1 = os.environ["A1_DIR"]
start_path, final_path = sys.argv[1:3]
source_prefix = "u_outfifo.kp_valid_q"


# flops whose data input kp_valid_q reaches through buffers alone
def synchronizer_loads(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    sources = [inst for inst in block.getInsts() if inst.getName().startswith(source_prefix + "$")]
    if len(sources) != 1:
        sys.exit(f"error: {path} holds {len(sources)} registers named {source_prefix}, not one")
    loads = set()
    nets = [sources[0].findITerm("Q").getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not iterm.isInputSignal():
                continue
            if master.startswith("sg13g2_buf_"):
                nets.append(inst.findITerm("X").getNet())
            elif iterm.getMTerm().getName() == "D":
                loads.add(inst.getName())
    return loads


added = sorted(synchronizer_loads(final_path) - synchronizer_loads(start_path))
if len(added) != 1:
    sys.exit(f"error: {len(added)} new flops take {source_prefix} in {final_path}, not one: {' '.join(added)}")
first_stage = added[0]
entry = f'''# written by eco/a1_crossing.py from {final_path}: the spare flop that the patch made the first stage
[[crossing]]
scheme = "synchroniser"
from = ["{source_prefix}"]
to = ["{first_stage}"]
reason = "kp_valid is a level that holds until the keypoint is taken, and STATUS[4] reads it after two hclk flops"
'''
with open(f"{a1}/crossings.toml", "w") as stream:
    stream.write(entry)
print(f"kp_valid synchronizer first stage {first_stage}")
