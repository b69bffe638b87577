import argparse
import heapq
import json
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from netsim import (MASK, SPARE, WIDTH, CheckError, Library, Simulation, compare, describe, macro_directions,
                    read_odb, read_verilog, verilog_expression)
from spare_reach import Reach  # noqa: E402

MAX_CONE_PINS = 4000
MAX_NET_CHOICES = 12
TEST_PINS = ("SCE", "SCD")
# a pin whose value decides the endpoint on fewer vectors than this is not taken as evidence
MIN_CARE = 64
TIE_FANOUT = 8
# the cells' fanout limit in the kit's Liberty, which the sign-off holds every net to: a net that the patch taps takes
# one more load only below it (r43's first patch gave a reset buffer 10 loads and a placement buffer 9)
FANOUT_LIMIT = 8
# a new load farther than LONG_LOAD from its driver is reached through spare buffers, one every LONG_SPAN (um)
LONG_LOAD = 300
LONG_SPAN = 600
# grid step (um) of the path search that ranks spares, as in the spare stage
REACH_STEP = 5.0


def plain(name):
    return name.replace("\\", "")


def popcount(word):
    return word.bit_count()


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)


class Patch:
    def __init__(self, block, library, directions, new, seed, liberty, out):
        self.block = block
        self.library = library
        self.directions = directions
        self.new = new
        self.new_register_of = {new.key(instance): instance for instance in new.registers}
        self.reference = new.endpoints()
        self.seed = seed
        self.liberty = liberty
        self.out = out
        self.register_names = {}
        self.changed = set()
        self.report = []
        self.spares_used = []
        self.net_count = 0
        self.loads = {}
        self.remap_count = 0
        self.reach = Reach(block, REACH_STEP)
        self.refresh()

    # database view

    def refresh(self):
        self.insts = {plain(inst.getName()): inst for inst in self.block.getInsts()}
        self.nets = {plain(net.getName()): net for net in self.block.getNets()}
        self.netlist = read_odb(self.block)
        self.sim = Simulation(self.netlist, self.library, self.directions, self.seed, self.register_names)
        self.points = self.sim.endpoints()
        self.register_of = {self.sim.key(instance): instance for instance in self.sim.registers}
        self.signatures = {}
        for net, value in self.sim.values.items():
            if net not in self.nets or self.clock_net(net):
                continue
            # a constant comes from a tie cell with room for a load, never from a net that is constant only
            # because scan_en is held, such as the scan enable tree
            if value in (0, MASK) and not (self.tie_net(net) and len(self.sim.readers.get(net, ())) < TIE_FANOUT):
                continue
            self.signatures.setdefault(value, []).append(net)
        self.free = {}
        for name, inst in self.insts.items():
            if SPARE.match(name) and name not in self.spares_used and self.spare_free(name):
                self.free.setdefault(inst.getMaster().getName(), []).append(name)

    def clock_net(self, net):
        driver = self.sim.driver.get(net)
        if driver and self.sim.kind(driver[0]) == "gate":
            return True
        for reader, pin in self.sim.readers.get(net, ()):
            kind = self.sim.kind(reader)
            if kind in ("flop", "latch") and pin == self.sim.clock_pin(reader):
                return True
            if kind == "gate" and pin == self.library.cells[self.netlist.cells[reader][0]].gate_clock:
                return True
        return False

    def tie_net(self, net):
        driver = self.sim.driver.get(net)
        return driver is not None and self.sim.kind(driver[0]) == "tie"

    def spare_free(self, name):
        # a spare flop stays on its chain, so its scan pins and the next flop's scan input do not make it used
        master, pins = self.netlist.cells[name]
        cell = self.library.cells[master]
        for pin in cell.inputs:
            if cell.kind == "flop" and (pin == self.sim.clock_pin(name) or pin in TEST_PINS):
                continue
            if pin in pins and not self.tie_net(self.netlist.net(pins[pin])):
                return False
        for pin in cell.outputs:
            if pin in pins and not self.scan_only(self.netlist.net(pins[pin])):
                return False
        return True

    def scan_only(self, net, depth=0):
        # hold repair may put buffers on a scan path, so they are followed to the scan pins they feed
        for reader, pin in self.sim.readers.get(net, ()):
            if pin in TEST_PINS:
                continue
            master, pins = self.netlist.cells[reader]
            cell = self.library.cells.get(master)
            if cell is None or cell.kind != "logic" or len(cell.inputs) != 1 or depth > 8:
                return False
            if not all(self.scan_only(self.netlist.net(pins[out]), depth + 1) for out in cell.outputs if out in pins):
                return False
        return True

    def path_lengths(self, point, names):
        # path around the macros on Metal1 to Metal3, the measure by which the spare stage placed the groups
        search = self.reach.search([point])
        return {name: self.reach.lookup(search, self.location(name))[0] for name in names}

    def location(self, name):
        x, y = self.insts[name].getLocation()
        return x, y

    def net_location(self, net):
        driver = self.sim.driver.get(net)
        if driver:
            return self.location(driver[0])
        term = self.block.findBTerm(net)
        if term is not None:
            for pin in term.getBPins():
                box = pin.getBBox()
                return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        readers = self.sim.readers.get(net, ())
        if readers:
            return self.location(readers[0][0])
        return 0, 0

    def net_distance(self, net, point):
        points = [self.net_location(net)] + [self.location(reader) for reader, _ in
                                             self.sim.readers.get(net, ())[:50]]
        return min(manhattan(place, point) for place in points)

    def net_source(self, net):
        driver = self.sim.driver.get(net)
        if driver is None:
            return "%s (port)" % net if net in self.netlist.inputs else net
        return "%s (%s %s)" % (net, driver[0], self.netlist.cells[driver[0]][0])

    def has_room(self, net):
        # loads on the database now, the patch's earlier edits included
        db_net = self.nets.get(net)
        if db_net is None:
            return True
        loads = sum(1 for term in db_net.getITerms() if term.isInputSignal())
        loads += sum(1 for term in db_net.getBTerms() if term.getIoType() == "OUTPUT")
        return loads < FANOUT_LIMIT

    def nearest_net(self, value, point, exclude=()):
        choices = [net for net in self.signatures.get(value, ()) if net not in exclude and self.has_room(net)]
        if not choices:
            raise CheckError("no net with the needed value has room for another load")
        return min(choices, key=lambda net: (self.net_distance(net, point), net))

    # edits

    def connect(self, instance, pin, net_name):
        inst = self.insts[instance]
        term = inst.findITerm(pin)
        old = term.getNet()
        if old is not None and plain(old.getName()) == net_name:
            return
        net = self.nets.get(net_name)
        if net is None:
            net = odb.dbNet_create(self.block, net_name)
            net.setSigType("SIGNAL")
            self.nets[net_name] = net
        # OpenDB stops the session on an edit of a dont_touch spare, so the mark is lifted for the edit alone
        held = [item for item in (inst, old, net) if item is not None and item.isDoNotTouch()]
        for item in held:
            item.setDoNotTouch(False)
        if old is not None:
            self.changed.add(plain(old.getName()))
            term.disconnect()
        term.connect(net)
        for item in held:
            item.setDoNotTouch(True)
        self.changed.add(net_name)
        if pin in self.library.cells[inst.getMaster().getName()].inputs:
            self.loads.setdefault(net_name, []).append((instance, pin))

    def new_net(self):
        while True:
            self.net_count += 1
            name = "a1_patch_%d" % self.net_count
            if name not in self.nets:
                return name

    def take_spare(self, master, point):
        choices = self.free.get(master)
        if not choices:
            raise CheckError("no free spare %s is left" % master)
        lengths = self.path_lengths(point, choices)
        name = min(choices, key=lambda spare: (lengths[spare] is None, lengths[spare] or 0, spare))
        choices.remove(name)
        self.spares_used.append(name)
        return name

    # forced values

    def fanout(self, instance):
        seen = {instance}
        heap = [(self.sim.position[instance], instance)]
        order = []
        while heap:
            _, cell = heapq.heappop(heap)
            order.append(cell)
            master, pins = self.netlist.cells[cell]
            for pin in self.library.cells[master].outputs:
                if pin not in pins:
                    continue
                for reader, _ in self.sim.readers.get(self.netlist.net(pins[pin]), ()):
                    if reader not in seen and reader in self.sim.position:
                        seen.add(reader)
                        heapq.heappush(heap, (self.sim.position[reader], reader))
        return order

    def affected(self, forced, order):
        local = {}
        for cell in order:
            self.sim.evaluate(cell, forced, local)
        registers = {instance for instance, _ in forced if instance in self.sim.registers}
        outputs = set()
        for net in local:
            for reader, pin in self.sim.readers.get(net, ()):
                if reader in self.sim.registers:
                    registers.add(reader)
        for port, net in self.netlist.outputs.items():
            if self.netlist.net(net) in local:
                outputs.add(port)
        result = {}
        for instance in registers:
            for item, value in self.sim.register_values(instance, forced, local).items():
                result[(item, self.sim.key(instance))] = value
        for port in outputs:
            result[("out", port)] = local[self.netlist.net(self.netlist.outputs[port])]
        return result, local

    def score(self, forced, order):
        values, _ = self.affected(forced, order)
        fixed = broken = 0
        for key, value in values.items():
            target = self.reference.get(key)
            if target is None:
                continue
            if self.points[key] != target and value == target:
                fixed += 1
            elif self.points[key] == target and value != target:
                broken += 1
        return fixed, broken

    # pin requirements

    def input_cone(self, instance, pins):
        cells = []
        seen = set()
        terms = [(instance, pin) for pin in pins]
        stack = [self.netlist.net(self.netlist.cells[instance][1][pin]) for pin in pins
                 if pin in self.netlist.cells[instance][1]]
        while stack and len(terms) < MAX_CONE_PINS:
            net = stack.pop()
            driver = self.sim.driver.get(net)
            if driver is None or driver[0] in seen or self.sim.kind(driver[0]) != "logic":
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            master, cell_pins = self.netlist.cells[driver[0]]
            for pin in self.library.cells[master].inputs:
                if pin in cell_pins:
                    terms.append((driver[0], pin))
                    stack.append(self.netlist.net(cell_pins[pin]))
        return terms

    def endpoint_pins(self, instance, item):
        cell = self.library.cells[self.netlist.cells[instance][0]]
        text = {"d": cell.next_state, "clr": cell.clear, "pre": cell.preset}.get(item)
        if text is None:
            raise CheckError("register %s: %s changes, which a metal patch here does not cover" % (instance, item))
        names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))
        return [pin for pin in cell.inputs if pin in names and pin not in TEST_PINS]

    def requirements(self, key):
        # pins of the cone that alone can give the new function, with the values they need
        item, register = key
        instance = self.register_of[register]
        target = self.reference[key]
        found = []
        for term in self.input_cone(instance, self.endpoint_pins(instance, item)):
            order = self.fanout(term[0]) if term[0] in self.sim.position else []
            values = []
            for forced_value in (0, MASK):
                result, _ = self.affected({term: forced_value}, order)
                values.append(result.get(key, self.points[key]))
            low, high = values
            care = low ^ high
            if (low ^ target) & ~care & MASK:
                continue
            required = ~(target ^ high) & care & MASK
            found.append((term, care, required, order))
        return found

    def rewire(self, key):
        choices = []
        for term, care, required, order in self.requirements(key):
            if popcount(care) < MIN_CARE:
                continue
            loop = set()
            for cell in order:
                master, pins = self.netlist.cells[cell]
                loop.update(self.netlist.net(pins[pin]) for pin in self.library.cells[master].outputs if pin in pins)
            current = self.netlist.net(self.netlist.cells[term[0]][1].get(term[1], ""))
            point = self.location(term[0])
            nets = [net for value, names in self.signatures.items() if not (value ^ required) & care
                    for net in names if net not in loop and net != current and self.has_room(net)]
            nets.sort(key=lambda net: (self.net_distance(net, point), net))
            for net in nets[:MAX_NET_CHOICES]:
                fixed, broken = self.score({term: self.sim.values[net]}, order)
                if fixed and not broken:
                    choices.append((-fixed, self.net_distance(net, point), term, net))
                    break
        if not choices:
            return False
        fixed, _, term, net = min(choices)
        old = self.netlist.net(self.netlist.cells[term[0]][1].get(term[1], ""))
        self.connect(term[0], term[1], net)
        self.report.append("rewire %s/%s from %s to %s, %d endpoints" % (term[0], term[1], self.net_source(old),
                                                                         self.net_source(net), -fixed))
        return True

    # cones of spare gates

    def reference_cone(self, net, exclude, limit=24):
        cells = []
        leaves = {}
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            value = self.new.values.get(current, 0)
            if any(name not in exclude for name in self.signatures.get(value, ())):
                leaves[current] = value
                continue
            driver = self.new.driver.get(current)
            if driver is None or self.new.kind(driver[0]) != "logic" or len(cells) >= limit:
                return None
            cells.append(driver[0])
            master, pins = self.new.netlist.cells[driver[0]]
            for pin in self.library.cells[master].inputs:
                if pin in pins:
                    stack.append(self.new.netlist.net(pins[pin]))
        return cells, leaves

    def build_cone(self, key):
        item, register = key
        reference_pins = self.new.netlist.cells[self.new_register_of[register]][1]
        candidates = []
        for term, care, required, order in self.requirements(key):
            if popcount(care) < MIN_CARE:
                continue
            loop = set()
            for cell in order:
                master, pins = self.netlist.cells[cell]
                loop.update(self.netlist.net(pins[pin]) for pin in self.library.cells[master].outputs if pin in pins)
            smallest = None
            for net in self.reference_nets(reference_pins):
                if (self.new.values.get(net, 0) ^ required) & care:
                    continue
                cone = self.reference_cone(net, loop)
                if cone is None or not cone[0]:
                    continue
                if smallest is None or len(cone[0]) < len(smallest[1][0]):
                    smallest = (net, cone)
            if smallest is not None:
                net, (cells, leaves) = smallest
                candidates.append((len(cells), term, order, loop, ("reference", cells, leaves, net)))
            current = self.netlist.net(self.netlist.cells[term[0]][1].get(term[1], ""))
            if current in self.sim.values:
                for size, expression in self.decompositions(current, care, required, loop):
                    candidates.append((size, term, order, loop, ("expression",) + expression))
        candidates.sort(key=lambda candidate: candidate[0])
        best = None
        for _, term, order, loop, candidate in candidates[:6]:
            if candidate[0] == "reference":
                _, cells, leaves, net = candidate
                gates, leaves, output = self.map_cone(cells, leaves, net)
            else:
                _, leaves, assigns, output = candidate
                gates = self.remap(leaves, assigns, output)
            value = self.gates_value(gates, leaves, output)
            fixed, broken = self.score({term: value}, order)
            if not fixed or broken:
                continue
            if best is None or len(gates) < len(best[1]):
                best = (term, gates, leaves, output, loop)
        if best is None:
            return False
        self.place_cone(*best)
        return True

    def decompositions(self, current, care, required, loop):
        # the pin's net and-ed with a sum or or-ed with a product of at most three existing nets
        value = self.sim.values[current]
        if all(name in loop for name in self.signatures.get(value, ())):
            return []
        pool = [(signature, names) for signature, names in self.signatures.items()
                if any(name not in loop for name in names)]
        found = []
        # or: the product must be 1 where the pin must rise and 0 wherever the pin must be 0
        if not (care & ~required & value):
            on = care & required & ~value & MASK
            off = care & ~required & MASK
            literals = self.cover([signature for signature, _ in pool if not on & ~signature], off,
                                  lambda signature, remaining: remaining & signature)
            if literals is not None and on:
                found.append(("or", "and", literals))
        # and: the sum must be 0 where the pin must fall and 1 wherever the pin must be 1
        if not (care & required & ~value & MASK):
            off = care & ~required & value & MASK
            on = care & required & MASK
            literals = self.cover([signature for signature, _ in pool if not off & signature], on,
                                  lambda signature, remaining: remaining & ~signature)
            if literals is not None and off:
                found.append(("and", "or", literals))
        result = []
        for outer, inner, literals in found:
            leaves = {"old": value}
            names = []
            for index, signature in enumerate(literals):
                leaves["term%d" % index] = signature
                names.append("term%d" % index)
            operator = {"and": " & ", "or": " | "}
            assigns = [("inner", operator[inner].join(names)), ("y", "old%sinner" % operator[outer])]
            result.append((len(literals) + 1, (leaves, assigns, "y")))
        return result

    def cover(self, signatures, remaining, update, limit=3):
        chosen = []
        while remaining and len(chosen) < limit:
            best = min(signatures, key=lambda signature: update(signature, remaining).bit_count(), default=None)
            if best is None:
                return None
            after = update(best, remaining)
            if after.bit_count() == remaining.bit_count():
                return None
            chosen.append(best)
            remaining = after
        return chosen if not remaining else None

    def gates_value(self, gates, leaves, output):
        values = dict(leaves)
        for gate in gates:
            cell = self.library.cells[gate["master"]]
            inputs = [values[gate["inputs"][pin]] for pin in cell.inputs]
            values[gate["output"]] = cell.code[next(iter(cell.outputs))](inputs)
        return values[output]

    def reference_nets(self, pins):
        stack = [self.new.netlist.net(net) for pin, net in pins.items() if pin not in TEST_PINS]
        seen = set()
        while stack and len(seen) < MAX_CONE_PINS:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            yield net
            driver = self.new.driver.get(net)
            if driver and self.new.kind(driver[0]) == "logic":
                master, cell_pins = self.new.netlist.cells[driver[0]]
                stack.extend(self.new.netlist.net(cell_pins[pin]) for pin in self.library.cells[master].inputs
                             if pin in cell_pins)

    def place_cone(self, term, gates, leaves, output, loop):
        point = self.location(term[0])
        middle = centre([point] + [self.net_location(self.nearest_net(value, point, loop))
                                   for value in leaves.values()])
        names = {gate["output"]: self.new_net() for gate in gates}
        for gate in gates:
            spare = self.take_spare(gate["master"], middle)
            self.report.append("spare %s (%s) drives %s" % (spare, gate["master"], names[gate["output"]]))
            spare_point = self.location(spare)
            for pin, source in gate["inputs"].items():
                if source in names:
                    net = names[source]
                else:
                    net = self.nearest_net(leaves[source], spare_point, loop)
                self.connect(spare, pin, net)
                if source not in names:
                    self.report.append("  %s/%s reads %s" % (spare, pin, self.net_source(net)))
            out_pin = next(iter(self.library.cells[gate["master"]].outputs))
            self.connect(spare, out_pin, names[gate["output"]])
        old = self.netlist.net(self.netlist.cells[term[0]][1].get(term[1], ""))
        self.connect(term[0], term[1], names[output])
        self.report.append("rewire %s/%s from %s to %s, the output of %d spare gates" % (
            term[0], term[1], self.net_source(old), names[output], len(gates)))

    def map_cone(self, cells, leaves, output):
        names = {}
        for net in list(leaves) + [self.new.netlist.net(self.new.netlist.cells[cell][1][
                next(iter(self.library.cells[self.new.netlist.cells[cell][0]].outputs))]) for cell in cells]:
            names.setdefault(net, "w%d" % len(names))
        named_leaves = {names[net]: value for net, value in leaves.items()}
        kinds = {master for master, free in self.free.items() if free and self.library.cells[master].kind == "logic"}
        gates = []
        assigns = []
        for cell in reversed(cells):
            master, pins = self.new.netlist.cells[cell]
            library_cell = self.library.cells[master]
            out_pin = next(iter(library_cell.outputs))
            inputs = {pin: names[self.new.netlist.net(pins[pin])] for pin in library_cell.inputs}
            gates.append({"master": master, "inputs": inputs, "output": names[self.new.netlist.net(pins[out_pin])]})
            assigns.append((names[self.new.netlist.net(pins[out_pin])],
                            verilog_expression(library_cell.outputs[out_pin], inputs)))
        if all(gate["master"] in kinds for gate in gates):
            return self.ordered(gates, named_leaves), named_leaves, names[output]
        return self.remap(named_leaves, assigns, names[output]), named_leaves, names[output]

    def remap(self, leaves, assigns, output):
        kinds = {master for master, free in self.free.items() if free and self.library.cells[master].kind == "logic"}
        # abc fails without a buffer in its library, so one is allowed and the buffers it leaves are shorted
        buffer = "sg13g2_buf_2"
        lines = ["module patch(%s);" % ", ".join(sorted(leaves) + [output])]
        lines += ["  input %s;" % leaf for leaf in sorted(leaves)]
        lines.append("  output %s;" % output)
        lines += ["  wire %s;" % name for name, _ in assigns if name != output]
        lines += ["  assign %s = %s;" % (name, expression) for name, expression in assigns]
        lines.append("endmodule")
        dont_use = sorted(cell for cell, entry in self.library.cells.items() if entry.kind == "logic" and
                          cell not in kinds and cell != buffer)
        self.remap_count += 1
        folder = os.path.join(self.out, "remap_%d" % self.remap_count)
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "patch.v")
        result = os.path.join(folder, "patch.json")
        open(source, "w").write("\n".join(lines) + "\n")
        script = "read_verilog %s; synth -top patch -flatten -noabc; abc -liberty %s %s; opt_clean; " \
                 "write_json %s" % (source, self.liberty, " ".join("-dont_use %s" % cell for cell in dont_use), result)
        run = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p", script],
                             stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if run.returncode:
            raise CheckError("yosys could not map the patch cone onto the spare kinds (%s)" % folder)
        module = json.load(open(result))["modules"]["patch"]
        bit_names = {}
        for name in sorted(module["netnames"], key=lambda name: (name not in leaves and name != output, name)):
            for bit in module["netnames"][name]["bits"]:
                bit_names.setdefault(bit, name)
        gates = []
        alias = {}
        for entry in module["cells"].values():
            gate = {"master": entry["type"], "inputs": {}, "output": None}
            for pin, bits in entry["connections"].items():
                if pin in self.library.cells[entry["type"]].outputs:
                    gate["output"] = bit_names[bits[0]]
                elif isinstance(bits[0], str):
                    raise CheckError("the mapped patch cone has a constant input (%s)" % folder)
                else:
                    gate["inputs"][pin] = bit_names[bits[0]]
            if entry["type"] == buffer:
                alias[gate["output"]] = next(iter(gate["inputs"].values()))
            else:
                gates.append(gate)
        for gate in gates:
            for pin, net in gate["inputs"].items():
                while net in alias:
                    net = alias[net]
                gate["inputs"][pin] = net
        if output in alias:
            raise CheckError("the mapped patch cone ends in a buffer (%s)" % folder)
        return self.ordered(gates, leaves)

    def ordered(self, gates, leaves):
        order = []
        made = set(leaves)
        gates = list(gates)
        while gates:
            ready = [gate for gate in gates if all(net in made for net in gate["inputs"].values())]
            if not ready:
                raise CheckError("the patch cone has no order")
            for gate in ready:
                gates.remove(gate)
                order.append(gate)
                made.add(gate["output"])
        return order

    # repeaters on long new loads

    def repeat_long_loads(self):
        microns = self.block.getDbUnitsPerMicron()
        buffers = sorted(master for master, cell in self.library.cells.items() if cell.kind == "logic" and
                         len(cell.inputs) == 1 and next(iter(cell.outputs.values())).strip("() ") == cell.inputs[0])
        for net, sinks in sorted(self.loads.items()):
            if self.tie_net(net):
                continue
            start = self.net_location(net)
            far = [(instance, pin) for instance, pin in sinks
                   if plain(self.insts[instance].findITerm(pin).getNet().getName()) == net
                   and manhattan(start, self.location(instance)) > LONG_LOAD * microns]
            if not far:
                continue
            target = centre([self.location(instance) for instance, _ in far])
            source = net
            point = start
            for _ in range(8):
                choices = [(manhattan(point, self.location(name)), name, master) for master in buffers
                           for name in self.free.get(master, ())]
                if not choices:
                    raise CheckError("no free spare buffer is left for %s" % net)
                _, spare, master = min(choices)
                self.free[master].remove(spare)
                self.spares_used.append(spare)
                cell = self.library.cells[master]
                output = self.new_net()
                self.connect(spare, cell.inputs[0], source)
                self.connect(spare, next(iter(cell.outputs)), output)
                self.report.append("spare %s (%s) repeats %s as %s" % (spare, master, self.net_source(source), output))
                source = output
                point = self.location(spare)
                distance = manhattan(point, target)
                if distance <= LONG_SPAN * microns:
                    break
                step = LONG_SPAN * microns / distance
                point = (int(point[0] + (target[0] - point[0]) * step), int(point[1] + (target[1] - point[1]) * step))
            for instance, pin in far:
                self.connect(instance, pin, source)
            self.report.append("%d loads of %s moved to %s" % (len(far), net, source))

    # new registers take spare flops of their clock

    def place_registers(self, registers):
        for register in registers:
            instance = self.new_register_of[register]
            master = self.new.netlist.cells[instance][0]
            cell = self.library.cells[master]
            root, enable, _ = self.new.clock_path(instance, self.new.clock_pin(instance))
            if enable != MASK:
                raise CheckError("register %s is behind a clock gate, which no spare flop has" % register)
            needed = {pin for pin in cell.inputs if pin != self.new.clock_pin(instance)}
            outputs = [pin for pin in cell.outputs if pin in self.new.netlist.cells[instance][1]]
            point = self.register_target(instance)
            choices = []
            for spare_master, names in self.free.items():
                spare_cell = self.library.cells[spare_master]
                if spare_cell.kind != "flop" or not needed <= set(spare_cell.inputs):
                    continue
                if any(spare_cell.state_code.get(pin) != cell.state_code[pin] for pin in outputs):
                    continue
                if (cell.clear is None) != (spare_cell.clear is None):
                    continue
                lengths = self.path_lengths(point, names)
                for name in names:
                    spare_root, spare_enable, _ = self.sim.clock_path(name, self.sim.clock_pin(name))
                    if spare_root == root and spare_enable == MASK and lengths[name] is not None:
                        choices.append((lengths[name], name, spare_master))
            if not choices:
                raise CheckError("no free spare flop on %s for %s" % (root, register))
            _, name, spare_master = min(choices)
            self.free[spare_master].remove(name)
            self.spares_used.append(name)
            self.register_names[name] = register
            for pin in outputs:
                # a spare scan flop's output already drives the next flop of its chain, which must keep it
                existing = self.insts[name].findITerm(pin).getNet()
                if existing is not None:
                    output = plain(existing.getName())
                    self.nets.setdefault(output, existing)
                    self.changed.add(output)
                else:
                    output = self.new_net()
                    self.connect(name, pin, output)
                self.report.append("spare %s (%s) on %s takes register %s, %s drives %s" % (
                    name, spare_master, root, register, pin, output))

    def register_target(self, instance):
        # centre of the old registers that it feeds through new registers and gates
        points = []
        stack = [instance]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            master, pins = self.new.netlist.cells[cell]
            if master not in self.library.cells:
                continue
            for pin in self.library.cells[master].outputs:
                if pin not in pins:
                    continue
                for reader, _ in self.new.readers.get(self.new.netlist.net(pins[pin]), ()):
                    key = self.new.key(reader) if reader in self.new.registers else None
                    if key and key in self.register_of and self.register_of[key] in self.insts:
                        points.append(self.location(self.register_of[key]))
                    elif reader not in seen:
                        stack.append(reader)
        if not points:
            raise CheckError("register %s feeds no register of the database" % instance)
        return centre(points)


def main():
    parser = argparse.ArgumentParser(description="metal-only patch of revision A1 onto spare cells")
    parser.add_argument("--database", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--seed", default="a1")
    parser.add_argument("--inserted", action="append", default=[], help="output added by scan, not compared")
    args = parser.parse_args()

    library = Library([args.liberty])
    directions = macro_directions(args.lef)
    new_netlist = read_verilog(args.synth, "dundalk_kpr")
    new = Simulation(new_netlist, library, directions, args.seed)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    os.makedirs(args.out, exist_ok=True)
    patch = Patch(block, library, directions, new, args.seed, args.liberty, args.out)
    print("reference: %d cells, %d endpoints" % (len(new_netlist.cells), len(patch.reference)))
    print("database: %d cells, %d endpoints" % (len(patch.netlist.cells), len(patch.points)))

    # changes
    differ, new_registers, old_registers, missing = compare(patch.reference, patch.points, args.inserted)
    if missing:
        raise CheckError("%s is not in the database" % describe(missing[0]))
    print("changed endpoints: %d" % len(differ))
    for key in differ:
        print("  %s" % describe(key))
    print("new registers: %s" % (", ".join(new_registers) or "none"))
    if old_registers:
        print("registers that the new netlist lacks, left in place: %s" % ", ".join(old_registers))
    print("free spares: %s" % ", ".join("%s %d" % (master, len(names)) for master, names in
                                         sorted(patch.free.items())))

    # patch, one endpoint at a time
    if new_registers:
        patch.place_registers(new_registers)
        patch.refresh()
    for _ in range(200):
        differ, new_registers, _, _ = compare(patch.reference, patch.points, args.inserted)
        if new_registers:
            raise CheckError("registers still missing: %s" % ", ".join(new_registers))
        if not differ:
            break
        key = differ[0]
        if key[0] in ("en", "root"):
            raise CheckError("%s changes, which a metal patch here does not cover" % describe(key))
        print("patching %s" % describe(key))
        if not (patch.rewire(key) or patch.build_cone(key)):
            raise CheckError("no patch found for %s" % describe(key))
        print("  " + patch.report[-1])
        patch.refresh()
    else:
        raise CheckError("the patch does not converge")
    patch.repeat_long_loads()

    # second vector set
    check = Simulation(read_odb(block), library, directions, args.seed + "-check", patch.register_names)
    fresh = Simulation(new_netlist, library, directions, args.seed + "-check").endpoints()
    differ, removed, added, missing = compare(fresh, check.endpoints(), args.inserted)
    for key in differ:
        print("error: %s differs after the patch" % describe(key))
    if differ or removed or missing:
        raise CheckError("the patched netlist differs from the new synthesis on a second vector set")
    print("patched netlist equals the new synthesis at %d endpoints on %d new vectors" % (len(fresh), WIDTH))

    # fanout of the changed nets
    crowded = sorted(name for name in patch.changed if name in patch.nets and
                     sum(1 for term in patch.nets[name].getITerms() if term.isInputSignal()) > FANOUT_LIMIT)
    if crowded:
        raise CheckError("changed nets over the fanout limit of %d: %s" % (FANOUT_LIMIT, ", ".join(crowded)))

    # changed nets lose their wires
    for name in sorted(patch.changed):
        net = patch.nets[name]
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    odb.write_db(db, os.path.join(args.out, "patched.odb"))
    with open(os.path.join(args.out, "changed_nets.txt"), "w") as stream:
        for name in sorted(patch.changed):
            stream.write(patch.nets[name].getName() + "\n")
    # spare ties that now give a constant to the logic
    for name, inst in sorted(patch.insts.items()):
        if not SPARE.match(name) or name in patch.spares_used or \
                library.cells[inst.getMaster().getName()].kind != "tie":
            continue
        group = "_".join(name.split("_")[:2]) + "_"
        for term in inst.getITerms():
            net = term.getNet()
            if term.isOutputSignal() and net is not None and any(
                    not load.getInst().getName().startswith(group) for load in net.getITerms() if load.isInputSignal()):
                patch.spares_used.append(name)
                patch.report.append("spare %s (%s) gives a constant" % (name, inst.getMaster().getName()))
                break
    with open(os.path.join(args.out, "spares_used.txt"), "w") as stream:
        stream.writelines("%s\n" % name for name in sorted(patch.spares_used))
    with open(os.path.join(args.out, "spare_registers.txt"), "w") as stream:
        for spare, register in sorted(patch.register_names.items()):
            stream.write("%s %s\n" % (spare, register))
    with open(os.path.join(args.out, "patch.txt"), "w") as stream:
        for line in patch.report:
            stream.write(line + "\n")
        for name in sorted(patch.changed):
            stream.write("net changed %s\n" % name)
        stream.write("spares used: %d, nets changed: %d\n" % (len(patch.spares_used), len(patch.changed)))
    for line in patch.report:
        print(line)
    print("spares used: %d, nets changed: %d" % (len(patch.spares_used), len(patch.changed)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("error: %s" % error)
        sys.exit(1)
