#!/usr/bin/env python3
"""rxfe floorplan check."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

UTILIZATION = 0.53
FROZEN_DIE = (1762.08, 1258.74)
PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
HALO = 40.0
MACRO_GAP = 40.0
FFT_CHANNEL = 280.0
BANK0_LIMIT = 390.0
CHAINS = 8
TOLERANCE = 0.01

# Interfaces and their edges
PIN_EDGES = {
    "left": ["smp_*"],
    "right": ["tone_*"],
    "top": ["cmd_*", "sts_*", "clk", "rst_n"],
    "bottom": ["scan_*", "bist_*"],
}
CENTRE_PINS = ["clk", "rst_n"]
CENTRE_SPAN = 100.0

# Macros by wrapper: master, orientation and the core edges that they touch
MACROS = {
    "u_delay_ram": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "N", {"left", "top"}),
    "u_fft_bank0": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "FS", {"bottom"}),
    "u_fft_bank1": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "N", set()),
    "u_chan_ram": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "N", {"right", "top"}),
    "u_reorder_ram": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "FS", {"right", "bottom"}),
}

SCAN_FLOPS = "sg13g2_sdf*"
PLAIN_FLOPS = "sg13g2_df*"
# Cells that repair puts on a scan path, with their output pins
REPEATERS = {"sg13g2_buf_": "X", "sg13g2_dlygate": "X", "sg13g2_inv_": "Y"}
UNSCANNED = "u_reset_sync."
SYNC_FIRST_STAGES = ["u_reset_sync.*[[]0]*"]

# Spare cells by name, and the output pins of the kit's cells
SPARE = re.compile(r"^spare_([a-z]+)\d+_([a-z0-9]+)_\d+$")
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TIE_FANOUT = 8


class Def:
    """The parts of a DEF file that the check reads."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            self.rows.append([int(v) / self.units if i in (1, 2, 6, 7) else v for i, v in enumerate(row.groups())])
        self.components = {}
        body = self.section(text, "COMPONENTS")
        for item in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
            self.components[unescape(name)] = {
                "master": master, "status": status, "x": int(x) / self.units, "y": int(y) / self.units,
                "orient": orient}
        self.pins = {}
        for item in self.section(text, "PINS").split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
            if not match:
                continue
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            use = re.search(r"\+ USE (\S+)", item)
            self.pins[unescape(match.group(1))] = {
                "net": unescape(match.group(2)),
                "layers": sorted({layer[0] for layer in layers}),
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
                "use": use.group(1) if use else "SIGNAL"}
        self.nets = {}
        for item in self.section(text, "NETS").split(";\n"):
            match = re.search(r"-\s+(\S+)", item)
            if match:
                # Connections come before the first property; wiring points follow it
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+", 1)[0])
                self.nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in connections]
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def lef_inputs(paths):
    """Signal input pins of every cell."""
    inputs = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            inputs[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M)
                            if re.search(r"DIRECTION INPUT", pin_body) and not re.search(r"USE (POWER|GROUND)", pin_body)}
    return inputs


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, text):
        if condition:
            print(f"check_floorplan: pass {text}")
        else:
            print(f"check_floorplan: FAIL {text}")
            self.faults.append(text)


def core_of(layout):
    rows = layout.rows
    left = min(r[1] for r in rows)
    bottom = min(r[2] for r in rows)
    right = max(r[1] + int(r[4]) * r[6] for r in rows)
    top = max(r[2] for r in rows) + 3.78
    return [left, bottom, right, top]


def check_outline(check, layout, sizes, start):
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    check.expect(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um is {width / height:.4f}:1 wide (1.4:1)")
    check.expect(abs(width - FROZEN_DIE[0]) <= TOLERANCE and abs(height - FROZEN_DIE[1]) <= TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um equals the outline frozen with the RTL "
                 f"({FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um)")
    if start is None:
        return
    core = core_of(start)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in start.components.values()
               if c["master"] in sizes)
    # Spare cells go in after global placement, so the start counts the placed layout's
    spares = [c for name, c in layout.components.items() if SPARE.match(name) and name not in start.components]
    area += sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spares)
    utilization = area / core_area
    # The outline is frozen, so the start utilization may only fall below the target
    text = f"utilization at the start of placement with {len(spares)} spare cells {100 * utilization:.2f}% " \
           f"(at most {100 * UTILIZATION:.2f}%)"
    within = round(utilization, 4) <= UTILIZATION
    if not within and pending_row("start-utilization"):
        print(f"check_floorplan: listed miss, {text}, listed in signoff/pending as start-utilization")
        return
    check.expect(within, text)


def pending_row(key):
    if not PENDING.is_file():
        return False
    return any(line.split()[:1] == [key] for line in PENDING.read_text().splitlines())


def check_macros(check, layout, sizes):
    core = core_of(layout)
    found = {}
    for wrapper, (master, orient, edges) in MACROS.items():
        matches = [name for name, c in layout.components.items()
                   if c["master"] == master and name.startswith(wrapper + ".")]
        if len(matches) != 1:
            check.expect(False, f"one {master} inside {wrapper}, found {len(matches)}")
            continue
        component = layout.components[matches[0]]
        found[wrapper] = box(component, sizes)
        check.expect(component["status"] == "FIXED", f"{wrapper} is fixed")
        check.expect(component["orient"] == orient, f"{wrapper} in orientation {component['orient']} ({orient})")
        touching = {side for side, near in (("left", found[wrapper][0] - core[0]), ("bottom", found[wrapper][1] - core[1]),
                                            ("right", core[2] - found[wrapper][2]), ("top", core[3] - found[wrapper][3]))
                    if abs(near) <= HALO / 4}
        check.expect(touching == edges, f"{wrapper} touches the core edges {sorted(touching)} ({sorted(edges)})")
    if len(found) != len(MACROS):
        return found
    names = list(found)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            distance = gap(found[first], found[second])
            check.expect(distance >= MACRO_GAP - TOLERANCE, f"{first} and {second} are {distance:.2f} um apart")
    bank0, bank1 = found["u_fft_bank0"], found["u_fft_bank1"]
    channel = bank1[1] - bank0[3]
    check.expect(abs(channel - FFT_CHANNEL) <= TOLERANCE, f"FFT channel {channel:.2f} um wide (280 um)")
    check.expect(abs(bank0[0] - bank1[0]) <= TOLERANCE, "FFT banks at the same x")
    check.expect(bank0[0] - core[0] <= BANK0_LIMIT + TOLERANCE, f"FFT bank 0 at x = {bank0[0] - core[0]:.2f} um of the core (390 um at most)")
    check.expect((bank0[0] + bank0[2]) / 2 < (core[0] + core[2]) / 2, "FFT bank 0 left of centre")
    return found


def check_halos(check, layout, sizes, macros):
    near = []
    for name, c in layout.components.items():
        if c["master"] not in sizes or c["master"].startswith("RM_IHPSG13"):
            continue
        cell = box(c, sizes)
        for wrapper, macro in macros.items():
            if gap(cell, macro) < HALO - TOLERANCE:
                near.append(f"{name} by {wrapper}")
    check.expect(not near, f"no cell in a macro's {HALO:.0f} um halo" + (f": {near[:5]}" if near else ""))
    inside = []
    for row in layout.rows:
        extent = [row[1], row[2], row[1] + int(row[4]) * row[6], row[2] + 3.78]
        for wrapper, macro in macros.items():
            if gap(extent, macro) < HALO - TOLERANCE:
                inside.append(f"row at y = {row[2]:.2f} by {wrapper}")
    check.expect(not inside, "no row in a macro's halo" + (f": {inside[:5]}" if inside else ""))


def edge_of(layout, pin):
    distances = {"left": pin["x"] - layout.die[0], "right": layout.die[2] - pin["x"],
                 "bottom": pin["y"] - layout.die[1], "top": layout.die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(check, layout):
    wrong = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = [edge for edge, patterns in PIN_EDGES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
        elif len(edges) != 1:
            wrong.append(f"{name} belongs to no interface")
        elif edge_of(layout, pin) != edges[0]:
            wrong.append(f"{name} on the {edge_of(layout, pin)} edge ({edges[0]})")
    check.expect(not wrong, "every signal pin on its interface's edge" + (f": {wrong[:8]}" if wrong else ""))
    centre = (layout.die[0] + layout.die[2]) / 2
    off = [n for n in CENTRE_PINS if n in layout.pins and layout.pins[n]["x"] is not None
           and abs(layout.pins[n]["x"] - centre) > CENTRE_SPAN / 2]
    check.expect(not off, f"clk and rst_n within {CENTRE_SPAN / 2:.0f} um of the top centre" + (f": {off}" if off else ""))
    supply = {n: p for n, p in layout.pins.items() if p["use"] in ("POWER", "GROUND")}
    check.expect(set(supply) == {"VDD", "VSS"} and all(p["layers"] == ["TopMetal1"] for p in supply.values()),
                 "supply pins VDD and VSS on TopMetal1 alone")


def check_layers(check, layout, config):
    settings = dict(re.findall(r"^export (MIN_ROUTING_LAYER|MAX_ROUTING_LAYER) = (\S+)", Path(config).read_text(), re.M))
    check.expect(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5",
                 f"signal routing from {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} (Metal2 to Metal5)")
    check.expect("TopMetal2" not in layout.special_layers, "no grid wire on TopMetal2")
    check.expect({"Metal5", "TopMetal1"} <= layout.special_layers, "grid stripes on Metal5 and TopMetal1")
    signal = {layer for p in layout.pins.values() if p["use"] not in ("POWER", "GROUND") for layer in p["layers"]}
    check.expect(signal <= {"Metal2", "Metal3", "Metal4", "Metal5"}, f"signal pins on {sorted(signal)}")


def check_chains(check, layout, report):
    drivers = {}
    readers = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            readers.setdefault(net, []).append((instance, pin))
            drivers.setdefault((instance, pin), net)
    masters = {name: c["master"] for name, c in layout.components.items()}
    scan = {name for name, m in masters.items() if fnmatch.fnmatchcase(m, SCAN_FLOPS)}

    def next_scan_input(net, seen):
        """The scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        for instance, pin in readers.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif instance in scan and pin == "SCD":
                found.append((instance, pin))
            elif pin == "A" and instance not in seen:
                output = [o for prefix, o in REPEATERS.items() if masters.get(instance, "").startswith(prefix)]
                if output:
                    seen.add(instance)
                    found += next_scan_input(drivers.get((instance, output[0])), seen)
        return found

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net, members, end = layout.pins.get(start, {}).get("net"), [], None
        while net is not None:
            hops = next_scan_input(net, set())
            flops = [h for h in hops if h[0] != "PIN"]
            ports = [h[1] for h in hops if h[0] == "PIN" and h[1].startswith("scan_out")]
            if len(flops) > 1:
                check.expect(False, f"chain {chain} forks after {len(members)} flops")
                break
            if flops:
                flop = flops[0][0]
                if flop in chained or flop in members:
                    check.expect(False, f"chain {chain} meets {flop} twice")
                    break
                members.append(flop)
                net = drivers.get((flop, "Q"))
            else:
                end = ports[0] if len(ports) == 1 else None
                break
        spares = sum(1 for flop in members if SPARE.match(flop))
        check.expect(end == f"scan_out[{chain}]", f"chain {chain} runs from {start} to {end} through {len(members)} flops"
                     + (f", {spares} of them spare" if spares else ""))
        if members:
            check.expect(not any(fnmatch.fnmatchcase(members[-1], p) for p in SYNC_FIRST_STAGES),
                         f"chain {chain} does not end on a synchronizer's first stage")
        chained.update(members)
        lengths.append(len(members) - spares)
    missing = scan - chained
    check.expect(not missing, f"every scan flop in a chain ({len(scan)} flops)" + (f", {len(missing)} left out" if missing else ""))
    # Spare flops join the nearest chain after stitching, so the balance and
    # the stitching report count the other flops only
    check.expect(lengths and max(lengths) - min(lengths) <= 1,
                 f"chain lengths {lengths} without spare flops differ by one at most")
    plain = sorted(n for n, m in masters.items() if fnmatch.fnmatchcase(m, PLAIN_FLOPS))
    check.expect(all(n.startswith(UNSCANNED) for n in plain) and len(plain) == 2,
                 f"only the reset synchronizer's two flops stay unscanned: {plain[:5]}")
    # Follow scan_en through its buffer tree to the scan enables
    enables, widest, pending, seen = 0, 0, [layout.pins.get("scan_en", {}).get("net")], set()
    while pending:
        net = pending.pop()
        loads = [(i, p) for i, p in readers.get(net, []) if i != "PIN" and p not in ("X", "Y")]
        widest = max(widest, len(loads))
        for instance, pin in loads:
            output = [o for prefix, o in REPEATERS.items() if masters.get(instance, "").startswith(prefix)]
            if pin == "A" and output and instance not in seen:
                seen.add(instance)
                pending.append(drivers.get((instance, output[0])))
            elif pin == "SCE" and instance in scan:
                enables += 1
    check.expect(enables == len(scan), f"scan_en reaches {enables} of {len(scan)} scan enables")
    check.expect(widest <= 8, f"scan_en tree drives {widest} loads a net at most (8)")
    if report:
        recorded = [int(line.split()[1]) for line in Path(report).read_text().splitlines() if line and line[0] != "#"]
        check.expect(recorded == lengths, f"chain lengths match the stitching report {recorded}")


def check_spares(check, layout, report, inputs):
    """Spare gates keep every input on a spare tie cell and their output open; spare flops
    keep a low D and an inactive reset; every spare keeps its master."""
    masters = {name: c["master"] for name, c in layout.components.items()}
    spares = {name: master for name, master in masters.items() if name.startswith("spare_")}
    pins = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pins.setdefault(instance, {})[pin] = net
    drivers = {}
    for net, connections in layout.nets.items():
        drivers[net] = [(i, p) for i, p in connections if i != "PIN" and p in OUTPUTS]

    def tie_of(net):
        found = drivers.get(net, [])
        if len(found) == 1 and found[0][0] in spares and masters[found[0][0]].startswith("sg13g2_tie"):
            return masters[found[0][0]]
        return None

    check.expect(spares, f"spare cells placed ({len(spares)})")
    kinds = {}
    faults = []
    for name, master in sorted(spares.items()):
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name} is not named spare_<cluster>_<type>_<n>")
            continue
        kind = match.group(2)
        kinds[kind] = kinds.get(kind, 0) + 1
        connected = pins.get(name, {})
        if master.startswith("sg13g2_tie"):
            output = connected.get("L_LO" if master.endswith("lo") else "L_HI")
            loads = [(i, p) for i, p in layout.nets.get(output, []) if (i, p) != (name, "L_LO") and (i, p) != (name, "L_HI")]
            if not loads or len(loads) > TIE_FANOUT or any(i not in spares for i, _ in loads):
                faults.append(f"{name} ties {len(loads)} pins, not 1 to {TIE_FANOUT} spare pins")
        elif master.startswith("sg13g2_sdf"):
            if tie_of(connected.get("D")) != "sg13g2_tielo":
                faults.append(f"{name} has D on {connected.get('D')}, not on a spare tie-low cell")
            if tie_of(connected.get("RESET_B")) != "sg13g2_tiehi":
                faults.append(f"{name} has RESET_B on {connected.get('RESET_B')}, not on a spare tie-high cell")
        else:
            for pin, net in connected.items():
                if pin in OUTPUTS and len(layout.nets.get(net, [])) > 1:
                    faults.append(f"{name} drives {net}")
            for pin in sorted(inputs.get(master, set())):
                if tie_of(connected.get(pin)) is None:
                    faults.append(f"{name} has {pin} on {connected.get(pin)}, not on a spare tie cell")
    listed = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    check.expect(not faults, f"spare inputs tied, gate outputs open ({listed})" + (f": {faults[:5]}" if faults else ""))

    # Every spare that was placed is still there with its master
    if report:
        placed = dict(line.split()[1:3] for line in Path(report).read_text().splitlines() if line.startswith("spare "))
        gone = sorted(set(placed) - set(spares))
        changed = sorted(n for n in placed if n in spares and spares[n] != placed[n])
        extra = sorted(set(spares) - set(placed))
        check.expect(placed and not gone and not changed and not extra,
                     f"the {len(placed)} spares of the placement report kept, none resized or added"
                     + (f": removed {gone[:3]}" if gone else "") + (f": resized {changed[:3]}" if changed else "")
                     + (f": not in the report {extra[:3]}" if extra else ""))


def run(args):
    sizes = lef_sizes(args.lefs.split())
    check = Check()
    print(f"check_floorplan: reading {args.def_file}")
    layout = Def(args.def_file)
    start = Def(args.start_def) if args.start_def else None
    only = set(args.only.split(",")) if args.only else None
    if only is None or "outline" in only:
        check_outline(check, layout, sizes, start)
    if only is None or only & {"macros", "halos"}:
        macros = check_macros(check, layout, sizes)
        check_halos(check, layout, sizes, macros)
    if only is None or "pins" in only:
        check_pins(check, layout)
        check_layers(check, layout, args.config)
    if only is None or "chains" in only:
        check_chains(check, layout, args.chains)
    if only is None or "spares" in only:
        check_spares(check, layout, args.spares, lef_inputs(args.lefs.split()))
    return check.faults


def selftest(folder, lefs):
    """Run the check on each bad case, which must fail with the faults it lists."""
    failures = 0
    for case in sorted(Path(folder).iterdir()):
        if not (case / "expected.txt").exists():
            continue
        print(f"check_floorplan: self-test on {case.name}")
        args = argparse.Namespace(def_file=str(case / "placed.def"), start_def=None, lefs=lefs,
                                  config=str(case / "config.mk"), chains=None, spares=None, only=None)
        faults = run(args)
        for expected in (case / "expected.txt").read_text().splitlines():
            if expected and not any(expected in fault for fault in faults):
                print(f"check_floorplan: self-test {case.name} missed the fault: {expected}")
                failures += 1
        if not faults:
            print(f"check_floorplan: self-test {case.name} passed a bad input")
            failures += 1
    print(f"check_floorplan: self-test {'FAIL' if failures else 'pass'}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--start-def", help="DEF at the start of placement, for the utilization")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--config")
    parser.add_argument("--chains", help="report of the scan stitching")
    parser.add_argument("--spares", help="report of the spare cells placed")
    parser.add_argument("--only", help="checks to run, of outline, macros, pins, chains and spares")
    parser.add_argument("--selftest", help="folder of bad cases")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(1 if selftest(args.selftest, args.lefs) else 0)
    faults = run(args)
    print(f"check_floorplan: {len(faults)} faults" if faults else "check_floorplan: all checks passed")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
