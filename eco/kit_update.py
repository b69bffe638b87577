import argparse
import os
import re
import sys
from pathlib import Path

BANNED = [
    "sg13g2_sdfbbp_1",
    "sg13g2_sdfrbp_1",
    "sg13g2_sdfrbpq_1",
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_1",
]
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CAPACITANCE_SCALE = 1.1

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class UpdateError(Exception):
    pass


def scaled(text):
    return f"{float(text) * CAPACITANCE_SCALE:.9g}"


def read(path):
    if not path.is_file():
        raise UpdateError(f"{path} is missing")
    return path.read_text()


# liberty
def ban_in_liberty(text, source):
    headers = list(re.finditer(r"^([ \t]*)cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^\n]*\n", text, re.M))
    if not headers:
        raise UpdateError(f"{source} holds no cell group")
    ends = [header.start() for header in headers[1:]] + [len(text)]
    bodies = {}
    for header, end in zip(headers, ends):
        if header[2] in bodies:
            raise UpdateError(f"{source} defines {header[2]} twice")
        bodies[header[2]] = (header, end)
    missing = [name for name in BANNED if name not in bodies]
    if missing:
        raise UpdateError(f"{source} has no cell {', '.join(missing)}")

    # edit from the end, so that earlier offsets stay valid
    for name in sorted(BANNED, key=lambda name: bodies[name][0].start(), reverse=True):
        header, end = bodies[name]
        body = text[header.end():end]
        if re.search(r"^\s*dont_use\s*:", body, re.M):
            body = re.sub(r"^(\s*dont_use\s*:\s*)\w+", r"\1true", body, count=1, flags=re.M)
        else:
            body = f"{header[1]}  dont_use : true;\n" + body
        text = text[:header.end()] + body + text[end:]
    return text


# cell abstracts
def ban_in_cell_lef(text, source):
    for name in BANNED:
        pattern = re.compile(rf"^MACRO {name}\s*\n.*?^END {name}\s*\n", re.M | re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            raise UpdateError(f"{source} has {len(found)} macros named {name}, not one")
        text = pattern.sub("", text)
    return text


# technology
def layer_bodies(text):
    return {match[1]: match for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S)}


def routing_layers(text, source):
    layers = [name for name, match in layer_bodies(text).items() if re.search(r"^\s*TYPE\s+ROUTING\s*;", match[2], re.M)]
    missing = [name for name in SCALED_LAYERS if name not in layers]
    if missing:
        raise UpdateError(f"{source} has no routing layer {', '.join(missing)}")
    return layers


def scale_tech_lef(text, source):
    bodies = layer_bodies(text)
    for name in sorted(SCALED_LAYERS, key=lambda name: bodies[name].start(), reverse=True):
        match = bodies[name]
        body = match[2]
        for keyword, label in ((r"CAPACITANCE\s+CPERSQDIST", "CPERSQDIST"), (r"EDGECAPACITANCE", "EDGECAPACITANCE")):
            pattern = re.compile(rf"^(\s*{keyword}\s+)({NUMBER})", re.M)
            if len(pattern.findall(body)) != 1:
                raise UpdateError(f"{source}: layer {name} has no single {label} value")
            body = pattern.sub(lambda value: value[1] + scaled(value[2]), body)
        text = text[:match.start(2)] + body + text[match.end(2):]
    return text


# extraction rules
# a table row is separation, coupling, fringe and resistance; RESOVER rows hold two separations and resistance only
def scale_rules(text, source, layers):
    count = re.search(r"^LayerCount (\d+)", text, re.M)
    if not count or int(count[1]) != len(layers):
        raise UpdateError(f"{source} does not give the {len(layers)} routing layers of the technology ({', '.join(layers)})")
    numbers = {layers.index(name) + 1: name for name in SCALED_LAYERS}
    values = dict.fromkeys(SCALED_LAYERS, 0)
    lines = text.split("\n")
    metal = kind = None
    inside = False
    for index, line in enumerate(lines):
        if header := re.match(r"Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b", line):
            metal, kind = int(header[1]), header[2]
        elif line.startswith("DIST count"):
            inside = True
        elif line.startswith("END DIST"):
            inside = False
        elif inside and metal in numbers and kind != "RESOVER":
            fields = line.split()
            if len(fields) != 4:
                raise UpdateError(f"{source} line {index + 1}: a row of {len(fields)} fields")
            fields[1], fields[2] = scaled(fields[1]), scaled(fields[2])
            values[numbers[metal]] += 2
            lines[index] = " ".join(fields)
    empty = [name for name, found in values.items() if not found]
    if empty:
        raise UpdateError(f"{source} has no capacitance table for {', '.join(empty)}")
    return "\n".join(lines), values


# estimates of the flow
def scale_rc_script(text, source):
    pattern = re.compile(rf"^(set_layer_rc\s+-layer\s+(\S+)\s.*?-capacitance\s+)({NUMBER})", re.M)
    found = [match[2] for match in pattern.finditer(text)]
    missing = [name for name in SCALED_LAYERS if found.count(name) != 1]
    if missing:
        raise UpdateError(f"{source} sets no single capacitance for {', '.join(missing)}")
    text = pattern.sub(lambda match: match[1] + (scaled(match[3]) if match[2] in SCALED_LAYERS else match[3]), text)

    # the layerless wire values stand for routing on Metal1 to Metal5, so they rise too
    wire = re.compile(rf"^(set_wire_rc\s.*?-capacitance\s+)({NUMBER})", re.M)
    if not wire.search(text):
        raise UpdateError(f"{source} has no set_wire_rc capacitance")
    return wire.sub(lambda match: match[1] + scaled(match[2]), text)


def main():
    parser = argparse.ArgumentParser(prog="kit_update.py")
    parser.add_argument("out", nargs="?", default="build/kit_update", type=Path)
    out = parser.parse_args().out
    cells = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"

    # the Liberty views are the ones that the frozen design was closed and signed off with (flow/config.tcl)
    results = {}
    libraries = sorted((platform / "lib").glob("sg13g2_stdcell_*.lib"))
    if not libraries:
        raise UpdateError(f"{platform / 'lib'} holds no Liberty file")
    for path in libraries:
        results[path.name] = ban_in_liberty(read(path), path)
        print(f"{path.name}: {len(BANNED)} cells dont_use")

    path = cells / "lef/sg13g2_stdcell.lef"
    results[path.name] = ban_in_cell_lef(read(path), path)
    print(f"{path.name}: {len(BANNED)} macros removed")

    path = platform / "lef/sg13g2_tech.lef"
    tech = read(path)
    layers = routing_layers(tech, path)
    results[path.name] = scale_tech_lef(tech, path)
    print(f"{path.name}: CPERSQDIST and EDGECAPACITANCE times {CAPACITANCE_SCALE} on {', '.join(SCALED_LAYERS)}")

    # sign-off spreads the capacitance of its slow and fast corners only for rules of this file name
    path = platform / "IHP_rcx_patterns.rules"
    results[path.name], values = scale_rules(read(path), path, layers)
    print(f"{path.name}: " + ", ".join(f"{name} {count}" for name, count in values.items()) + f" values times {CAPACITANCE_SCALE}")

    path = platform / "setRC.tcl"
    results[path.name] = scale_rc_script(read(path), path)
    print(f"{path.name}: set_layer_rc and set_wire_rc capacitance times {CAPACITANCE_SCALE}")

    results["banned.txt"] = "".join(f"{name}\n" for name in BANNED)

    out.mkdir(parents=True, exist_ok=True)
    for name, text in results.items():
        (out / name).write_text(text)
    print(f"kit update written to {out}")


if __name__ == "__main__":
    try:
        main()
    except UpdateError as error:
        sys.exit(f"kit_update: error: {error}")
