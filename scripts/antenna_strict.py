#!/usr/bin/env python3
# Layer-by-layer antenna check

import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Each edit turns the kit's deck into the stricter one: a diode counts on a layer
# only when the metal up to that layer joins it, and no gate has the diode limit.
# Every edit must match exactly once, because a kit deck that no longer matches
# would otherwise run unchanged and pass what the strict reading fails.
EDITS = (
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    ("diode in each layer's nets", r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    ("layer ratio without a joined diode", r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
)

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
METAL_RATIOS = ("m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2")
VIA_RATIOS = ("sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2")

# Rule of each report category, and the net property that holds its ratio
RULES = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, ratio in zip(METALS, METAL_RATIOS):
    RULES[f"Ant.b_{metal}"] = ratio
    RULES[f"Ant.e_{metal}"] = ratio
for via, ratio in zip(VIAS, VIA_RATIOS):
    RULES[f"Ant.d_{via}"] = ratio
    RULES[f"Ant.f_{via}"] = ratio

LAST_STEP = "Executing rule Ant.i"


def fail(cause):
    print(f"antenna_strict: FAIL ({cause})", flush=True)
    sys.exit(1)


def write_deck(kit_deck, deck):
    text = kit_deck.read_text()
    for name, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"the edit '{name}' matched {count} times in {kit_deck}, expected once")

    # Point the rule values at the kit's folder, since the copy lives elsewhere
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text)
    if count != 1:
        fail(f"the rule folder was set {count} times in {kit_deck}, expected once")
    deck.write_text(text)


def read_items(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"cannot read {report}: {error}")
    categories = {element.findtext("name") for element in root.iter("category")}
    missing = sorted(set(RULES) - categories)
    if missing:
        fail(f"{report} lacks {len(missing)} rules, first {missing[0]}")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        shape = ""
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif not shape:
                shape = text
        items.append((category, item.findtext("cell"), shape, values))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-deck", required=True, help="the kit's antenna.drc")
    parser.add_argument("--work", required=True, help="folder for the deck, log and report")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    gds = Path(args.gds).resolve()
    kit_deck = Path(args.kit_deck).resolve()
    for path in (gds, kit_deck):
        if not path.is_file():
            fail(f"missing {path}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the strict deck
    deck = work / "strict.drc"
    write_deck(kit_deck, deck)
    print(f"antenna_strict: strict deck written to {deck}", flush=True)

    # Run it in batch mode. Paths go in whole, because the deck reads relative ones from the layout's folder.
    report = work / "antenna.lyrdb"
    log = work / "antenna.log"
    report.unlink(missing_ok=True)
    command = [args.klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(f"antenna_strict: {gds} top {args.top}, log {log}", flush=True)
    started = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started

    # The batch run exits 0 after an error in the deck or in writing the report, so read the log as well
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if status != 0 or errors:
        fail(f"the deck stopped after {seconds:.0f} s with exit {status}: {errors[0] if errors else 'no message'}")
    if LAST_STEP not in text:
        fail(f"the deck did not reach its last rule, see {log}")
    if not report.is_file():
        fail(f"the deck wrote no {report}")
    peak = max((int(value) for value in re.findall(r"Memory Usage \((\d+)K\)", text)), default=0)

    # List every item with its ratio
    items = read_items(report)
    for category, cell, shape, values in items:
        ratio = values.get(RULES.get(category) or "")
        figure = f"ratio {ratio:.1f}" if ratio is not None else "no ratio given"
        print(f"antenna_strict: {category} in {cell}, {figure}, {shape}")
    summary = f"{len(RULES)} rules, {seconds:.0f} s, {peak / 1e6:.1f} GB at peak"
    if items:
        rules = sorted({category for category, _, _, _ in items})
        fail(f"{len(items)} items under {', '.join(rules)}; {summary}")
    print(f"antenna_strict: PASS (no item on {gds.name} top {args.top}; {summary})")


if __name__ == "__main__":
    main()
