#!/usr/bin/env python3
# Metal-only change against its base

import argparse
import hashlib
import re
import sys
from pathlib import Path


def fail(cause):
    print(f"check_change: FAIL ({cause})")
    sys.exit(1)


def read_entries(path):
    """Header lines and the entries of each section, as text by name."""
    if not Path(path).is_file():
        fail(f"missing {path}")
    header = []
    sections = {}
    section = None
    entry = []
    with open(path, errors="replace") as file:
        for line in file:
            text = line.strip()
            if section is None:
                match = re.match(r"([A-Z]+)\s+\d+\s*;", text)
                if match and match.group(1) in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
                    section = match.group(1)
                    sections[section] = {}
                elif text and not text.startswith("#"):
                    header.append(text)
                continue
            if text == f"END {section}":
                if entry:
                    fail(f"{path}: an entry of {section} does not end")
                section = None
                continue
            if not entry and not text.startswith("-"):
                fail(f"{path}: cannot read line '{text[:60]}' in {section}")
            entry.append(text)
            if text.endswith(";"):
                name = entry[0].split()[1]
                sections[section][name] = " ".join(entry)
                entry = []
    if section is not None:
        fail(f"{path}: {section} has no end")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            fail(f"{path} has no {name}")
    return header, sections


def via_layers(lefs, vias):
    """Layers of each via of the technology LEF and of the DEF's VIAS."""
    layers = {}
    for lef in lefs:
        text = Path(lef).read_text(errors="replace")
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            layers[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M))
    for name, text in vias.items():
        found = set(re.findall(r"\+\s*RECT\s+(\S+)", text))
        match = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if match:
            found.update(match.groups())
        layers[name] = found
    return layers


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()


parser = argparse.ArgumentParser(description="Compare a metal-only change's DEF with its base's.")
parser.add_argument("--base", required=True, help="DEF of the base layout")
parser.add_argument("--layout", required=True, help="DEF of the changed layout")
parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF, for the layers of its vias")
parser.add_argument("--held", nargs="+", required=True, help="layers that no rerouted net may use")
args = parser.parse_args()

print(f"check_change: reading {args.base}")
base_header, base = read_entries(args.base)
print(f"check_change: reading {args.layout}")
header, layout = read_entries(args.layout)

# The outline, the ports and every cell with its master and place
differences = []
if [line for line in base_header if line.startswith("DIEAREA")] != [
        line for line in header if line.startswith("DIEAREA")]:
    differences.append("the die area differs")
for section, what in (("PINS", "port"), ("COMPONENTS", "cell"), ("SPECIALNETS", "special net")):
    for name in sorted(set(base[section]) | set(layout[section])):
        before = base[section].get(name)
        after = layout[section].get(name)
        if before is None:
            differences.append(f"{what} {name} added")
        elif after is None:
            differences.append(f"{what} {name} removed")
        elif before != after:
            differences.append(f"{what} {name} changed")
print(f"check_change: {len(layout['COMPONENTS'])} cells, {len(layout['PINS'])} ports and "
      f"{len(layout['SPECIALNETS'])} special nets compared")

# Nets whose wiring or pins differ, and the layers that their wires use
held = set(args.held)
layers = via_layers(args.lefs, {**base.get("VIAS", {}), **layout.get("VIAS", {})})
base_nets = {name: digest(text) for name, text in base["NETS"].items()}
rerouted = []
for name, text in layout["NETS"].items():
    if base_nets.get(name) == digest(text):
        continue
    rerouted.append(name)
    route = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
    used = set()
    for token in re.findall(r"[A-Za-z_][\w.]*", route):
        used.update(layers.get(token, {token}))
    on_held = sorted(used & held)
    if on_held:
        differences.append(f"net {name} is routed on {', '.join(on_held)}")
removed = sorted(set(base["NETS"]) - set(layout["NETS"]))
differences.extend(f"net {name} removed" for name in removed)

print(f"check_change: nets rerouted {len(rerouted)} of {len(layout['NETS'])}")
for line in differences[:20]:
    print(f"check_change:   {line}")
if differences:
    fail(f"{len(differences)} differences from the base, the first: {differences[0]}")
print(f"check_change: PASS (cells, ports, outline and special nets equal to the base; "
      f"no rerouted net on {', '.join(args.held)})")
