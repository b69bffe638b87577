import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
# scan_en alone is held, as in the sign-off's equivalence check, which leaves test_mode free: a net that equals
# another only while test_mode is 0, such as the AHB side's reset select, must not stand in for it
HELD_LOW = ("scan_en",)
SPARE = re.compile(r"^spare_g(\d+)_(.+)_(\d+)$")
BLOCK_BITS = 64
BLOCKS = 64
WIDTH = BLOCK_BITS * BLOCKS
MASK = (1 << WIDTH) - 1


class CheckError(Exception):
    pass


# liberty

def liberty_tree(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    root = {"name": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1]["attrs"][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"name": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1 + (end + 1 < len(tokens) and tokens[end + 1] == ";")
        else:
            index += 1
    return root


def expression_tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)


def compile_function(text, pins):
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(M & ~%s)" % primary()
        if token == "(":
            inner = or_expression()
            if take() != ")":
                raise CheckError("unbalanced function %r" % text)
            result = "(%s)" % inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token in pins:
            result = "v[%d]" % pins.index(token)
        else:
            raise CheckError("function %r names unknown pin %r" % (text, token))
        while peek() == "'":
            take()
            result = "(M & ~%s)" % result
        return result

    def and_expression():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def xor_expression():
        terms = [and_expression()]
        while peek() == "^":
            take()
            terms.append(and_expression())
        return " ^ ".join("(%s)" % term for term in terms)

    def or_expression():
        terms = [xor_expression()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_expression())
        return " | ".join("(%s)" % term for term in terms)

    result = or_expression()
    if position != len(tokens):
        raise CheckError("function %r not read to its end" % text)
    return result


def verilog_expression(text, names):
    out = []
    for token in expression_tokens(text):
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token == "'":
            raise CheckError("postfix negation in %r" % text)
        elif token in ("0", "1", "(", ")", "^"):
            out.append({"0": "1'b0", "1": "1'b1"}.get(token, token))
        else:
            out.append(names[token])
    return " ".join(out)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clock = None
        self.state_names = {}
        self.gate_enables = []
        self.gate_clock = None


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            for group in liberty_tree(path)["groups"]:
                if group["name"] != "library":
                    continue
                for cell_group in group["groups"]:
                    if cell_group["name"] == "cell":
                        self.add_cell(cell_group)

    def add_cell(self, group):
        cell = Cell(group["args"][0])
        functions = {}
        for sub in group["groups"]:
            if sub["name"] == "pin":
                direction = sub["attrs"].get("direction")
                if direction == "input":
                    cell.inputs.append(sub["args"][0])
                    if sub["attrs"].get("clock_gate_enable_pin") == "true" or \
                            sub["attrs"].get("clock_gate_test_pin") == "true":
                        cell.gate_enables.append(sub["args"][0])
                    if sub["attrs"].get("clock_gate_clock_pin") == "true":
                        cell.gate_clock = sub["args"][0]
                elif direction == "output":
                    functions[sub["args"][0]] = sub["attrs"].get("function", sub["attrs"].get("state_function"))
            elif sub["name"] in ("bus", "bundle"):
                cell.kind = "macro"
            elif sub["name"] in ("ff", "latch"):
                cell.kind = "flop" if sub["name"] == "ff" else "latch"
                cell.state_names = {sub["args"][0]: False, sub["args"][1]: True}
                cell.next_state = sub["attrs"].get("next_state", sub["attrs"].get("data_in"))
                cell.clock = sub["attrs"].get("clocked_on", sub["attrs"].get("enable"))
                cell.clear = sub["attrs"].get("clear")
                cell.preset = sub["attrs"].get("preset")
        if "clock_gating_integrated_cell" in group["attrs"]:
            cell.kind = "gate"
        cell.outputs = functions
        if cell.kind == "logic" and not functions:
            cell.kind = "physical"
        if cell.kind == "logic" and any(function is None for function in functions.values()):
            cell.kind = "macro"
        if cell.kind == "logic":
            cell.code = {}
            for pin, function in functions.items():
                if function.strip() in ("0", "1") and not cell.inputs:
                    cell.kind = "tie"
                cell.code[pin] = eval("lambda v: " + compile_function(function, cell.inputs), {"M": MASK})
        if cell.kind in ("flop", "latch"):
            cell.state_code = {}
            for pin, function in functions.items():
                inverted = cell.state_names.get(function.strip())
                if inverted is None:
                    raise CheckError("%s/%s: output is not the state" % (cell.name, pin))
                cell.state_code[pin] = inverted
            for attr in ("next_state", "clear", "preset"):
                text = getattr(cell, attr)
                if text is not None:
                    setattr(cell, attr + "_code",
                            eval("lambda v: " + compile_function(text, cell.inputs), {"M": MASK}))
        self.cells[cell.name] = cell


def macro_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1].lower()
    return directions


# netlists

class Netlist:
    def __init__(self):
        self.cells = {}
        self.inputs = []
        self.outputs = {}
        self.alias = {}
        self.locations = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def verilog_tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=]", text)


def read_verilog(path, top=None):
    tokens = verilog_tokens(open(path).read())
    netlist = Netlist()
    ranges = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits():
        token = take()
        if token == "{":
            result = []
            while True:
                result += bits()
                separator = take()
                if separator == "}":
                    return result
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
        wire = name(token)
        if tokens[position] == "[":
            take()
            high = int(take())
            low = high
            if tokens[position] == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return ["%s[%d]" % (wire, bit) for bit in range(high, low + step, step)]
        if wire in ranges:
            high, low = ranges[wire]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (wire, bit) for bit in range(high, low + step, step)]
        return [wire]

    in_module = False
    while position < len(tokens):
        token = take()
        if token == "module":
            module = name(take())
            in_module = top is None or module == top
            while take() != ";":
                pass
        elif token == "endmodule":
            in_module = False
        elif not in_module:
            continue
        elif token in ("input", "output", "wire", "inout"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                wire = name(take())
                if width:
                    ranges[wire] = width
                if token in ("input", "output"):
                    expanded = ["%s[%d]" % (wire, bit) for bit in
                                range(min(width), max(width) + 1)] if width else [wire]
                    for bit in expanded:
                        if token == "input":
                            netlist.inputs.append(bit)
                        else:
                            netlist.outputs[bit] = bit
                separator = take()
                if separator == ";":
                    break
        elif token == "assign":
            left = bits()
            take()
            right = bits()
            take()
            for target, source in zip(left, right):
                netlist.alias[target] = source
        elif token == ";":
            continue
        else:
            master = token
            instance = name(take())
            take()
            pins = {}
            while True:
                separator = take()
                if separator == ")":
                    break
                if separator == ",":
                    continue
                pin = name(take())
                take()
                if tokens[position] == ")":
                    take()
                    continue
                values = bits()
                take()
                if len(values) == 1:
                    pins[pin] = values[0]
                else:
                    for bit, value in enumerate(reversed(values)):
                        pins["%s[%d]" % (pin, bit)] = value
            take()
            netlist.cells[instance] = (master, pins)
    return netlist


def read_odb(block):
    netlist = Netlist()
    for term in block.getBTerms():
        net = term.getNet()
        if net is None:
            continue
        if term.getIoType() == "INPUT":
            netlist.inputs.append(term.getName().replace("\\", ""))
            if net.getName().replace("\\", "") != term.getName().replace("\\", ""):
                netlist.alias[net.getName().replace("\\", "")] = term.getName().replace("\\", "")
        elif term.getIoType() == "OUTPUT":
            netlist.outputs[term.getName().replace("\\", "")] = net.getName().replace("\\", "")
    for inst in block.getInsts():
        pins = {}
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            if net is not None:
                pins[term.getMTerm().getName().replace("\\", "")] = net.getName().replace("\\", "")
        name = inst.getName().replace("\\", "")
        netlist.cells[name] = (inst.getMaster().getName(), pins)
        netlist.locations[name] = inst.getLocation()
    return netlist


# simulation

def source_word(seed, key, block_modes):
    generator = random.Random("%s:%s" % (seed, key))
    word = 0
    for block, mode in enumerate(block_modes):
        if mode is None:
            bias = generator.choice((0.1, 0.5, 0.9))
        else:
            bias = mode
        if bias == 0.5:
            chunk = generator.getrandbits(BLOCK_BITS)
        else:
            chunk = 0
            for bit in range(BLOCK_BITS):
                if generator.random() < bias:
                    chunk |= 1 << bit
        word |= chunk << (block * BLOCK_BITS)
    return word


# Half the blocks of 64 vectors set every source bit with one bias, or with a bias drawn for each source, because
# at an even bias a wide AND such as the carry into a counter's upper bits is almost never 1.
def block_modes():
    modes = []
    biased = (0.9, 0.95, 0.97, 0.99, 0.1, 0.05, 0.03, 0.01)
    for block in range(BLOCKS):
        if block % 2 == 0:
            modes.append(0.5)
        elif block % 4 == 1:
            modes.append(biased[(block // 4) % len(biased)])
        else:
            modes.append(None)
    return modes


def register_key(instance):
    return REGISTER_SUFFIX.sub("", instance)


class Simulation:

    def __init__(self, netlist, library, directions, seed, register_names=None):
        self.netlist = netlist
        self.register_names = register_names or {}
        self.library = library
        self.directions = directions
        self.seed = seed
        self.modes = block_modes()
        self.words = {}
        self.values = {}
        self.driver = {}
        self.readers = defaultdict(list)
        self.registers = {}
        self.gates = set()
        self.order = []
        self.position = {}
        for instance, (master, pins) in netlist.cells.items():
            cell = library.cells.get(master)
            if cell is None:
                if master not in directions:
                    raise CheckError("no Liberty cell or LEF macro for %s (%s)" % (master, instance))
                kind = "macro"
            else:
                kind = cell.kind
            for pin, net in pins.items():
                net = netlist.net(net)
                if kind == "macro":
                    direction = directions.get(master, {}).get(pin.split("[")[0], "input")
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.readers[net].append((instance, pin))
                elif pin in cell.outputs:
                    if net in self.driver:
                        raise CheckError("net %s has two drivers" % net)
                    self.driver[net] = (instance, pin)
                else:
                    self.readers[net].append((instance, pin))
            if kind in ("flop", "latch"):
                self.registers[instance] = master
            elif kind == "gate":
                self.gates.add(instance)
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK
        for net in netlist.inputs:
            self.values[net] = 0 if net in HELD_LOW else self.word(("port", net))
        self.simulate()

    def word(self, key):
        if key not in self.words:
            self.words[key] = source_word(self.seed, key, self.modes)
        return self.words[key]

    def key(self, instance):
        return self.register_names.get(instance) or register_key(instance)

    def kind(self, instance):
        master = self.netlist.cells[instance][0]
        cell = self.library.cells.get(master)
        return cell.kind if cell else "macro"

    def simulate(self):
        netlist = self.netlist
        waiting = {}
        ready = []
        for instance, (master, pins) in netlist.cells.items():
            kind = self.kind(instance)
            cell = self.library.cells.get(master)
            if kind in ("flop", "latch"):
                state = self.word(("reg", self.key(instance)))
                for pin, inverted in cell.state_code.items():
                    if pin in pins:
                        self.values[netlist.net(pins[pin])] = (MASK & ~state) if inverted else state
            elif kind == "macro":
                for pin, net in pins.items():
                    net = netlist.net(net)
                    if self.driver.get(net) == (instance, pin):
                        self.values[net] = self.word(("macro", instance, pin))
            elif kind == "gate":
                for pin in cell.outputs:
                    if pin in pins:
                        self.values[netlist.net(pins[pin])] = self.word(("gclk", instance))
            elif kind in ("logic", "tie"):
                count = sum(1 for pin in cell.inputs if pin in pins and netlist.net(pins[pin]) in self.driver
                            and self.kind(self.driver[netlist.net(pins[pin])][0]) in ("logic", "tie"))
                waiting[instance] = count
                if count == 0:
                    ready.append(instance)
        while ready:
            instance = ready.pop()
            self.position[instance] = len(self.order)
            self.order.append(instance)
            for net in self.evaluate(instance):
                for reader, _ in self.readers.get(net, ()):
                    if reader in waiting:
                        waiting[reader] -= 1
                        if waiting[reader] == 0:
                            ready.append(reader)
        left = [instance for instance, count in waiting.items() if count > 0]
        if left:
            raise CheckError("combinational loop through %d cells, for example %s" % (len(left), left[0]))

    def pin_value(self, instance, pin, forced=None, local=None):
        if forced and (instance, pin) in forced:
            return forced[(instance, pin)]
        pins = self.netlist.cells[instance][1]
        if pin not in pins:
            return 0
        net = self.netlist.net(pins[pin])
        if local and net in local:
            return local[net]
        return self.values.get(net, 0)

    def evaluate(self, instance, forced=None, local=None):
        master, pins = self.netlist.cells[instance]
        cell = self.library.cells[master]
        inputs = [self.pin_value(instance, pin, forced, local) for pin in cell.inputs]
        target = self.values if local is None else local
        nets = []
        for pin, code in cell.code.items():
            if pin in pins:
                net = self.netlist.net(pins[pin])
                target[net] = code(inputs)
                nets.append(net)
        return nets

    # clock root and the enable of every clock gate on the way
    def clock_path(self, instance, pin):
        enable = MASK
        gates = []
        net = self.netlist.net(self.netlist.cells[instance][1].get(pin, ""))
        for _ in range(200):
            if net in self.netlist.inputs:
                return net, enable, gates
            if net not in self.driver:
                return "undriven", enable, gates
            driver, driver_pin = self.driver[net]
            master, pins = self.netlist.cells[driver]
            cell = self.library.cells.get(master)
            if cell is None:
                raise CheckError("clock of %s comes from macro %s" % (instance, driver))
            if cell.kind == "gate":
                gate_enable = 0
                for enable_pin in cell.gate_enables:
                    gate_enable |= self.pin_value(driver, enable_pin)
                enable &= gate_enable
                gates.append(driver)
                net = self.netlist.net(pins[cell.gate_clock])
            elif cell.kind == "logic" and len(cell.inputs) == 1:
                function = cell.outputs[driver_pin].replace(" ", "")
                if function not in (cell.inputs[0], "(%s)" % cell.inputs[0]):
                    raise CheckError("clock of %s is inverted at %s" % (instance, driver))
                net = self.netlist.net(pins[cell.inputs[0]])
            else:
                raise CheckError("clock of %s passes %s (%s)" % (instance, driver, master))
        raise CheckError("clock of %s has no root" % instance)

    def register_values(self, instance, forced=None, local=None):
        master, pins = self.netlist.cells[instance]
        cell = self.library.cells[master]
        inputs = [self.pin_value(instance, pin, forced, local) for pin in cell.inputs]
        result = {"d": cell.next_state_code(inputs)}
        if cell.clear:
            result["clr"] = cell.clear_code(inputs)
        if cell.preset:
            result["pre"] = cell.preset_code(inputs)
        result.setdefault("clr", 0)
        result.setdefault("pre", 0)
        return result

    def clock_pin(self, instance):
        master = self.netlist.cells[instance][0]
        return self.library.cells[master].clock.strip("()'! ")

    def endpoints(self):
        points = {}
        for instance in self.registers:
            key = self.key(instance)
            for item, value in self.register_values(instance).items():
                points[(item, key)] = value
            root, enable, _ = self.clock_path(instance, self.clock_pin(instance))
            points[("en", key)] = enable
            points[("root", key)] = root
        for port, net in self.netlist.outputs.items():
            points[("out", port)] = self.values.get(self.netlist.net(net), 0)
        for instance, (master, pins) in self.netlist.cells.items():
            if master in self.directions:
                for pin, net in pins.items():
                    net = self.netlist.net(net)
                    if self.driver.get(net) != (instance, pin):
                        points[("macro", instance, pin)] = self.values.get(net, 0)
        return points


def compare(reference, candidate, inserted=(), spare=SPARE):
    differ = sorted(key for key in reference if key in candidate and reference[key] != candidate[key]
                    and not (key[0] == "out" and any(fnmatch.fnmatchcase(key[1], port) for port in inserted)))
    only_reference = sorted({key[1] for key in reference if key not in candidate and key[0] == "d"})
    only_candidate = sorted({key[1] for key in candidate if key not in reference and key[0] == "d"
                             and not spare.match(key[1])})
    missing = sorted(key for key in reference if key not in candidate and key[0] not in ("d", "clr", "pre", "en",
                                                                                          "root"))
    return differ, only_reference, only_candidate, missing


def describe(key):
    if key[0] == "macro":
        return "macro input %s/%s" % (key[1], key[2])
    if key[0] == "out":
        return "output %s" % key[1]
    names = {"d": "next state", "en": "clock enable", "clr": "clear", "pre": "preset", "root": "clock root"}
    return "register %s %s" % (key[1], names[key[0]])


def main():
    parser = argparse.ArgumentParser(description="compare two gate netlists on shared random vectors")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--inserted", action="append", default=[], help="output added by scan, not compared")
    parser.add_argument("--registers", help="spare flops that took a register's place, one 'spare register' a line")
    args = parser.parse_args()
    names = {}
    if args.registers:
        for line in open(args.registers):
            if line.split():
                spare, register = line.split()
                names[spare] = register
    try:
        library = Library(args.liberty)
        directions = macro_directions(args.lef)
        points = []
        for path, register_names in ((args.reference, {}), (args.candidate, names)):
            simulation = Simulation(read_verilog(path, args.top), library, directions, args.seed, register_names)
            points.append(simulation.endpoints())
    except CheckError as error:
        print("error: %s" % error)
        return 1
    differ, only_reference, only_candidate, missing = compare(*points, inserted=args.inserted)
    for key in differ:
        print("error: %s differs" % describe(key))
    for name in only_reference:
        print("error: register %s is missing" % name)
    for name in only_candidate:
        print("error: register %s is not in the reference" % name)
    for key in missing:
        print("error: %s is missing" % describe(key))
    compared = sum(1 for key in points[0] if key in points[1])
    print("%d endpoints compared on %d vectors, %d differ" % (compared, WIDTH,
                                                             len(differ) + len(only_reference) + len(only_candidate)
                                                             + len(missing)))
    return 1 if differ or only_reference or only_candidate or missing else 0


if __name__ == "__main__":
    sys.exit(main())
