import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("first", help="GDS before the change")
parser.add_argument("second", help="GDS after the change")
parser.add_argument("--budget", default="Metal1,Metal2,Metal3,Via1,Via2",
                    help="layers that may differ, each with its drawing, pin and text datatypes")
parser.add_argument("--layer-properties",
                    default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--out", help="table of every layer")
args = parser.parse_args()
BUDGET_PURPOSES = ("drawing", "pin", "text")


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# layer names of the kit
if not os.path.isfile(args.layer_properties):
    fail(f"{args.layer_properties} is missing")
names = {}
for properties in ElementTree.parse(args.layer_properties).getroot().iter("properties"):
    name = properties.findtext("name")
    source = re.fullmatch(r"\s*(?:\S+\s+)?(\d+)/(\d+)(?:@\d+)?\s*", properties.findtext("source") or "")
    if name and source:
        names[(int(source[1]), int(source[2]))] = name
if not names:
    fail(f"no layer read from {args.layer_properties}")
budget = set()
for layer in args.budget.split(","):
    layer = layer.strip()
    if not any(name.split(".")[0] == layer for name in names.values()):
        fail(f"budget layer {layer} is not a layer of the kit")
    budget.update(f"{layer}.{purpose}" for purpose in BUDGET_PURPOSES)

layouts = []
for path in (args.first, args.second):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    layouts.append(layout)
first, second = layouts
if first.top_cell().name != second.top_cell().name:
    fail(f"top cells differ: {first.top_cell().name} and {second.top_cell().name}")
keys = sorted({(info.layer, info.datatype) for layout in layouts
               for info in (layout.get_info(index) for index in layout.layer_indexes())})


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return index if index is not None and index >= 0 else None


# placements of each cell in the flattened top cell
def placements(layout):
    counts = collections.Counter({layout.top_cell().name: 1})
    for cell_index in layout.each_cell_top_down():
        cell = layout.cell(cell_index)
        count = counts[cell.name]
        if count:
            for instance in cell.each_inst():
                counts[layout.cell(instance.cell_index).name] += count * instance.cell_inst.size()
    return counts


# shapes of each cell in its flattened form, by layer
def flat_counts(layout):
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = collections.Counter()
        for key in keys:
            index = layer_index(layout, key)
            if index is not None:
                own[key] = cell.shapes(index).size()
        for instance in cell.each_inst():
            child = counts[layout.cell(instance.cell_index).name]
            for key, count in child.items():
                own[key] += count * instance.cell_inst.size()
        counts[cell.name] = own
    return counts


def instance_keys(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        found[(layout.cell(instance.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b), array.na,
               array.nb, array.size())] += 1
    return found


def texts(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each()
                               if shape.is_text())


def region(cell, index):
    return db.Region() if index is None else db.Region(cell.shapes(index))


# hierarchical compare
# the flattened top cell is each cell's own shapes, placed by its instances. Every cell that both files hold is
# compared on its own shapes, counted once for each placement, and every instance that only one parent holds counts
# all the flattened shapes of its cell, so no difference of the flattened layouts escapes.
first_placed, second_placed = placements(first), placements(second)
first_flat, second_flat = flat_counts(first), flat_counts(second)
differing = collections.Counter()
cells_compared = 0
for name in sorted(set(first_placed) | set(second_placed)):
    first_cell, second_cell = first.cell(name), second.cell(name)
    if first_cell is None or second_cell is None:
        continue
    cells_compared += 1
    weight = max(first_placed[name], second_placed[name])
    for key in keys:
        first_index, second_index = layer_index(first, key), layer_index(second, key)
        shapes = (region(first_cell, first_index) ^ region(second_cell, second_index)).count()
        first_texts, second_texts = texts(first_cell, first_index), texts(second_cell, second_index)
        shapes += sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
        differing[key] += shapes * weight
    first_instances, second_instances = instance_keys(first, first_cell), instance_keys(second, second_cell)
    for instances, flat in ((first_instances - second_instances, first_flat),
                            (second_instances - first_instances, second_flat)):
        for (child, *_, size), count in instances.items():
            for key, shapes in flat[child].items():
                differing[key] += shapes * count * size * weight

# table and verdict
top = first.top_cell().name
rows = []
errors = []
for key in keys:
    name = names.get(key, "not in the kit's layer map")
    in_budget = name in budget
    rows.append((f"{key[0]}/{key[1]}", name, first_flat[top][key], second_flat[top][key], differing[key],
                 "yes" if in_budget else "no"))
    if differing[key] and not in_budget:
        errors.append(f"layer {key[0]}/{key[1]} ({name}) differs in {differing[key]} shapes outside the budget")
header = ("layer", "name", "shapes first", "shapes second", "differing", "in budget")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
lines = [f"first {args.first}", f"second {args.second}", f"budget {', '.join(sorted(budget))}",
         f"cells compared {cells_compared}", ""]
for row in [header] + rows:
    lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
changed = [f"{row[1]} ({row[0]})" for row in rows if row[4]]
lines.append("")
lines.append(f"layers that differ: {', '.join(changed) if changed else 'none'}")
report = "\n".join(lines) + "\n"
print(report, end="")
if args.out:
    with open(args.out, "w") as stream:
        stream.write(report)
for error in errors:
    print(f"error: {error}")
if errors:
    sys.exit(1)
print(f"every layer outside the budget is equal in {args.first} and {args.second}")
