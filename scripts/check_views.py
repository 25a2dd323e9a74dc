#!/usr/bin/env python3
# Hand-off view check

import argparse
import hashlib
import re
import subprocess
import sys
import tomllib
import xml.etree.ElementTree as ElementTree
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
EDGE_LAYERS = {"top": "Metal2", "bottom": "Metal2", "left": "Metal3", "right": "Metal3"}
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
HELPER_NAMES = ("source ", "/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival")
EDGE_TOLERANCE_UM = 0.005


def say(message):
    print(f"check_views: {message}", flush=True)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, view, name, ok, detail):
        if ok:
            self.passed += 1
            say(f"{view}: {name}: pass ({detail})")
        else:
            self.failed.append(f"{view}: {name}")
            say(f"{view}: {name}: FAIL ({detail})")
        return ok

    def note(self, view, detail):
        say(f"{view}: note: {detail}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log):
    """Run a command, keep its output in log, and return its exit code and output."""
    result = subprocess.run(command, capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


# Design facts: ports from the interface chapter, die and macros from the final DEF

def read_ports(interface):
    """Port name to (direction, edge), bit by bit, from the port table of the interface chapter."""
    text = Path(interface).read_text()
    start = text.index("Ports\n-----")
    end = re.compile(r"\n\w[^\n]*\n-{3,}\n").search(text, start + 12)
    rows = re.findall(r"^   \* - (.+)\n     - (.+)\n     - (.+)\n     - (.+)\n", text[start:end.start()], re.M)
    ports = {}
    for names, directions, bits, edge in rows[1:]:
        names = re.findall(r"``(\w+)``", names)
        widths = [int(width) for width in re.findall(r"\d+", bits)]
        directions = [{"in": "INPUT", "out": "OUTPUT"}.get(word.strip()) for word in directions.split(",")]
        if "each" in bits:
            widths = widths * len(names)
        if len(directions) == 1:
            directions = directions * len(names)
        if not names or len(widths) != len(names) or len(directions) != len(names) or None in directions \
                or edge.strip() not in EDGE_LAYERS:
            raise ValueError(f"cannot read the port row {names} of {interface}")
        for name, direction, width in zip(names, directions, widths):
            for bit in range(width):
                ports[name if width == 1 else f"{name}[{bit}]"] = (direction, edge.strip())
    return ports


def read_def(path):
    """Die size in um and the count of each macro master, from a DEF."""
    die = None
    masters = {}
    units = 1000
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif line.startswith("- ") and " RM_IHPSG13" in line:
                master = line.split()[2]
                masters[master] = masters.get(master, 0) + 1
            elif line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise ValueError(f"no DIEAREA in {path}")
    return die, masters


# GDS

def check_gds(report, args, die, macros, ports):
    import klayout.db as db

    view = "gds"
    gds = Path(args.views) / "rxfe.gds"
    signed = Path(tomllib.loads(Path(args.toml).read_text())["files"]["gds"])
    say(f"{view}: reading {gds}, comparing with {signed} ([files] gds of {args.toml})")
    same = signed.is_file() and sha256(gds) == sha256(signed)
    report.check(view, "same file as sign-off's", same, f"sha256 {sha256(gds)[:16]}")

    layers = {}
    for properties in ElementTree.parse(args.layers).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        if match:
            layers[name] = (int(match.group(1)), int(match.group(2)))

    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    report.check(view, "top cell", len(tops) == 1 and tops[0].name == "rxfe",
                 ", ".join(cell.name for cell in tops))
    top = layout.cell("rxfe")
    box = top.dbbox()
    report.check(view, "outline", abs(box.width() - die[0]) < EDGE_TOLERANCE_UM
                 and abs(box.height() - die[1]) < EDGE_TOLERANCE_UM,
                 f"{box.width():.2f} x {box.height():.2f} um, die {die[0]:.2f} x {die[1]:.2f} um")

    # Merged SRAMs: each master is placed as often as the DEF has it, and holds its own layout
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    wanted = [macro["name"] for macro in tomllib.loads(Path(args.toml).read_text()).get("macro", [])]
    report.check(view, "SRAM masters placed", wanted and all(macros.get(master) for master in wanted),
                 ", ".join(f"{macros.get(master, 0)} {master}" for master in wanted) or "no [[macro]] in the configuration")
    for master, count in sorted(macros.items()):
        cell = layout.cell(master)
        shapes = 0
        if cell is not None:
            for layer_index in layout.layer_indexes():
                shapes += cell.begin_shapes_rec(layer_index).at_end() is False
        report.check(view, f"SRAM {master}", cell is not None and placed.get(master, 0) == count and shapes > 3,
                     f"{placed.get(master, 0)} placed of {count}, drawn on {shapes} layers")

    # Pins: a pin shape and a label of each signal port at its edge, supplies on TopMetal1
    labels = {}
    for layer_name in ("Metal2", "Metal3", SUPPLY_LAYER):
        for purpose in ("pin", "text", "label"):
            if f"{layer_name}.{purpose}" not in layers:
                continue
            index = layout.find_layer(*layers[f"{layer_name}.{purpose}"])
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, set()).add((layer_name, shape.text_dpos.x, shape.text_dpos.y))
    missing = []
    for port, (direction, edge) in sorted(ports.items()):
        found = [(layer, x, y) for layer, x, y in labels.get(port, ()) if layer == EDGE_LAYERS[edge]
                 and on_edge(edge, x, x, y, y, die, 2.0)]
        if not found:
            missing.append(port)
    report.check(view, "signal pin labels on their edge and layer", not missing,
                 f"{len(ports) - len(missing)} of {len(ports)}" + (f", missing {', '.join(missing[:8])}" if missing else ""))
    for supply in SUPPLIES:
        count = len([label for label in labels.get(supply, ()) if label[0] == SUPPLY_LAYER])
        report.check(view, f"{supply} labels on {SUPPLY_LAYER}", count > 0, f"{count} labels")

    # Nothing on TopMetal2, in the SRAMs included
    shapes = 0
    for name, numbers in layers.items():
        if name.startswith(f"{FREE_LAYER}."):
            index = layout.find_layer(*numbers)
            if index is not None:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    shapes += 1
                    iterator.next()
    report.check(view, f"nothing on {FREE_LAYER}", shapes == 0, f"{shapes} shapes")


def on_edge(edge, x1, x2, y1, y2, die, tolerance=EDGE_TOLERANCE_UM):
    width, height = die
    return {"top": abs(y2 - height) <= tolerance, "bottom": abs(y1) <= tolerance,
            "left": abs(x1) <= tolerance, "right": abs(x2 - width) <= tolerance}[edge]


# LEF

def read_lef(path):
    """Macro size, pins with direction, use, antenna lines and (layer, rect) shapes, and obstructions."""
    macro = {"size": None, "class": None, "pins": {}, "obs": []}
    pin = None
    in_obs = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "antenna": 0, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0].startswith("ANTENNA") and pin is not None:
            pin["antenna"] += 1
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"].append((layer, rect))
            elif pin is not None:
                pin["shapes"].append((layer, rect))
    return macro


def check_lef(report, args, die, ports):
    view = "lef"
    lef = Path(args.views) / "rxfe.lef"
    say(f"{view}: reading {lef}")
    macro = read_lef(lef)
    report.check(view, "class", macro["class"] == "BLOCK", f"CLASS {macro['class']}")
    size = macro["size"] or (0, 0)
    report.check(view, "size equals the die", abs(size[0] - die[0]) < EDGE_TOLERANCE_UM
                 and abs(size[1] - die[1]) < EDGE_TOLERANCE_UM,
                 f"{size[0]:.2f} x {size[1]:.2f} um, die {die[0]:.2f} x {die[1]:.2f} um")

    # Signal pins: each port of the interface chapter, on its edge and layer, and nothing else
    wrong = []
    for port, (direction, edge) in sorted(ports.items()):
        pin = macro["pins"].get(port)
        if pin is None:
            wrong.append(f"{port} missing")
            continue
        layers = {layer for layer, rect in pin["shapes"]}
        if pin["direction"] != direction:
            wrong.append(f"{port} {pin['direction']}, not {direction}")
        if layers != {EDGE_LAYERS[edge]}:
            wrong.append(f"{port} on {','.join(sorted(layers))}, not {EDGE_LAYERS[edge]}")
        if not all(on_edge(edge, *rect[0::2], *rect[1::2], die) for layer, rect in pin["shapes"]):
            wrong.append(f"{port} off the {edge} edge")
    extra = sorted(set(macro["pins"]) - set(ports) - set(SUPPLIES))
    wrong += [f"{name} not in the interface chapter" for name in extra]
    report.check(view, "signal pins on their edge and layer", not wrong,
                 f"{len(ports)} ports" + (f"; {'; '.join(wrong[:8])}" if wrong else ""))

    # Supply stripes as pins
    for supply, use in SUPPLIES.items():
        pin = macro["pins"].get(supply, {"use": None, "shapes": []})
        layers = {layer for layer, rect in pin["shapes"]}
        tall = [rect for layer, rect in pin["shapes"] if rect[3] - rect[1] > 0.9 * die[1]]
        report.check(view, f"{supply} pin", pin["use"] == use and layers == {SUPPLY_LAYER}
                     and len(tall) == len(pin["shapes"]) > 0,
                     f"USE {pin['use']}, {len(pin['shapes'])} stripes on {','.join(sorted(layers)) or 'nothing'}, "
                     f"{len(tall)} over 90% of the die height")

    # Obstructions over the block on Metal1 to Metal5, TopMetal2 free
    die_area = die[0] * die[1]
    for layer in BLOCKED_LAYERS:
        area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for name, rect in macro["obs"] if name == layer)
        report.check(view, f"{layer} blocked", area >= 0.999 * die_area, f"{100 * area / die_area:.1f}% of the die")
    free = [pin for pin, data in macro["pins"].items() if any(layer == FREE_LAYER for layer, rect in data["shapes"])]
    blocked = [rect for layer, rect in macro["obs"] if layer == FREE_LAYER]
    report.check(view, f"{FREE_LAYER} free", not free and not blocked,
                 f"{len(free)} pins, {len(blocked)} obstructions on {FREE_LAYER}")
    others = sorted({layer for layer, rect in macro["obs"]} - set(BLOCKED_LAYERS))
    if others:
        report.note(view, f"also blocked over the die: {', '.join(others)}, over the supply pins too")

    # Antenna values of the signal pins, which the integration notes must state
    with_antenna = [name for name in ports if macro["pins"].get(name, {}).get("antenna")]
    report.note(view, f"antenna values on {len(with_antenna)} of {len(ports)} signal pins")


# Netlists

def read_module(path):
    """Ports and instance names of the first module of a structural netlist."""
    text = Path(path).read_text()
    head = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in head.group(2).split(",")]
    instances = {name.strip(): master for master, name in
                 re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\(", text[head.end():], re.M)}
    return head.group(1), ports, instances


def check_netlists(report, args):
    view = "netlist"
    plain = Path(args.views) / "rxfe.v"
    supplied = Path(args.views) / "rxfe_pg.v"
    say(f"{view}: reading {plain} and {supplied}")
    name, ports, cells = read_module(plain)
    name_pg, ports_pg, cells_pg = read_module(supplied)
    report.check(view, "rxfe.v without supply pins", name == "rxfe" and not set(SUPPLIES) & set(ports),
                 f"module {name}, {len(ports)} ports, {len(cells)} cells")
    report.check(view, "rxfe_pg.v with supply pins", name_pg == "rxfe" and set(SUPPLIES) <= set(ports_pg)
                 and set(ports_pg) - set(SUPPLIES) == set(ports),
                 f"module {name_pg}, {len(ports_pg)} ports, {len(cells_pg)} cells")
    missing = set(cells) - set(cells_pg)
    extra = {}
    for cell in set(cells_pg) - set(cells):
        extra[cells_pg[cell]] = extra.get(cells_pg[cell], 0) + 1
    report.check(view, "same cells in both", not missing,
                 f"{len(missing)} missing from rxfe_pg.v; rxfe_pg.v adds "
                 + (", ".join(f"{count} {master}" for master, count in sorted(extra.items())) or "nothing"))
    connected = len(re.findall(r"\.VDD\(VDD\)", supplied.read_text()))
    report.check(view, "cells joined to VDD in rxfe_pg.v", connected >= len(cells_pg) - len(extra) - 5,
                 f"{connected} VDD connections")

    # Simulation: the netlist elaborates with the kit's cell and SRAM models alone
    log = Path(args.work) / "simulation.log"
    say(f"{view}: elaborating rxfe.v with {len(args.models)} model files of the kit, log {log}")
    status, output = run(["iverilog", "-g2012", "-gno-specify", "-o", str(Path(args.work) / "rxfe.vvp"),
                          "-s", "rxfe", str(plain), *args.models], log)
    errors = [line for line in output.splitlines() if "error" in line.lower() or "unknown module" in line.lower()]
    report.check(view, "simulation models", status == 0 and not errors,
                 f"exit {status}, {len(errors)} errors; " + " ".join(Path(model).name for model in args.models))


# Parasitics

def spef_capacitance(path):
    """Design name and total net capacitance in pF of a SPEF file."""
    design = None
    scale = None
    total = 0.0
    with open(path) as file:
        for line in file:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    return design, total * (scale or 0.0)


def check_parasitics(report, args):
    view = "spef"
    totals = {}
    for corner in CORNERS:
        path = Path(args.views) / f"rxfe_{corner}.spef"
        if not report.check(view, f"{corner} file", path.is_file(), str(path)):
            continue
        design, totals[corner] = spef_capacitance(path)
        report.check(view, f"{corner} design", design == "rxfe", f"*DESIGN {design}, {totals[corner]:.2f} pF in all")
    if len(totals) == len(CORNERS):
        report.check(view, "capacitance rises from fast to slow", totals["fast"] < totals["typ"] < totals["slow"],
                     ", ".join(f"{corner} {totals[corner]:.2f} pF" for corner in CORNERS))


# Mode constraints

def check_sdc(report, args):
    view = "sdc"
    for mode in MODES:
        sdc = Path(args.views) / f"rxfe_{mode}.sdc"
        text = sdc.read_text()
        helpers = [name.strip() for name in HELPER_NAMES if name in text]
        report.check(view, f"{mode} stands alone", not helpers, "names " + (", ".join(helpers) or "no helper"))
        unresolved = re.findall(r"^set_(?:input|output)_delay (?![-\d.]+ )", text, re.M)
        report.check(view, f"{mode} budgets as numbers", not unresolved, f"{len(unresolved)} delays without a number")
        library = re.findall(r"set_driving_cell[^\n]*-library", text)
        report.check(view, f"{mode} driving cells name no library", not library,
                     f"{len(library)} set_driving_cell lines with -library")

        # Read it in a plain session on the netlist, and report what it sets
        log = Path(args.work) / f"sdc_{mode}.log"
        script = Path(args.work) / f"sdc_{mode}.tcl"
        script.write_text(
            "".join(f"read_liberty {lib}\n" for lib in args.slow_libs)
            + f"read_verilog {Path(args.views) / 'rxfe.v'}\nlink_design rxfe\n"
            + f"puts \"check_views: reading\"\nread_sdc {sdc}\nputs \"check_views: read\"\n"
            + "report_clock_properties\ncheck_setup -verbose\n")
        say(f"{view}: reading {sdc} in {args.sta}, log {log}")
        status, output = run([args.sta, "-no_init", "-exit", str(script)], log)
        reading = output.partition("check_views: reading")[2].partition("check_views: read\n")
        problems = [line for line in reading[0].splitlines() if re.match(r"(Error|Warning)", line)]
        report.check(view, f"{mode} reads in a plain session", status == 0 and reading[1] and not problems,
                     f"exit {status}; " + ("; ".join(problems[:3]) or "no error or warning"))
        setup = " ".join(line.strip() for line in reading[2].splitlines()
                         if line.startswith(("Warning", "  ")) and "Clock" not in line)
        report.note(view, f"{mode} check_setup: {setup or 'clean'}")
        clocks = re.findall(r"create_clock -name (\S+) -period (\S+)", text)
        summary = [f"clocks {', '.join(f'{name} {period} ns' for name, period in clocks)}"]
        for command in ("set_input_delay", "set_output_delay", "set_case_analysis", "set_max_delay",
                        "set_false_path", "set_load", "set_driving_cell", "set_timing_derate",
                        "set_clock_uncertainty", "set_max_fanout"):
            count = len(re.findall(rf"^{command}\b", text, re.M))
            if count:
                summary.append(f"{count} {command}")
        delays = sorted({float(value) for value in re.findall(r"^set_(?:input|output)_delay (\S+)", text, re.M)})
        summary.append(f"delays {', '.join(f'{value:g}' for value in delays)} ns")
        case = re.findall(r"set_case_analysis (\S+) \[get_ports \{?(\w+)", text)
        summary.append("case " + (", ".join(f"{port}={value}" for value, port in case) or "none"))
        report.note(view, f"{mode} sets: {'; '.join(summary)}")


# Liberty against flat timing

def wrapper(netlist, path):
    """A top module that holds the block as one cell, with the same ports."""
    text = Path(netlist).read_text()
    head = re.search(r"module\s+rxfe\s*\((.*?)\);", text, re.S)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text[head.end():], re.M)
    lines = [f"module rxfe_top ({head.group(1).strip()});"]
    lines += [f" {kind} {width} {name};" for kind, width, name in declarations]
    lines.append(" rxfe u_rxfe (" + ", ".join(f".{name}({name})" for kind, width, name in declarations) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def read_port_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        mode, port, direction, late, early = line.split()
        slacks[(mode, port)] = (direction, float(late), float(early))
    return slacks


def check_liberty(report, args):
    view = "liberty"
    work = Path(args.work)
    periods = {}
    for mode in MODES:
        match = re.search(r"create_clock -name clk -period (\S+)", (Path(args.views) / f"rxfe_{mode}.sdc").read_text())
        periods[mode] = float(match.group(1))
    modes = f"func {periods['func']} 0 shift {periods['shift']} 1"
    derates = {}
    for side in ("early", "late"):
        match = re.search(rf"set_timing_derate -{side} (\S+)$", (Path(args.views) / "rxfe_func.sdc").read_text(), re.M)
        derates[side] = match.group(1) if match else "1.0"
    say(f"{view}: ports timed with derates early {derates['early']}, late {derates['late']}, as rxfe_func.sdc gives them")
    args.derates = derates
    wrapper(Path(args.views) / "rxfe.v", work / "rxfe_top.v")
    clock_to_output = {}
    for corner in CORNERS:
        libs = getattr(args, f"{corner}_libs")
        flat_out = work / f"flat_{corner}.txt"
        log = work / f"flat_{corner}.log"
        say(f"{view}: {corner}: flat timing of the routed block on rxfe_{corner}.spef, log {log}")
        status, output = run_sta(args, libs, Path(args.views) / "rxfe.v", "rxfe", Path(args.views) / f"rxfe_{corner}.spef",
                                 modes, flat_out, log)
        if not report.check(view, f"{corner} flat session", status == 0 and flat_out.is_file(), f"exit {status}"):
            continue
        unannotated = re.search(r"Found (\d+) unannotated drivers", output)
        missing = len(re.findall(r"Warning 16\d\d: .* not found", output))
        report.note(view, f"{corner}: {unannotated.group(1) if unannotated else 'no count of'} drivers without "
                    f"parasitics, {missing} SPEF lines name what rxfe.v lacks")
        flat = read_port_slacks(flat_out)
        for mode in MODES:
            name = f"rxfe_{corner}.lib" if mode == "func" else f"rxfe_{corner}_shift.lib"
            model_out = work / f"model_{corner}_{mode}.txt"
            log = work / f"model_{corner}_{mode}.log"
            say(f"{view}: {corner} {mode}: {name} in a wrapper, log {log}")
            status, output = run_sta(args, [Path(args.views) / name], work / "rxfe_top.v", "rxfe_top", "",
                                     f"{mode} {periods[mode]} {0 if mode == 'func' else 1}", model_out, log)
            problems = [line for line in output.splitlines() if re.match(r"(Error|Warning)", line)]
            if not report.check(view, f"{corner} {mode} reads", status == 0 and not problems and model_out.is_file(),
                                f"exit {status}; " + ("; ".join(problems[:3]) or "no error or warning")):
                continue
            model = read_port_slacks(model_out)
            worst = (0.0, "none")
            unmatched = []
            for key, (direction, late, early) in flat.items():
                if key[0] != mode:
                    continue
                _, model_late, model_early = model[key]
                for kind, flat_value, model_value in (("late", late, model_late), ("early", early, model_early)):
                    timed = abs(flat_value) < 1e6, abs(model_value) < 1e6
                    if timed[0] != timed[1]:
                        unmatched.append(f"{key[1]} {kind}")
                    elif timed[0] and abs(flat_value - model_value) > worst[0]:
                        label = {("input", "late"): "setup", ("input", "early"): "hold",
                                 ("output", "late"): "latest clock-to-output",
                                 ("output", "early"): "earliest clock-to-output"}[(direction, kind)]
                        worst = (abs(flat_value - model_value), f"{label} of {key[1]}")
                if direction == "output" and abs(model_late) < 1e6:
                    clock_to_output.setdefault((mode, key[1]), {})[corner] = periods[mode] - model_late
            report.check(view, f"{corner} {mode} against flat timing",
                         worst[0] <= args.tolerance and not unmatched,
                         f"largest difference {worst[0] * 1000:.1f} ps, {worst[1]}; "
                         f"{len(unmatched)} ports timed on one side only" + (f" ({', '.join(unmatched[:4])})" if unmatched else ""))

    # Each corner's view has its own delays: clock-to-output falls from slow to fast
    disordered = [f"{mode} {port}" for (mode, port), times in clock_to_output.items()
                  if len(times) == len(CORNERS) and not times["fast"] < times["typ"] < times["slow"]]
    report.check(view, "clock-to-output falls from slow to fast", not disordered and clock_to_output,
                 f"{len(clock_to_output)} outputs" + (f", out of order: {', '.join(disordered[:6])}" if disordered else ""))


def run_sta(args, libs, netlist, top, spef, modes, out, log):
    environment = {"LIB_FILES": " ".join(str(lib) for lib in libs), "NETLIST": str(netlist), "TOP": top,
                   "SPEF": str(spef), "MODES": modes, "OUT": str(out),
                   "DERATE_EARLY": args.derates["early"], "DERATE_LATE": args.derates["late"]}
    command = ["env", *[f"{key}={value}" for key, value in environment.items()],
               args.sta, "-no_init", "-exit", str(Path(__file__).with_name("check_views_timing.tcl"))]
    return run(command, log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--layers", required=True, help="the kit's .lyp")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--typ-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest port timing difference, ns")
    parser.add_argument("--only", default="gds,lef,netlist,spef,sdc,liberty")
    parser.add_argument("--selftest", action="store_true", help="run each check on a spoiled copy of its view")
    args = parser.parse_args()

    Path(args.work).mkdir(parents=True, exist_ok=True)
    views = args.only.split(",")
    needed = {"gds": ["rxfe.gds"], "lef": ["rxfe.lef"], "netlist": ["rxfe.v", "rxfe_pg.v"],
              "spef": [], "sdc": [f"rxfe_{mode}.sdc" for mode in MODES],
              "liberty": ["rxfe.v"] + [f"rxfe_{corner}{suffix}.lib" for corner in CORNERS for suffix in ("", "_shift")]
              + [f"rxfe_{corner}.spef" for corner in CORNERS] + [f"rxfe_{mode}.sdc" for mode in MODES]}
    missing = [name for view in views for name in needed[view] if not (Path(args.views) / name).is_file()]
    missing += [path for path in (args.toml, args.def_file, args.interface, args.layers, *args.models)
                if not Path(path).is_file()]
    if missing:
        say(f"FAIL (missing {', '.join(missing)})")
        sys.exit(1)

    ports = read_ports(args.interface)
    die, macros = read_def(args.def_file)
    say(f"{len(ports)} signal ports in {args.interface}, die {die[0]:.2f} x {die[1]:.2f} um and "
        f"{sum(macros.values())} SRAMs in {args.def_file}")
    checks = {"gds": lambda report: check_gds(report, args, die, macros, ports),
              "lef": lambda report: check_lef(report, args, die, ports),
              "netlist": lambda report: check_netlists(report, args),
              "spef": lambda report: check_parasitics(report, args),
              "sdc": lambda report: check_sdc(report, args),
              "liberty": lambda report: check_liberty(report, args)}
    if args.selftest:
        selftest(args, views, checks)
        return

    report = Report()
    for view in views:
        try:
            checks[view](report)
        except Exception as error:
            report.check(view, "read", False, f"{type(error).__name__}: {error}")
    for failure in report.failed:
        say(f"failed: {failure}")
    print(f"check_views: {report.passed} passed, {len(report.failed)} failed")
    sys.exit(1 if report.failed else 0)


# Self-test: each view's check must fail on a spoiled copy of that view

def spoil_gds(source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(source))
    layer = layout.layer(134, 0)
    layout.cell("rxfe").shapes(layer).insert(db.DBox(100, 100, 110, 110))
    layout.write(str(target))


def spoil_text(source, target, old, new, count=1):
    text = Path(source).read_text()
    if old not in text:
        raise ValueError(f"{old!r} is not in {source}")
    Path(target).write_text(text.replace(old, new, count))


def selftest(args, views, checks):
    good = Path(args.views)

    def fresh(folder, name):
        (folder / name).unlink()
        return folder / name

    spoilers = {
        "gds": ("a box on TopMetal2", lambda folder: spoil_gds(good / "rxfe.gds", fresh(folder, "rxfe.gds"))),
        "lef": ("the first signal pin moved to Metal4", lambda folder: spoil_text(
            good / "rxfe.lef", fresh(folder, "rxfe.lef"), "    PORT\n      LAYER Metal2 ;", "    PORT\n      LAYER Metal4 ;")),
        "netlist": ("a netlist with supply pins that has none", lambda folder: spoil_text(
            good / "rxfe.v", fresh(folder, "rxfe_pg.v"), "module rxfe", "module rxfe")),
        "spef": ("the slow and fast parasitics swapped", lambda folder: [
            fresh(folder, f"rxfe_{corner}.spef").symlink_to((good / f"rxfe_{other}.spef").resolve())
            for corner, other in (("slow", "fast"), ("fast", "slow"))]),
        "sdc": ("constraints that source the sign-off helper", lambda folder: spoil_text(
            good / "rxfe_func.sdc", fresh(folder, "rxfe_func.sdc"), "current_design rxfe",
            "current_design rxfe\nsource /opt/signoff/sdc.tcl")),
        "liberty": ("the slow view given as the fast one", lambda folder:
                    fresh(folder, "rxfe_fast.lib").symlink_to((good / "rxfe_slow.lib").resolve())),
    }
    work = Path(args.work)
    misses = []
    for view in views:
        cause, spoil = spoilers[view]
        folder = work / f"spoiled_{view}"
        if folder.exists():
            for path in folder.iterdir():
                path.unlink()
        folder.mkdir(parents=True, exist_ok=True)
        for path in good.iterdir():
            if path.is_file():
                (folder / path.name).symlink_to(path.resolve())
        spoil(folder)
        say(f"selftest {view}: {cause}, in {folder}")
        report = Report()
        args.views = str(folder)
        try:
            checks[view](report)
        except Exception as error:
            report.check(view, "read", False, f"{type(error).__name__}: {error}")
        args.views = str(good)
        if report.failed:
            say(f"selftest {view}: pass, the check failed on {cause}")
        else:
            say(f"selftest {view}: FAIL, the check passed {cause}")
            misses.append(view)
    print(f"check_views: selftest {len(views) - len(misses)} passed, {len(misses)} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
