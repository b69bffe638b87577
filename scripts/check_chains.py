import collections
import re
import sys

from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python scripts/check_chains.py DATABASE.odb CHAINS.txt")
database_file, chains_file = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
design.evalTclString(f"read_db {database_file}")
block = design.getBlock()
scan_in = design.evalTclString("set scan_in_port")
scan_out = design.evalTclString("set scan_out_port")
stage_pattern = re.compile(design.evalTclString("set sync_first_stage_pattern"))

chains = collections.defaultdict(list)
with open(chains_file) as listing:
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        index, order, name = line.split()
        if int(order) != len(chains[int(index)]):
            sys.exit(f"error: chain {index} lists position {order} out of order")
        chains[int(index)].append(name)


# scan inputs and output ports that a net reaches through buffers and inverter pairs
def reached(net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName().startswith(f"{scan_out}["):
                found.append((bterm.getName(), inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD":
                found.append((inst.getName(), inversions))
            elif re.match(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$", master):
                output = [other for other in inst.getITerms() if other.isOutputSignal()][0]
                if output.getNet() is not None:
                    pending.append((output.getNet(), inversions + master.startswith("sg13g2_inv")))
    return found


errors = []
for index in sorted(chains):
    net = block.findBTerm(f"{scan_in}[{index}]").getNet()
    for position, expected in enumerate(chains[index] + [f"{scan_out}[{index}]"]):
        targets = reached(net) if net is not None else []
        if len(targets) != 1 or targets[0][0] != expected or targets[0][1] % 2:
            errors.append(f"chain {index} position {position}: expected {expected}, found {targets}")
            break
        if position < len(chains[index]):
            net = block.findInst(expected).findITerm("Q").getNet()
    if stage_pattern.search(chains[index][-1]):
        errors.append(f"chain {index} ends on the synchronizer first stage {chains[index][-1]}")
    print(f"chain {index}: {len(chains[index])} flops from {scan_in}[{index}] to {scan_out}[{index}]")

flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
listed = sum(len(chain) for chain in chains.values())
if listed != len(flops):
    errors.append(f"{len(flops)} scan flops in the database, {listed} in the chains")

for error in errors:
    print(f"error: {error}")
print("chains FAIL" if errors else "chains pass")
sys.exit(1 if errors else 0)
