import argparse
import collections
import re
import statistics
import sys

# delay buffers of the stock tree builder (release 1.0) and of the upper-level balance
DELAY_BUFFER = re.compile(r"^(delaybuf_|clktree_\w+_delay\d)")

FIELDS = {
    "corner": 4,
    "region": None,
    "clock_pin": 4,
    "stage": 10,
    "sink": 14,
    "cell_area": 2,
    "cells": 5,
    "hold_cell": 3,
    "power": 7,
    "reference": 6,
    "hold_path": 11,
    "hold_cell_path": 6,
    "end": 1,
}
CORNERS = ("slow", "fast", "typ")


class Corner:
    def __init__(self):
        self.stages = {}
        self.sinks = []
        self.cells = []
        self.hold_cells = {}
        self.power = {}
        self.hold_paths = []
        self.hold_cell_paths = {}
        self.clock_pins = {}
        self.regions = {}
        self.references = {}


def fail(message):
    sys.exit(f"error: {message}")


def read_corner(path, expected):
    data = Corner()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        tag = fields[0]
        where = f"{path}:{number}"
        if ended:
            fail(f"{where}: line after the end mark")
        if tag not in FIELDS:
            fail(f"{where}: unknown line {line[:60]!r}")
        count = FIELDS[tag]
        if tag == "region":
            count = 4 if len(fields) > 1 and fields[1] == "corner" else 6
        if len(fields) != count:
            fail(f"{where}: {tag} line has {len(fields)} fields, expected {count}")
        try:
            if tag == "corner":
                if fields[1] != expected:
                    fail(f"{where}: corner {fields[1]}, expected {expected}")
                data.database, data.spef = fields[2], fields[3]
            elif tag == "region":
                data.regions[fields[1]] = [float(value) for value in fields[2:]]
            elif tag == "clock_pin":
                data.clock_pins[fields[1]] = (float(fields[2]), float(fields[3]))
            elif tag == "stage":
                _, clock, name, master, level, time_in, time_out, x, y, region = fields
                data.stages[name] = dict(clock=clock, master=master, level=int(level), time_in=float(time_in),
                                         time_out=float(time_out), x=float(x), y=float(y), region=region)
            elif tag == "sink":
                (_, clock, kind, name, time, level, gate, region, x, y, distance, length, cell_delay,
                 chain) = fields
                data.sinks.append(dict(clock=clock, kind=kind, name=name, time=float(time), level=int(level),
                                       gate=gate, region=region, x=float(x), y=float(y), distance=float(distance),
                                       length=float(length), cell_delay=float(cell_delay), chain=chain.split()))
            elif tag == "cell_area":
                data.cell_area = float(fields[1])
            elif tag == "cells":
                data.cells.append((fields[1], fields[2], int(fields[3]), float(fields[4])))
            elif tag == "hold_cell":
                data.hold_cells[fields[1]] = fields[2]
            elif tag == "power":
                data.power[fields[1]] = [int(fields[2])] + [float(value) for value in fields[3:]]
            elif tag == "reference":
                _, clock, pin, arrival, mean, nearest = fields
                data.references[clock] = dict(pin=pin, arrival=float(arrival), mean=float(mean), nearest=nearest)
            elif tag == "hold_path":
                (_, rank, start, end, slack, launch_pin, launch, capture_pin, capture, clock, hold_cells) = fields
                data.hold_paths.append(dict(rank=int(rank), start=start, end=end, slack=float(slack),
                                            launch_pin=launch_pin, launch=None if launch == "-" else float(launch),
                                            capture_pin=capture_pin, capture=float(capture), clock=clock,
                                            hold_cells=int(hold_cells)))
            elif tag == "hold_cell_path":
                _, name, slack, launch, capture, end = fields
                data.hold_cell_paths[name] = dict(
                    slack=None if slack == "-" else float(slack), launch=None if launch == "-" else float(launch),
                    capture=None if capture == "-" else float(capture), end=end)
            elif tag == "end":
                ended = True
        except ValueError:
            fail(f"{where}: unreadable number in {line[:80]!r}")
    if not ended:
        fail(f"{path}: no end mark, the session did not finish")
    for name, missing in (("corner line", not hasattr(data, "database")), ("cell area", not hasattr(data, "cell_area")),
                          ("regions", len(data.regions) != 3), ("clock pins", set(data.clock_pins) != {"clk", "hclk"}),
                          ("clock tree stages", not data.stages), ("hold cells", not data.hold_cells),
                          ("power", set(data.power) != {"hold", "clock_tree", "all"}),
                          ("port delay references", set(data.references) != {"clk", "hclk"}),
                          ("ten hold paths", len(data.hold_paths) != 10)):
        if missing:
            fail(f"{path}: no {name}")
    # a reference picked before the parasitics were read is not the register nearest the mean, and shifts the hold
    # slack of every port path of its clock
    for clock, reference in sorted(data.references.items()):
        if reference["pin"] != reference["nearest"]:
            fail(f"{path}: port delays of {clock} refer to {reference['pin']} at {reference['arrival']:.4f} ns, "
                 f"but {reference['nearest']} is nearest the mean arrival {reference['mean']:.4f} ns")
    if expected == "fast" and set(data.hold_cell_paths) != set(data.hold_cells):
        fail(f"{path}: {len(data.hold_cell_paths)} hold cell paths for {len(data.hold_cells)} hold cells")
    for clock in ("clk", "hclk"):
        if not [sink for sink in data.sinks if sink["clock"] == clock and sink["kind"] == "flop"]:
            fail(f"{path}: no flop sinks of {clock}")
    if len([sink for sink in data.sinks if sink["kind"] == "macro"]) != 10:
        fail(f"{path}: expected 10 macro clock pins")
    for sink in data.sinks:
        for name in sink["chain"][:-1]:
            if name not in data.stages:
                fail(f"{path}: sink {sink['name']} hangs behind {name}, which has no stage line")
    return data


def spread(values):
    return (len(values), min(values), statistics.fmean(values), max(values), max(values) - min(values))


def table(lines, title, header, rows):
    lines.append("")
    lines.append(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())


def gate_unit(gate):
    if gate == "-":
        return "free (no gate)"
    match = re.match(r"(g_bank\\?\[\d+\\?\]|u_\w+)", gate)
    unit = match.group(1).replace("\\", "") if match else gate
    return re.sub(r"g_bank\[\d+\]", "g_bank[*]", unit)


def figures(values):
    count, low, mean, high, width = spread(values)
    return [count, f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", f"{width:.3f}"]


def distribution(lines, title, sinks, key, order=None):
    groups = collections.defaultdict(list)
    for sink in sinks:
        groups[key(sink)].append(sink)
    rows = []
    for name in order or sorted(groups):
        if name not in groups:
            continue
        members = groups[name]
        rows.append([name] + figures([sink["time"] for sink in members])
                    + [f"{statistics.fmean(sink['distance'] for sink in members):.0f}",
                       f"{statistics.fmean(sink['level'] for sink in members):.1f}"])
    table(lines, title, ["group", "sinks", "min_ns", "mean_ns", "max_ns", "spread_ns", "distance_um", "levels"], rows)


def delay_buffers(sink):
    return sum(1 for name in sink["chain"][:-1] if DELAY_BUFFER.match(name))


def describe_sink(lines, label, sink, data):
    wire = sink["time"] - sink["cell_delay"]
    lines.append("")
    lines.append(f"{label}: {sink['name']} at {sink['time']:.3f} ns")
    lines.append(f"  region {sink['region']}, at {sink['x']:.0f} {sink['y']:.0f} um, {sink['distance']:.0f} um from "
                 f"the {sink['clock']} pin, {sink['length']:.0f} um along its branch")
    lines.append(f"  level {sink['level']}, gate {sink['gate']}, {delay_buffers(sink)} delay buffers, "
                 f"cells {sink['cell_delay']:.3f} ns, wires and port {wire:.3f} ns")
    for name in sink["chain"][:-1]:
        stage = data.stages[name]
        lines.append(f"  {stage['time_in']:7.3f} {stage['time_out']:7.3f}  {stage['master']:<16} {name} "
                     f"({stage['region']}, {stage['x']:.0f} {stage['y']:.0f})")


def report(paths, frozen_path):
    corners = {corner: read_corner(paths[corner], corner) for corner in CORNERS}
    frozen = read_corner(frozen_path, "slow") if frozen_path else None
    slow = corners["slow"]
    lines = [f"clock tree of {slow.database} with {slow.spef} parasitics, func constraints, propagated clocks",
             "arrivals are late rising arrivals at each corner, from the clock port with its input driver",
             "levels count the buffers from the port (clock gates not counted); distance is Manhattan from the clock",
             "pin, branch the Manhattan length from stage to stage; cells is the sum of buffer and gate delays on the",
             "branch, and wires the rest of the arrival (port, driver transition and wires)"]

    # skew by corner
    rows = []
    for corner in CORNERS:
        for clock in ("clk", "hclk"):
            times = [sink["time"] for sink in corners[corner].sinks if sink["clock"] == clock and sink["kind"] == "flop"]
            rows.append([corner, clock] + figures(times))
    table(lines, "flop sinks", ["corner", "clock", "sinks", "min_ns", "mean_ns", "max_ns", "skew_ns"], rows)

    # earliest and latest sinks
    for corner in ("slow", "fast"):
        data = corners[corner]
        for clock in ("clk", "hclk"):
            flops = sorted((sink for sink in data.sinks if sink["clock"] == clock and sink["kind"] == "flop"),
                           key=lambda sink: sink["time"])
            if corner == "fast" and clock == "hclk":
                continue
            describe_sink(lines, f"earliest {clock} flop at {corner}", flops[0], data)
            describe_sink(lines, f"latest {clock} flop at {corner}", flops[-1], data)

    # distributions at the slow corner
    flops = [sink for sink in slow.sinks if sink["clock"] == "clk" and sink["kind"] == "flop"]
    distribution(lines, "clk flops at slow by region", flops, lambda sink: sink["region"],
                 ["hub", "south_band", "south_arm", "west_band", "west_arm", "west_open"])
    distribution(lines, "clk flops at slow by clock gate", flops, lambda sink: gate_unit(sink["gate"]))
    rows = []
    groups = collections.defaultdict(list)
    for sink in flops:
        groups[gate_unit(sink["gate"])].append(sink)
    for name in sorted(groups):
        members = groups[name]
        if name.startswith("free"):
            continue
        gates = [slow.stages[sink["gate"]] for sink in members]
        below = [sink["level"] - sum(1 for stage in sink["chain"][:-1] if stage != sink["gate"]
                                     and slow.stages[stage]["time_in"] < slow.stages[sink["gate"]]["time_in"])
                 for sink in members]
        rows.append([name, len({sink["gate"] for sink in members}), len(members),
                     f"{statistics.fmean(gate['time_in'] for gate in gates):.3f}",
                     f"{statistics.fmean(gate['time_out'] - gate['time_in'] for gate in gates):.3f}",
                     f"{statistics.fmean(sink['time'] - gate['time_out'] for sink, gate in zip(members, gates)):.3f}",
                     f"{statistics.fmean(below):.1f}"])
    table(lines, "gated clk flops at slow: arrival at the gate, gate delay, and the tree below the gate",
          ["unit", "gates", "sinks", "gate_in_ns", "gate_ns", "below_ns", "levels_below"], rows)
    distribution(lines, "clk flops at slow by buffer levels from the port", flops, lambda sink: f"{sink['level']:02d}")
    distribution(lines, "clk flops at slow by delay buffers on the branch", flops,
                 lambda sink: f"{delay_buffers(sink):02d}")

    # what the spread is made of
    ordered = sorted(flops, key=lambda sink: sink["time"])
    tenth = len(ordered) // 10
    rows = []
    for name, members in (("earliest tenth", ordered[:tenth]), ("middle", ordered[tenth:-tenth]),
                          ("latest tenth", ordered[-tenth:])):
        rows.append([name, len(members), f"{statistics.fmean(s['time'] for s in members):.3f}",
                     f"{statistics.fmean(s['cell_delay'] for s in members):.3f}",
                     f"{statistics.fmean(s['time'] - s['cell_delay'] for s in members):.3f}",
                     f"{statistics.fmean(s['level'] for s in members):.1f}",
                     f"{statistics.fmean(delay_buffers(s) for s in members):.1f}",
                     f"{100 * sum(1 for s in members if s['gate'] != '-') / len(members):.0f}",
                     f"{statistics.fmean(s['distance'] for s in members):.0f}",
                     f"{statistics.fmean(s['length'] for s in members):.0f}"])
    table(lines, "clk flops at slow, earliest and latest tenth",
          ["part", "sinks", "mean_ns", "cells_ns", "wires_ns", "levels", "delay_buffers", "gated_pct",
           "distance_um", "branch_um"], rows)

    # macro clock pins
    rows = []
    for corner in ("slow", "fast"):
        data = corners[corner]
        for sink in sorted((s for s in data.sinks if s["kind"] == "macro"), key=lambda s: s["name"]):
            bank = re.search(r"g_bank\\?\[(\d+)", sink["name"]).group(1)
            slice_times = [s["time"] for s in data.sinks if s["kind"] == "flop"
                           and re.match(rf"g_bank\\?\[{bank}\\?\]\.u_bank\.", s["name"])]
            if not slice_times:
                fail(f"{corner}: no flops in the slice of bank {bank}")
            rows.append([corner, f"bank {bank}", f"{sink['time']:.3f}", f"{statistics.fmean(slice_times):.3f}",
                         f"{statistics.fmean(slice_times) - sink['time']:.3f}", sink["level"], sink["region"],
                         f"{sink['distance']:.0f}"])
    table(lines, "macro clock pins", ["corner", "macro", "arrival_ns", "slice_mean_ns", "lead_ns", "levels", "region",
                                      "distance_um"], rows)

    # hold cells
    rows = []
    hold_area = 0.0
    for group, master, count, area in sorted(slow.cells):
        rows.append([group, master, count, f"{area:.1f}", f"{100 * area / slow.cell_area:.2f}"])
        if group == "hold":
            hold_area += area
    table(lines, f"cells, against {slow.cell_area:.1f} um2 of standard cells",
          ["group", "cell", "count", "area_um2", "share_pct"], rows)
    if frozen:
        kept = [name for name in slow.hold_cells if name in frozen.hold_cells]
        added = [name for name in slow.hold_cells if name not in frozen.hold_cells]
        lines.append("")
        lines.append(f"hold cells of the frozen database kept: {len(kept)} "
                     f"({', '.join(f'{count} {master}' for master, count in sorted(collections.Counter(slow.hold_cells[n] for n in kept).items()))})")
        lines.append(f"hold cells added here: {len(added)} "
                     f"({', '.join(f'{count} {master}' for master, count in sorted(collections.Counter(slow.hold_cells[n] for n in added).items()))})")
        lines.append(f"hold cells of the frozen database removed: "
                     f"{len([n for n in frozen.hold_cells if n not in slow.hold_cells])}")

    # power
    rows = []
    for corner in CORNERS:
        for group in ("hold", "clock_tree", "all"):
            count, internal, switching, leakage, total = corners[corner].power[group]
            whole = corners[corner].power["all"]
            rows.append([corner, group, count, f"{leakage * 1e6:.3f}", f"{100 * leakage / whole[3]:.2f}",
                         f"{(internal + switching) * 1e3:.3f}", f"{100 * (internal + switching) / (whole[1] + whole[2]):.2f}"])
    table(lines, "power; dynamic power is vectorless (OpenSTA's default activity), not the sign-off's workload",
          ["corner", "group", "cells", "leakage_uW", "leakage_pct", "dynamic_mW", "dynamic_pct"], rows)

    # port delay references
    rows = []
    for corner in CORNERS:
        for clock, reference in sorted(corners[corner].references.items()):
            rows.append([corner, clock, f"{reference['arrival']:.3f}", f"{reference['mean']:.3f}", reference["pin"]])
    table(lines, "port delay references: the register nearest the mean arrival, both midway between early and late",
          ["corner", "clock", "arrival_ns", "mean_ns", "register"], rows)

    # worst hold paths at the fast corner
    rows = []
    for path in corners["fast"].hold_paths:
        launch = "port" if path["launch"] is None else f"{path['launch']:.3f}"
        skew = "-" if path["launch"] is None else f"{path['capture'] - path['launch']:.3f}"
        rows.append([path["rank"], f"{path['slack']:.3f}", launch, f"{path['capture']:.3f}", skew, path["hold_cells"],
                     path["start"], path["end"]])
    table(lines, "worst hold paths at fast",
          ["rank", "slack_ns", "launch_ns", "capture_ns", "skew_ns", "hold_cells", "start", "end"], rows)

    # clocks around the hold cells
    bins = collections.OrderedDict((name, []) for name in (
        "capture earlier", "0 to 0.1 ns later", "0.1 to 0.2 ns later", "0.2 to 0.3 ns later", "over 0.3 ns later",
        "launched from a port", "no constrained path"))
    for name, path in corners["fast"].hold_cell_paths.items():
        if path["slack"] is None:
            bins["no constrained path"].append(path)
        elif path["launch"] is None:
            bins["launched from a port"].append(path)
        else:
            skew = path["capture"] - path["launch"]
            key = ("capture earlier" if skew < 0 else "0 to 0.1 ns later" if skew < 0.1 else "0.1 to 0.2 ns later"
                   if skew < 0.2 else "0.2 to 0.3 ns later" if skew < 0.3 else "over 0.3 ns later")
            bins[key].append(path)
    rows = []
    for name, members in bins.items():
        macro = sum(1 for path in members if "u_macro/" in path["end"])
        scan = sum(1 for path in members if path["end"].endswith("/SCD"))
        slacks = [path["slack"] for path in members if path["slack"] is not None]
        rows.append([name, len(members), macro, scan, f"{min(slacks):.3f}" if slacks else "-"])
    table(lines, "hold cells at fast by the capture clock's lead over the launch clock on their worst hold path",
          ["capture against launch", "hold_cells", "to_macro_pins", "to_scan_inputs", "worst_slack_ns"], rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", help=f"session output of the {corner} corner, if not in the build folder")
    parser.add_argument("--frozen", help="clock_tree_slow.tsv of the frozen database, to tell kept from added hold cells")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    paths = {corner: getattr(arguments, corner) or f"{arguments.build}/clock_tree_{corner}.tsv" for corner in CORNERS}
    text = report(paths, arguments.frozen)
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
