import argparse
import hashlib
import os
import re
import subprocess
import sys

import liberty_cells

CORNERS = ("slow", "typ", "fast")
CHAINS = 8


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path, errors):
    header = {}
    listed = {}
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("run", "database") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "commit" and len(words) in (2, 3):
                header["commit"] = " ".join(words[1:])
                if len(words) == 3 and words[2] != "modified":
                    errors.append(f"MANIFEST.txt line {number}: commit is followed by {words[2]!r}")
            elif len(words) == 3 and words[1].isdigit() and re.fullmatch(r"[0-9a-f]{64}", words[2]):
                if words[0] in listed:
                    errors.append(f"MANIFEST.txt lists {words[0]} twice")
                listed[words[0]] = (int(words[1]), words[2])
            else:
                errors.append(f"MANIFEST.txt line {number} is not read: {line.strip()}")
    return header, listed


# instance names and masters; the netlist escapes a whole name where the database escapes its brackets
def netlist_instances(path):
    with open(path) as source:
        text = source.read()
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return {name.lstrip("\\"): master for master, name in found}


def check_chains(path, instances, scan_masters, errors, notes):
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 6 and words[1].isdigit() and words[5].isdigit():
                chains.append({"number": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "clock": words[4], "length": int(words[5]), "cells": []})
            elif len(words) == 3 and words[0].isdigit() and chains:
                chains[-1]["cells"].append((int(words[0]), words[1], words[2]))
            else:
                errors.append(f"scan chains line {number} is not read: {line.strip()}")

    numbers = [chain["number"] for chain in chains]
    if numbers != list(range(CHAINS)):
        errors.append(f"scan chains are numbered {numbers}, expected 0 to {CHAINS - 1}")
    seen = set()
    for chain in chains:
        index = chain["number"]
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            errors.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["clock"] not in ("clk", "hclk"):
            errors.append(f"chain {index} shifts on {chain['clock']}, not clk or hclk")
        if chain["length"] != len(chain["cells"]):
            errors.append(f"chain {index} gives length {chain['length']} and lists {len(chain['cells'])} cells")
        for expected, (position, name, master) in enumerate(chain["cells"]):
            if position != expected:
                errors.append(f"chain {index} lists position {position} where {expected} is due")
                break
            if instances.get(name) != master:
                errors.append(f"chain {index} position {position}: the netlist has no {master} named {name}")
            elif master not in scan_masters:
                errors.append(f"chain {index} position {position}: {master} is not a scan flop")
            if name in seen:
                errors.append(f"chain {index} position {position}: {name} is in a chain already")
            seen.add(name)
    flops = sum(1 for master in instances.values() if master in scan_masters)
    chained = sum(chain["length"] for chain in chains)
    if chained != flops:
        errors.append(f"the chains hold {chained} cells, the netlist {flops} scan flops")
    notes.append(f"scan chains: {len(chains)} chains of " + ", ".join(str(chain["length"]) for chain in chains)
                 + f" cells, {flops} scan flops in the netlist")


def check(options, errors, notes):
    design = options.design
    package = options.package
    models = [f"{design}_{corner}.lib" for corner in CORNERS]
    parasitics = [f"{design}_{corner}.spef" for corner in CORNERS]
    constraints = [f"{design}_{mode}{suffix}.sdc" for mode in ("func", "shift") for suffix in ("", "_typ", "_fast")]
    files = [f"{design}.gds", f"{design}.lef", *models, f"{design}.v", *parasitics, *constraints,
             f"{design}_output_hold.txt", f"{design}_scan_chains.txt"]

    # contents of the folder
    present = set(os.listdir(package))
    for name in files + ["MANIFEST.txt"]:
        path = os.path.join(package, name)
        if name not in present:
            errors.append(f"{name} is missing")
        elif not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"{name} is empty or not a file")
    for name in sorted(present - set(files) - {"MANIFEST.txt"}):
        errors.append(f"{name} is not a file of the package")
    if errors:
        return
    notes.append(f"folder: {len(files)} files and MANIFEST.txt, nothing else")

    # manifest
    header, listed = read_manifest(os.path.join(package, "MANIFEST.txt"), errors)
    if not header.get("run"):
        errors.append("MANIFEST.txt has no run line")
    if not re.fullmatch(r"[0-9a-f]{40}( modified)?", header.get("commit", "")):
        errors.append("MANIFEST.txt has no commit line with a 40-digit commit id")
    for name in sorted(set(listed) - set(files)):
        errors.append(f"MANIFEST.txt lists {name}, which is not a file of the package")
    hashes = {}
    for name in files:
        path = os.path.join(package, name)
        hashes[name] = sha256(path)
        if name not in listed:
            errors.append(f"MANIFEST.txt does not list {name}")
        elif listed[name][0] != os.path.getsize(path):
            errors.append(f"{name}: {os.path.getsize(path)} bytes, MANIFEST.txt gives {listed[name][0]}")
        elif listed[name][1] != hashes[name]:
            errors.append(f"{name}: sha256 differs from MANIFEST.txt")
    notes.append(f"manifest: run {header.get('run')}, commit {header.get('commit')}, {len(listed)} files listed")

    # copies of the database's own files
    sources = {}
    for pair in options.source:
        name, _, path = pair.partition("=")
        sources[name] = path
    copies = [f"{design}.gds", f"{design}.v", *parasitics]
    for name in sorted(set(sources) - set(copies)):
        errors.append(f"{name} is not a copy of a database file")
    for name in copies:
        if name not in sources:
            errors.append(f"{name}: no source file given to compare with")
        elif sha256(sources[name]) != hashes[name]:
            errors.append(f"{name} differs from {sources[name]}")
        else:
            notes.append(f"{name} equals {sources[name]}")

    # scan chains against the netlist
    cells = liberty_cells.read_cells(options.liberty)
    scan_masters = {name for name, cell in cells.items() if liberty_cells.scan_pins(cell)}
    instances = netlist_instances(os.path.join(package, f"{design}.v"))
    check_chains(os.path.join(package, f"{design}_scan_chains.txt"), instances, scan_masters, errors, notes)

    # abstract and timing models
    views = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.py"),
                            "--netlist", os.path.join(package, f"{design}.v"), "--def", options.def_file,
                            "--lef", os.path.join(package, f"{design}.lef"), "--design", design,
                            *[argument for corner, model in zip(CORNERS, models)
                              for argument in (f"--{corner}", os.path.join(package, model))]],
                           capture_output=True, text=True)
    notes.extend(f"  {line}" for line in views.stdout.splitlines())
    if views.returncode != 0:
        errors.append("scripts/check_handoff.py fails on the LEF and models")
        errors.extend(line for line in views.stderr.splitlines() if line.strip())


parser = argparse.ArgumentParser(description="hand-off package against its manifest and its database")
parser.add_argument("package")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the database, for the die outline")
parser.add_argument("--liberty", required=True, help="standard-cell Liberty library, for the scan flops")
parser.add_argument("--source", action="append", default=[], metavar="NAME=PATH",
                    help="database file that a package file was copied from")
parser.add_argument("--design", default="dundalk_kpr")
options = parser.parse_args()

failures = []
report = []
try:
    check(options, failures, report)
except (OSError, ValueError, UnicodeDecodeError) as problem:
    failures.append(f"not read: {problem}")
for line in report:
    print(line)
for line in failures:
    print(f"error: {line}")
print(f"hand-off package: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
