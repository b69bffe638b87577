import argparse
import collections
import sys

from openroad import Design, Tech

import liberty_cells

parser = argparse.ArgumentParser(description="scan chains traced in a routed database")
parser.add_argument("database")
parser.add_argument("chains", help="chain list of the stitching step")
parser.add_argument("output")
parser.add_argument("--liberty", required=True, help="standard-cell Liberty library of the database")
options = parser.parse_args()

cells = liberty_cells.read_cells(options.liberty)
scan_masters = {name: liberty_cells.scan_pins(cell) for name, cell in cells.items() if liberty_cells.scan_pins(cell)}
pass_masters = {name: liberty_cells.pass_through(cell) for name, cell in cells.items()
                if liberty_cells.pass_through(cell)}

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
design.evalTclString(f"read_db {options.database}")
block = design.getBlock()
scan_in = design.evalTclString("set scan_in_port")
scan_out = design.evalTclString("set scan_out_port")
plan = {int(index): port for port in design.evalTclString("dict keys $scan_chains").split()
        for index in design.evalTclString(f"dict get $scan_chains {port}").split()}

errors = []

# every master with signal connections must be known, or the trace could miss a path
unknown = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName() in cells:
        continue
    if any(iterm.getNet() is not None and iterm.getSigType() == "SIGNAL" for iterm in inst.getITerms()):
        unknown.add(master.getName())
for name in sorted(unknown):
    errors.append(f"master {name} is not in {options.liberty}")

flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters}


def scan_output(flop):
    return flop.findITerm(scan_masters[flop.getMaster().getName()][1])


# scan data pins and scan_out ports that a net reaches through buffers and inverters
def scan_loads(net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName().startswith(f"{scan_out}[") and bterm.getIoType() == "OUTPUT":
                found.append((bterm.getName(), inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master in scan_masters and pin == scan_masters[master][0]:
                found.append((inst.getName(), inversions))
            elif master in pass_masters and pin == pass_masters[master][0]:
                output = [other for other in inst.getITerms() if other.isOutputSignal()][0]
                if output.getNet() is not None:
                    pending.append((output.getNet(), inversions + pass_masters[master][1]))
    return found


# clock port that reaches a clock pin through the clock tree and its gates
roots = {}


def clock_root(net):
    if net.getId() in roots:
        return roots[net.getId()]
    roots[net.getId()] = None
    root = None
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if ports:
        root = ports[0]
    elif len(drivers) == 1:
        inst = drivers[0].getInst()
        pins = cells.get(inst.getMaster().getName(), {"pins": {}})["pins"]
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        clocks = [iterm for iterm in inputs if pins.get(iterm.getMTerm().getName(), {}).get("clock")]
        if len(clocks) == 1 or len(inputs) == 1:
            root = clock_root((clocks or inputs)[0].getNet())
    roots[net.getId()] = root
    return root


def clock_of(flop):
    master = flop.getMaster().getName()
    pins = [name for name, pin in cells[master]["pins"].items() if pin["clock"]]
    net = flop.findITerm(pins[0]).getNet() if len(pins) == 1 else None
    return clock_root(net) if net is not None else None


# chain trace from each scan_in port
chains = {}
placed = {}
for index in sorted(plan):
    port = block.findBTerm(f"{scan_in}[{index}]")
    net = port.getNet() if port is not None else None
    if net is None:
        errors.append(f"chain {index}: {scan_in}[{index}] is not connected")
        continue
    chain = []
    while True:
        loads = scan_loads(net)
        if len(loads) != 1 or loads[0][1] % 2:
            errors.append(f"chain {index} after {len(chain)} cells: the scan path reaches {loads}, "
                          f"expected one scan input or {scan_out} port without inversion")
            break
        name = loads[0][0]
        if name not in flops:
            if name != f"{scan_out}[{index}]":
                errors.append(f"chain {index} ends on {name}")
            break
        if name in placed:
            errors.append(f"chain {index}: {name} is already in chain {placed[name]}")
            break
        placed[name] = index
        chain.append(flops[name])
        net = scan_output(flops[name]).getNet()
        if net is None:
            errors.append(f"chain {index}: scan output of {name} is not connected")
            break
    chains[index] = chain

    clocks = collections.Counter(clock_of(flop) for flop in chain)
    if list(clocks) != [plan[index]]:
        errors.append(f"chain {index}: clocks {dict(clocks)}, expected {plan[index]} alone")

unchained = sorted(set(flops) - set(placed))
if unchained:
    errors.append(f"{len(unchained)} scan flops are in no chain, first {unchained[0]}")

# the stitching step's own list
listed = collections.defaultdict(list)
with open(options.chains) as listing:
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        index, order, name = line.split()
        if int(order) != len(listed[int(index)]):
            errors.append(f"{options.chains}: chain {index} lists position {order} out of order")
        listed[int(index)].append(name)
if sorted(listed) != sorted(plan):
    errors.append(f"{options.chains} lists chains {sorted(listed)}, expected {sorted(plan)}")
for index, chain in chains.items():
    traced = [flop.getName() for flop in chain]
    if traced != listed[index]:
        first = next((position for position, (a, b) in enumerate(zip(traced, listed[index])) if a != b),
                     min(len(traced), len(listed[index])))
        errors.append(f"chain {index} differs from {options.chains} at position {first} "
                      f"({len(traced)} traced, {len(listed[index])} listed)")

for index, chain in chains.items():
    print(f"chain {index}: {len(chain)} cells from {scan_in}[{index}] to {scan_out}[{index}] on {plan[index]}")
print(f"scan flops {len(flops)}, chained {sum(len(chain) for chain in chains.values())}")
for error in errors:
    print(f"error: {error}")
if errors:
    print("scan chains FAIL")
    sys.exit(1)

# names as in the netlist, which escapes the whole name instead of its brackets
with open(options.output, "w") as listing:
    listing.write(f"# scan chains of {block.getName()} in {options.database}, written by scripts/scan_chains.py\n")
    listing.write("# chain number scan_in scan_out clock length, then position instance master from scan_in\n")
    for index, chain in chains.items():
        listing.write(f"chain {index} {scan_in}[{index}] {scan_out}[{index}] {plan[index]} {len(chain)}\n")
        for position, flop in enumerate(chain):
            listing.write(f"{position} {flop.getName().replace(chr(92), '')} {flop.getMaster().getName()}\n")
print("scan chains pass")
