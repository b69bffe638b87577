import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF of the database that the metal-only change starts from")
parser.add_argument("final", help="DEF after the change")
parser.add_argument("changed", help="the changed nets, one name a line")
args = parser.parse_args()


def read_nets(path):
    sections = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    entry = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if section is None:
                if words and words[0] in sections:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if entry is not None:
                    sys.exit(f"error: {path}:{number}: {section} ends inside the entry of {entry[0]}")
                section = None
                continue
            if entry is None:
                if not words or words[0] != "-" or len(words) < 2:
                    sys.exit(f"error: {path}:{number}: line not read: {line.rstrip()}")
                entry = (words[1], [])
            entry[1].append(line)
            if line.rstrip().endswith(";"):
                name, lines = entry
                if name in sections[section]:
                    sys.exit(f"error: {path}: {section} holds {name} twice")
                sections[section][name] = "".join(lines)
                entry = None
    if section is not None:
        sys.exit(f"error: {path}: {section} has no end")
    for name, nets in sections.items():
        if not nets:
            sys.exit(f"error: {path} has no {name} entries")
    return sections


start = read_nets(args.start)
final = read_nets(args.final)
with open(args.changed) as stream:
    changed = {line.strip() for line in stream if line.strip()}
if not changed:
    sys.exit(f"error: {args.changed} names no net")

errors = []
for section in ("SPECIALNETS", "NETS"):
    before = start[section]
    after = final[section]
    held = [name for name in before if name not in changed]
    differ = [name for name in held if name in after and after[name] != before[name]]
    missing = [name for name in held if name not in after]
    added = [name for name in after if name not in before and name not in changed]
    rerouted = [name for name in changed if name in after and before.get(name) != after[name]]
    print(f"{section}: {len(held)} held nets, {len(held) - len(differ) - len(missing)} equal, {len(differ)} differ, "
          f"{len(missing)} missing; {len(rerouted)} changed nets differ from the start; "
          f"{len(added)} unlisted nets added")
    errors += [f"{section}: held net {name} differs" for name in differ]
    errors += [f"{section}: held net {name} is missing" for name in missing]
    errors += [f"{section}: net {name} is new but not listed as changed" for name in added]
unrouted = sorted(name for name in changed if name not in final["NETS"])
errors += [f"NETS: changed net {name} is missing" for name in unrouted]

for error in errors[:20]:
    print(f"error: {error}")
if len(errors) > 20:
    print(f"error: {len(errors) - 20} more")
if errors:
    sys.exit(1)
print(f"every held net of {args.start} is unchanged in {args.final}")
