import re

STATEMENT = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;')


# cells of a Liberty library: pins with direction, function, clock flag and scan signal type
def read_cells(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    stack = []
    for match in STATEMENT.finditer(text):
        group, arguments, closing, attribute, value = match.groups()
        if group:
            stack.append((group, arguments.strip().strip('"')))
            if [kind for kind, _ in stack] == ["library", "cell"]:
                cells[stack[-1][1]] = {"pins": {}, "scan": {}}
            continue
        if closing:
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        kinds = [kind for kind, _ in stack]
        value = value.strip('"')
        if kinds == ["library", "cell", "pin"]:
            pins = cells[stack[1][1]]["pins"]
            pin = pins.setdefault(stack[2][1], {"direction": None, "function": None, "clock": False})
            if attribute in ("direction", "function"):
                pin[attribute] = value
            elif attribute == "clock":
                pin["clock"] = value == "true"
        elif kinds == ["library", "cell", "test_cell", "pin"] and attribute == "signal_type":
            cells[stack[1][1]]["scan"][value] = stack[3][1]
    if stack or not cells:
        raise ValueError(f"{path}: no complete library of cells")
    return cells


# scan data input and scan output of a scan flop, from its test_cell
def scan_pins(cell):
    scan = cell["scan"]
    if "test_scan_in" in scan and "test_scan_out" in scan:
        return scan["test_scan_in"], scan["test_scan_out"]
    return None


# input and inversion of a buffer or inverter
def pass_through(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]["function"]:
        return None
    function = re.sub(r"[\s()]", "", outputs[0]["function"])
    if function == inputs[0]:
        return inputs[0], False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return inputs[0], True
    return None
