#!/usr/bin/env python3
"""rxfe floorplan."""

import argparse
import json
import math
import re
from pathlib import Path

UTILIZATION = 0.53
ASPECT = 1.4
TIE_FANOUT = 8

# Core outline at RTL freeze, sized by the rule above from the synthesis at IQ_TAPS = 2
FROZEN_CORE = (1742.88, 1243.62)
HALO = 40.0
MACRO_GAP = 40.0
FFT_CHANNEL = 280.0
BANK0_LIMIT = 390.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_Y = 7.56

# Macros by wrapper instance and master
DELAY = ("u_delay_ram", "RM_IHPSG13_1P_512x32_c2_bm_bist")
BANK0 = ("u_fft_bank0", "RM_IHPSG13_2P_256x32_c2_bm_bist")
BANK1 = ("u_fft_bank1", "RM_IHPSG13_2P_256x32_c2_bm_bist")
STORE = ("u_chan_ram", "RM_IHPSG13_1P_256x32_c2_bm_bist")
REORDER = ("u_reorder_ram", "RM_IHPSG13_1P_256x32_c2_bm_bist")

# Flops and their scan twins
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
UNSCANNED = "u_reset_sync."


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_cells(text):
    """Master and instance name of every cell of a flat netlist."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    skip = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}
    return [(m.group(1), m.group(2).lstrip("\\")) for m in pattern.finditer(text) if m.group(1) not in skip]


def tie_loads(text):
    """Pins that each tie cell's net drives: the flow shares a tie cell among eight of them."""
    blocks = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
    loads = {}
    for master, body in blocks:
        if master.startswith("sg13g2_tie"):
            for net in re.findall(r"\.L_(?:HI|LO)\(\s*(\S+?)\s*\)", body):
                loads[net] = 0
    for master, body in blocks:
        if not master.startswith("sg13g2_tie"):
            for token in re.findall(r"[\w$\[\]]+", body):
                if token in loads:
                    loads[token] += 1
    return loads


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_near(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Measure the synthesized cells as placement starts: every flop at its scan
    # twin's size, and a tie cell for each tied pin
    sizes = lef_sizes(args.lefs.split())
    netlist = Path(args.netlist).read_text()
    cell_area = macro_area = scan_growth = 0.0
    macros = set()
    flops = 0
    for master, name in netlist_cells(netlist):
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
            macros.add((name, master))
            continue
        cell_area += width * height
        if master in SCAN_TWINS and not name.startswith(UNSCANNED):
            twin = sizes[SCAN_TWINS[master]]
            scan_growth += twin[0] * twin[1] - width * height
            flops += 1
    loads = tie_loads(netlist)
    added_ties = sum(max(0, math.ceil(count / TIE_FANOUT) - 1) for count in loads.values())
    tie_growth = added_ties * sizes["sg13g2_tiehi"][0] * sizes["sg13g2_tiehi"][1]
    print(f"floorplan: {cell_area:.0f} um2 of cells, {scan_growth:.0f} um2 more with {flops} scan flops, "
          f"{tie_growth:.0f} um2 more with {added_ties} tie cells shared by {sum(loads.values())} tied pins, "
          f"{macro_area:.0f} um2 of macros")
    for instance, master in (DELAY, BANK0, BANK1, STORE, REORDER):
        if not any(name.startswith(instance + ".") and m == master for name, m in macros):
            raise SystemExit(f"floorplan: no {master} inside {instance}")

    # Size the core for the utilization at the start of placement, 1.4:1 wide
    core_area = (cell_area + scan_growth + tie_growth + macro_area) / UTILIZATION
    core_height = snap_near(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    core_width = snap_near(core_area / core_height, SITE_WIDTH)
    print(f"floorplan: sizing for {100 * UTILIZATION:.0f}% gives a core of {core_width:.2f} x {core_height:.2f} um")

    # Keep the outline frozen with the RTL, whatever a later netlist would size
    core_width, core_height = FROZEN_CORE
    die_height = core_height + 2 * MARGIN_Y
    margin_x = snap_near((ASPECT * die_height - core_width) / 2, SITE_WIDTH)
    die_width = core_width + 2 * margin_x
    left, bottom = margin_x, MARGIN_Y
    right, top = left + core_width, bottom + core_height
    utilization = (cell_area + scan_growth + tie_growth + macro_area) / (core_width * core_height)
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um "
          f"(ratio {die_width / die_height:.4f}), utilization {100 * utilization:.2f}%")

    # Place the macros with their pins towards the logic that uses them
    delay_w, delay_h = sizes[DELAY[1]]
    bank_w, bank_h = sizes[BANK0[1]]
    store_w, store_h = sizes[STORE[1]]
    bank0_limit = core_width - store_w - MACRO_GAP - bank_w
    bank0_x = snap_down(min(BANK0_LIMIT, bank0_limit), SITE_WIDTH)
    place = {
        DELAY: (left, top - delay_h, "R0"),
        BANK0: (left + bank0_x, bottom, "MX"),
        BANK1: (left + bank0_x, bottom + bank_h + FFT_CHANNEL, "R0"),
        STORE: (right - store_w, top - store_h, "R0"),
        REORDER: (right - store_w, bottom, "MX"),
    }
    boxes = {}
    for key, (x, y, orient) in place.items():
        w, h = sizes[key[1]]
        boxes[key[0]] = [round(x, 3), round(y, 3), round(x + w, 3), round(y + h, 3), orient]

    # Check the gaps between macros and the bank's place
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < MACRO_GAP - 1e-6:
                raise SystemExit(f"floorplan: {first} and {second} are {gap:.2f} um apart")
    if bank0_x + bank_w / 2 >= core_width / 2:
        raise SystemExit("floorplan: FFT bank 0 is not left of centre")

    # Keep the pins off the edges that macros cover
    mid_x = left + core_width / 2
    edges = {
        "samples": ("left", bottom + 0.45 * core_height, boxes["u_delay_ram"][1] - HALO),
        "tones": ("right", boxes["u_reorder_ram"][3] + HALO, boxes["u_reorder_ram"][3] + HALO + 360.0),
        "command": ("top", boxes["u_delay_ram"][2] + HALO, mid_x - 30.0),
        "status": ("top", mid_x + 30.0, boxes["u_chan_ram"][0] - HALO),
        "clock": ("top", mid_x - 20.0, mid_x + 20.0),
        "test": ("bottom", left + 10.0, boxes["u_fft_bank0"][0] - HALO),
    }
    ports = {
        "samples": "smp_valid smp_start smp_i* smp_q*",
        "tones": "tone_valid tone_ready tone_i* tone_q* tone_index* tone_last",
        "command": "cmd_valid cmd_ready cmd_data*",
        "status": "sts_valid sts_ready sts_data* sts_last",
        "clock": "clk rst_n",
        "test": "scan_en scan_in* scan_out* bist_start bist_done bist_fail*",
    }

    # Channel rows between the FFT banks' halos
    channel = [boxes["u_fft_bank0"][0], boxes["u_fft_bank0"][3] + HALO,
               boxes["u_fft_bank0"][2], boxes["u_fft_bank1"][1] - HALO]

    plan = {
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [round(left, 3), round(bottom, 3), round(right, 3), round(top, 3)],
        "cell_area_um2": round(cell_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "tie_growth_um2": round(tie_growth, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "halo_um": HALO,
        "macros": {name: {"master": master, "box": boxes[name][:4], "orient": boxes[name][4]}
                   for name, master in place},
        "fft_channel": [round(v, 3) for v in channel],
        "pins": {group: {"edge": edge, "from": round(lo, 2), "to": round(hi, 2), "ports": ports[group].split()}
                 for group, (edge, lo, hi) in edges.items()},
    }
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")

    (out / "plan.tcl").write_text(
        "# generated by flow/floorplan.py\n"
        f"set fft_channel {{{' '.join(f'{v:.3f}' for v in channel)}}}\n")

    (out / "floorplan.mk").write_text(
        "# generated by flow/floorplan.py\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}\n")

    util = Path(__file__).resolve().parent / "floorplan_util.tcl"
    lines = ["# generated by flow/floorplan.py", f"source {util}", ""]
    for (instance, master), (x, y, orient) in place.items():
        lines.append(f"place_sram {instance} {master} {x:.3f} {y:.3f} {orient}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# generated by flow/floorplan.py"]
    for group, (edge, lo, hi) in edges.items():
        lines.append(f"set_io_pin_constraint -region {edge}:{lo:.2f}-{hi:.2f} -pin_names [pin_group {{{ports[group]}}}]")
    (out / "pins.tcl").write_text(lines[0] + f"\nsource {util}\n\n" + "\n".join(lines[1:]) + "\n")
    print(f"floorplan: wrote {out}/floorplan.mk, macros.tcl, pins.tcl, plan.tcl and floorplan.json")


if __name__ == "__main__":
    main()
