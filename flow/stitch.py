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
design.evalTclString(f"read_db {build}/5_spares.odb")
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f"set {name}")


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# clock domain of each scan flop
# a clock pin is traced back through buffers, inverters and clock gates to the clock port that feeds it
chain_plan = {port: [int(index) for index in design.evalTclString(f"dict get $scan_chains {port}").split()]
              for port in design.evalTclString("dict keys $scan_chains").split()}
clock_ports = list(chain_plan)
net_roots = {}


def clock_root(net):
    if net.getName() in net_roots:
        return net_roots[net.getName()]
    root = None
    for bterm in net.getBTerms():
        if bterm.getName() in clock_ports:
            root = bterm.getName()
    source = driver(net)
    if root is None and source is not None:
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        clock_inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() == "CLK"]
        if clock_inputs or len(inputs) == 1:
            root = clock_root((clock_inputs or inputs)[0].getNet())
    net_roots[net.getName()] = root
    return root


flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
domains = {port: [] for port in clock_ports}
for flop in flops:
    net = flop.findITerm("CLK").getNet()
    root = clock_root(net) if net is not None else None
    if root is None:
        sys.exit(f"error: no clock port reaches {flop.getName()}")
    if flop.findITerm("SCD").getNet() is not None:
        sys.exit(f"error: {flop.getName()} already has a scan input")
    domains[root].append(flop)
domain_of = {flop.getName(): port for port, members in domains.items() for flop in members}

# synchronizer first stages
# a first stage is named so, or takes its data straight from the other clock domain or from the reset port;
# it stays ahead of its second stage, so that its output feeds that flop alone and never a chain end
reset_port = setting("scan_reset_port")
stage_pattern = re.compile(setting("sync_first_stage_pattern"))


def data_source(net):
    for bterm in net.getBTerms():
        return bterm.getName()
    source = driver(net)
    if source is None:
        return None
    inst = source.getInst()
    if inst.getName() in domain_of:
        return inst.getName()
    if re.match(r"sg13g2_buf_", inst.getMaster().getName()):
        return data_source(inst.findITerm("A").getNet())
    return None


first_stages = set()
for flop in flops:
    data = flop.findITerm("D").getNet()
    source = data_source(data) if data is not None else None
    foreign = source in domain_of and domain_of[source] != domain_of[flop.getName()]
    if stage_pattern.search(flop.getName()) or foreign or source == reset_port:
        first_stages.add(flop.getName())

followers = {}
for name in first_stages:
    output = block.findInst(name).findITerm("Q").getNet()
    loads = [iterm for iterm in output.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getMTerm().getName() == "D" \
            and domain_of.get(loads[0].getInst().getName()) == domain_of[name]:
        followers[name] = loads[0].getInst()

# stitching units, a first stage bound to its second stage
units_of = {}
for port, members in domains.items():
    bound = {followers[flop.getName()].getName() for flop in members if flop.getName() in followers}
    units_of[port] = []
    for flop in members:
        if flop.getName() in bound:
            continue
        unit = [flop]
        while unit[-1].getName() in followers:
            unit.append(followers[unit[-1].getName()])
        units_of[port].append(unit)


def size(group):
    return sum(len(unit) for unit in group)


# chains of equal length by recursive bisection of the placement
def split(group, parts):
    if parts == 1:
        return [group]
    xs = [location(unit[0])[0] for unit in group]
    ys = [location(unit[0])[1] for unit in group]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    group = sorted(group, key=lambda unit: location(unit[0])[axis])
    left_parts = parts // 2
    target = size(group) * left_parts / parts
    count = 0
    for cut, unit in enumerate(group):
        if count + len(unit) / 2 > target:
            break
        count += len(unit)
    return split(group[:cut], left_parts) + split(group[cut:], parts - left_parts)


# serpentine order, bands about as tall as the mean flop spacing times the square root of three
# The two-opt pass counts a step between flops behind different clock gates as longer than it is, so that a chain
# keeps to one gate tree where it can. A shift path between trees of different delay needs hold buffers at the
# fast corner.
two_opt_window = int(setting("scan_two_opt_window"))
gate_step = float(setting("scan_gate_step")) * units


def clock_gate(unit):
    source = driver(unit[0].findITerm("CLK").getNet())
    return source.getInst().getName() if source is not None else ""


def serpentine(group, end):
    xs = [location(unit[0])[0] for unit in group]
    ys = [location(unit[0])[1] for unit in group]
    area = max(1.0, (max(xs) - min(xs)) * (max(ys) - min(ys)))
    band = max(1.0, math.sqrt(3 * area / len(group)))
    bottom = min(ys)

    def key(unit):
        x, y = location(unit[0])
        row = int((y - bottom) // band)
        return row, x if row % 2 == 0 else -x

    group = sorted(group, key=key)

    # windowed two-opt on the band order
    points = [location(unit[0]) for unit in group]
    gates = [clock_gate(unit) for unit in group]

    def distance(a, b):
        step = abs(points[a][0] - points[b][0]) + abs(points[a][1] - points[b][1])
        return step + (gate_step if gates[a] != gates[b] else 0)

    order = list(range(len(group)))
    improved = True
    while improved:
        improved = False
        for i in range(len(order) - 3):
            for j in range(i + 2, min(i + two_opt_window, len(order) - 1)):
                before = distance(order[i], order[i + 1]) + distance(order[j], order[j + 1])
                after = distance(order[i], order[j]) + distance(order[i + 1], order[j + 1])
                if after < before - 1:
                    order[i + 1:j + 1] = reversed(order[i + 1:j + 1])
                    improved = True
    group = [group[index] for index in order] + [end]
    return [flop for unit in group for flop in unit]


def has_reset(flop):
    net = flop.findITerm("RESET_B").getNet()
    source = driver(net) if net is not None else None
    return source is not None and not source.getInst().getMaster().getName().startswith("sg13g2_tie")


# flops that stay known after reset in functional mode
# an unknown value starts at a flop without reset or at a macro output and is followed forward through every cell;
# reset pins are not followed, because the reset network settles within the minimum reset length, and neither are
# scan data pins, because scan_en is 0
unknown_nets = set()
pending = []
for inst in block.getInsts():
    is_source = inst.getMaster().isBlock() or (inst.findITerm("SCD") is not None and not has_reset(inst))
    if is_source:
        pending += [iterm.getNet() for iterm in inst.getITerms()
                    if iterm.isOutputSignal() and iterm.getNet() is not None]
while pending:
    net = pending.pop()
    if net.getId() in unknown_nets:
        continue
    unknown_nets.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getName() in ("RESET_B", "SCD"):
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        pending += [other.getNet() for other in inst.getITerms()
                    if other.isOutputSignal() and other.getNet() is not None]
settled = {flop.getName() for flop in flops
           if has_reset(flop) and flop.getName() not in first_stages
           and flop.findITerm("Q").getNet() is not None and flop.findITerm("Q").getNet().getId() not in unknown_nets}
print(f"flops that stay known after reset {len(settled)} of {len(flops)}")


def centroid(group):
    points = [location(unit[0]) for unit in group]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def regions_of(units, parts):
    regions = split(units, parts)
    regions.sort(key=lambda group: centroid(group)[0])
    return regions


def nearest_pairs(groups, ends):
    pairs = sorted((abs(centroid(group)[0] - location(end[0])[0]) + abs(centroid(group)[1] - location(end[0])[1]),
                    group_index, end_index)
                   for group_index, group in enumerate(groups) for end_index, end in enumerate(ends))
    chosen = {}
    used = set()
    for _, group_index, end_index in pairs:
        if group_index not in chosen and end_index not in used:
            chosen[group_index] = end_index
            used.add(end_index)
    return chosen


# scan_out is seen in functional mode too, so each chain ends on a flop that stays known after reset. Such flops
# are few and sit in the control logic, so the ends are chosen nearest each chain's region and taken out of the
# regions before these are split again.
chains = {}
for port, indices in chain_plan.items():
    candidates = [unit for unit in units_of[port] if len(unit) == 1 and unit[0].getName() in settled]
    if len(candidates) < len(indices):
        sys.exit(f"error: {len(candidates)} flops on {port} stay known after reset, {len(indices)} chains need one each")
    first_regions = regions_of(units_of[port], len(indices))
    ends = [candidates[end_index] for end_index in nearest_pairs(first_regions, candidates).values()]
    end_names = {end[0].getName() for end in ends}
    regions = regions_of([unit for unit in units_of[port] if unit[0].getName() not in end_names], len(indices))
    pairing = nearest_pairs(regions, ends)
    for index, (group_index, group) in zip(indices, enumerate(regions)):
        chains[index] = serpentine(group, ends[pairing[group_index]])

# constant driver removal, buffers included
def remove_constant(output):
    inst = output.getInst()
    output.disconnect()
    if any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isOutputSignal()):
        return
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    odb.dbInst_destroy(inst)
    for net in inputs:
        source = driver(net)
        if source is not None and not any(iterm.isInputSignal() for iterm in net.getITerms()):
            remove_constant(source)
            odb.dbNet_destroy(net)


# a port buffer goes at the core position nearest the port's pin, to be legalized with the rest
def place_beside(buffer, port):
    pin = port.getBPins()[0].getBBox()
    core = block.getCoreArea()
    master = buffer.getMaster()
    buffer.setLocation(min(max(pin.xMin(), core.xMin()), core.xMax() - master.getWidth()),
                       min(max(pin.yMin(), core.yMin()), core.yMax() - master.getHeight()))
    buffer.setPlacementStatus("PLACED")


# chain wiring
scan_in = setting("scan_in_port")
scan_out = setting("scan_out_port")
buffer_master = block.getDataBase().findMaster(setting("scan_out_buffer"))
length = 0.0
for index in sorted(chains):
    chain = chains[index]
    previous = block.findBTerm(f"{scan_in}[{index}]")
    net = previous.getNet() or odb.dbNet_create(block, f"{scan_in}[{index}]")
    if previous.getNet() is None:
        previous.connect(net)
    # the port gets a buffer of its own beside its pin, as every switching port does; the placer's port buffering
    # ran before the chains existed
    in_buffer = odb.dbInst_create(block, buffer_master, f"{scan_in}_buffer_{index}")
    in_buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"{scan_in}_buffered_{index}")
    in_buffer.findITerm("X").connect(net)
    place_beside(in_buffer, previous)
    last = None
    for flop in chain:
        flop.findITerm("SCD").connect(net)
        if last is not None:
            (x0, y0), (x1, y1) = location(last), location(flop)
            length += abs(x1 - x0) + abs(y1 - y0)
        net = flop.findITerm("Q").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{flop.getName()}_scan")
            flop.findITerm("Q").connect(net)
        last = flop

    # constant output replaced by the chain's last flop
    port = block.findBTerm(f"{scan_out}[{index}]")
    constant_net = port.getNet()
    port.disconnect()
    if not any(iterm.isInputSignal() for iterm in constant_net.getITerms()):
        for iterm in list(constant_net.getITerms()):
            remove_constant(iterm)
        odb.dbNet_destroy(constant_net)
    out_name = f"{scan_out}[{index}]"
    out_net = odb.dbNet_create(block, out_name if block.findNet(out_name) is None else f"{scan_out}_port_{index}")
    port.connect(out_net)
    buffer = odb.dbInst_create(block, buffer_master, f"{scan_out}_buffer_{index}")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("X").connect(out_net)
    place_beside(buffer, port)

# chain list for the shift simulation
with open(f"{build}/chains.txt", "w") as listing:
    listing.write("# written by flow/stitch.py: chain, order from scan_in, instance\n")
    for index in sorted(chains):
        for order, flop in enumerate(chains[index]):
            listing.write(f"{index} {order} {flop.getName()}\n")

# checks
ends = [chains[index][-1].getName() for index in chains]
bad_ends = [name for name in ends if name in first_stages]
lengths = {index: len(chain) for index, chain in chains.items()}
stitched = sum(lengths.values())
print("chain lengths " + " ".join(f"{index}:{lengths[index]}" for index in sorted(lengths)))
print(f"scan flops {len(flops)}, stitched {stitched}, synchronizer first stages {len(first_stages)}"
      f" ({len(followers)} bound to their second stage)")
for name in sorted(first_stages):
    print(f"first stage {name} -> {followers[name].getName() if name in followers else 'no single follower'}")
print(f"scan wire between flops {length / units / 1000:.1f} mm")
crossings = sum(1 for chain in chains.values() for a, b in zip(chain, chain[1:]) if clock_gate([a]) != clock_gate([b]))
print(f"chain steps between clock gate trees {crossings}")
spread = max(max(lengths[index] for index in indices) - min(lengths[index] for index in indices)
             for indices in chain_plan.values())
if stitched != len(flops) or bad_ends or spread > 2:
    sys.exit(f"error: chains unbalanced, incomplete or ending on a first stage {bad_ends}")

# repair and legalize
design.evalTclString("source flow/corners.tcl")
design.evalTclString("kpr_corners")
design.evalTclString(f"read_sdc {setting('flow_sdc')}")
design.evalTclString(f"set_routing_layers -signal {setting('min_routing_layer')}-{setting('max_routing_layer')}")
design.evalTclString(f"set_dont_use {{{setting('repair_dont_use')}}}")
design.evalTclString("estimate_parasitics -placement")
design.evalTclString("repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

design.evalTclString(f"write_db {build}/6_stitch.odb")
