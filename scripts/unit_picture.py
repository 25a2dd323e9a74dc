#!/usr/bin/env python3
# Layout picture coloured by unit

import argparse
import collections
import re
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Classes in legend order: key, legend text, colour
CLASSES = (
    ("u_delay", "delay line", 0x1F77B4),
    ("u_preamble", "estimator", 0xBCBD22),
    ("u_iq_filter", "filter", 0x17BECF),
    ("u_derotator", "derotator", 0x2CA02C),
    ("u_fft", "FFT", 0xD62728),
    ("u_equalizer", "equalizer", 0xFF7F0E),
    ("u_reorder", "reorder", 0x9467BD),
    ("u_cmd", "command handler", 0x8C564B),
    ("wrappers", "BIST, SRAM wrappers, reset", 0xE377C2),
    ("clock", "clock tree and gates", 0x000000),
    ("repair", "repair and port buffers", 0x9A9A9A),
    ("spare", "spare cells", 0x7FD17F),
    ("spare_used", "spare cells in use", 0x0000FF),
    ("other", "no unit reached", 0xD9D9D9),
)
UNITS = [key for key, _, _ in CLASSES[:8]]
DRAW_ORDER = ["other", "wrappers"] + UNITS + ["repair", "clock", "spare", "spare_used"]
WRAPPERS = ("u_mbist", "u_delay_ram", "u_fft_bank0", "u_fft_bank1", "u_chan_ram", "u_reorder_ram", "u_reset_sync")
MACRO_LABELS = {
    "u_delay_ram": "delay line",
    "u_fft_bank0": "FFT bank 0",
    "u_fft_bank1": "FFT bank 1",
    "u_chan_ram": "channel store",
    "u_reorder_ram": "reorder buffer",
}
REPAIR = re.compile(r"^(rebuffer|fanout|hold|load_slew|input|output|wire|split|max_length)\d+$")
SPARE = re.compile(r"^spare_")
FILL = re.compile(r"_(fill|decap)_")
CLOCK_GATE = re.compile(r"_l?s?lgcp_")

# Nets with more pins than this (scan enable, reset, test controls) carry no unit
MAX_PINS = 40

MACRO_FILL = 0xF2F2F2
BACKGROUND = "#ffffff"

started = time.monotonic()


def say(text):
    print(f"unit_picture: [{time.monotonic() - started:6.1f} s] {text}", flush=True)


def fail(cause):
    print(f"unit_picture: FAIL ({cause})", flush=True)
    sys.exit(1)


def read_lefs(paths):
    """Master name to (width, height) in um and its pins to their direction."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in text.splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                directions[macro] = {}
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None
    return sizes, directions


def statements(lines):
    """Join the lines of a DEF section into statements that end with ';'."""
    parts = []
    for line in lines:
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    per_um = None
    die = None
    components = {}
    nets = {}
    section = None
    declared = {}
    body = []
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS":
                    per_um = int(fields[3])
                elif fields[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                elif fields[0] in ("COMPONENTS", "NETS"):
                    section = fields[0]
                    declared[section] = int(fields[1])
                    body = []
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                if section == "COMPONENTS":
                    for statement in statements(body):
                        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                         statement)
                        if not match:
                            fail(f"unplaced or unreadable component in {path}: {statement[:80]}")
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, int(x), int(y), orient)
                else:
                    for statement in statements(body):
                        head = statement.split("+", 1)[0]
                        match = re.match(r"-\s+(\S+)", head)
                        if not match:
                            fail(f"unreadable net in {path}: {statement[:80]}")
                        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                section = None
                continue
            body.append(line)
    if per_um is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    for name, items in (("COMPONENTS", components), ("NETS", nets)):
        if name not in declared:
            fail(f"no {name} section in {path}")
        if len(items) != declared[name]:
            fail(f"{path} declares {declared[name]} {name.lower()} and holds {len(items)}")
    return per_um, die, components, nets


def head_of(name):
    return re.split(r"[.\\/]", name, maxsplit=1)[0]


def trace_clock(components, nets, directions, clock_port):
    """Cells and nets of the clock tree: buffers, inverters and clock gates reached from the port."""
    pins_of = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance].append((pin, net))
    start = [net for net, connections in nets.items() if ("PIN", clock_port) in connections]
    if len(start) != 1:
        fail(f"port {clock_port} is on {len(start)} nets")
    cells, clock_nets = set(), set(start)
    queue = list(start)
    while queue:
        net = queue.pop()
        for instance, pin in nets[net]:
            if instance == "PIN" or instance in cells:
                continue
            master = components[instance][0]
            pins = directions.get(master, {})
            inputs = [name for name, direction in pins.items() if direction == "INPUT"]
            if not (len(inputs) == 1 or CLOCK_GATE.search(master)):
                continue
            cells.add(instance)
            for other_pin, other_net in pins_of[instance]:
                if pins.get(other_pin) == "OUTPUT" and other_net not in clock_nets:
                    clock_nets.add(other_net)
                    queue.append(other_net)
    return cells, clock_nets


def assign_units(components, nets, clock_cells, clock_nets, skipped):
    """Unit of every standard cell: by name, else by the majority of its assigned neighbours, wave by wave."""
    unit = {}
    for name in components:
        if name in clock_cells or name in skipped:
            continue
        head = head_of(name)
        if head in UNITS or head in WRAPPERS:
            unit[name] = head
    named = len(unit)

    neighbours = collections.defaultdict(set)
    for net, connections in nets.items():
        if net in clock_nets or len(connections) > MAX_PINS:
            continue
        cells = [instance for instance, _ in connections
                 if instance != "PIN" and instance not in clock_cells and instance not in skipped]
        for cell in cells:
            neighbours[cell].update(cells)

    waves = []
    open_cells = {name for name in neighbours if name not in unit}
    while open_cells:
        found = {}
        for cell in open_cells:
            votes = collections.Counter(unit[other] for other in neighbours[cell] if other in unit and other != cell)
            if votes:
                found[cell] = max(votes.items(), key=lambda item: (item[1], -class_order(item[0])))[0]
        if not found:
            break
        unit.update(found)
        open_cells -= found.keys()
        waves.append(len(found))
    return unit, named, waves


def class_order(key):
    return UNITS.index(key) if key in UNITS else len(UNITS) + WRAPPERS.index(key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--table", help="write each cell's class here")
    args = parser.parse_args()

    for path in [args.def_file] + args.lefs:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Read the views and the layout
    sizes, directions = read_lefs(args.lefs)
    say(f"{len(sizes)} masters from {len(args.lefs)} LEF files")
    say(f"reading {args.def_file}")
    per_um, die, components, nets = read_def(args.def_file)
    say(f"{len(components)} components, {len(nets)} nets, die {die.width() / per_um:.2f} x {die.height() / per_um:.2f} um")
    missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if missing:
        fail(f"masters in no LEF: {' '.join(missing[:5])}")

    # Sort the cells: fill, macros, clock tree, then the units
    fill = {name for name, (master, _, _, _) in components.items() if FILL.search(master)}
    macros = {name for name, (master, _, _, _) in components.items() if master.startswith("RM_")}
    clock_cells, clock_nets = trace_clock(components, nets, directions, args.clock)
    say(f"{len(fill)} fill cells, {len(macros)} macros, clock tree of {len(clock_cells)} cells on {len(clock_nets)} nets")
    unit, named, waves = assign_units(components, nets, clock_cells, clock_nets, macros | fill)
    say(f"{named} cells named by unit, then {sum(waves)} assigned in {len(waves)} waves ({', '.join(map(str, waves))})")

    # A spare gate is in use once its output drives a pin, and a spare flop once its D pin
    # leaves the spare tie cell, since the clock and the chain join every one
    joined = set()
    for connections in nets.values():
        for instance, pin in connections:
            if not SPARE.match(instance):
                continue
            master = components.get(instance, ("",))[0]
            if master.startswith("sg13g2_sdf"):
                used = pin == "D" and any(
                    not SPARE.match(other) or (directions.get(components.get(other, ("",))[0], {}).get(other_pin) == "OUTPUT"
                                               and not components[other][0].startswith("sg13g2_tie"))
                    for other, other_pin in connections if other != instance)
            else:
                used = directions.get(master, {}).get(pin) == "OUTPUT" and len(connections) > 1 \
                    and not master.startswith("sg13g2_tie")
            if used:
                joined.add(instance)

    classes = {}
    for name, (master, _, _, _) in components.items():
        if name in fill or name in macros:
            continue
        if SPARE.match(name):
            classes[name] = "spare_used" if name in joined else "spare"
        elif name in clock_cells:
            classes[name] = "clock"
        elif REPAIR.match(name):
            classes[name] = "repair"
        elif name not in unit:
            classes[name] = "other"
        elif unit[name] in WRAPPERS:
            classes[name] = "wrappers"
        else:
            classes[name] = unit[name]
    counts = collections.Counter(classes.values())
    for key, text, _ in CLASSES:
        say(f"  {text:<28} {counts[key]:6d}")
    if args.table:
        Path(args.table).write_text("".join(f"{name} {classes[name]} {unit.get(name, '-')}\n" for name in sorted(classes)))
        say(f"cell classes written to {args.table}")

    # Build a layout with a layer per class
    layout = db.Layout()
    layout.dbu = 1.0 / per_um
    top = layout.create_cell("rxfe_units")
    layer_of = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(CLASSES)}
    macro_layer = layout.layer(100, 0)
    label_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)

    def footprint(master, x, y, orient):
        width, height = (round(value * per_um) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    for name, key in classes.items():
        top.shapes(layer_of[key]).insert(footprint(*components[name]))

    # Label the macros with their role
    text_generator = db.TextGenerator.default_generator()
    for name in sorted(macros):
        box = footprint(*components[name])
        top.shapes(macro_layer).insert(box)
        label = text_generator.text(MACRO_LABELS.get(head_of(name), head_of(name)), layout.dbu, 50.0)
        label.move(box.center().x - label.bbox().center().x, box.center().y - label.bbox().center().y)
        top.shapes(label_layer).insert(label)
    top.shapes(die_layer).insert(die)

    # Draw the legend to the right of the die
    swatch = 60 * per_um
    pitch = die.height() // len(CLASSES)
    left = die.right + 80 * per_um
    shown = [(key, text) for key, text, _ in CLASSES if counts[key]]
    for index, (key, text) in enumerate(shown):
        bottom = die.top - (index + 1) * pitch + (pitch - swatch) // 2
        top.shapes(layer_of[key]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        if key == "other":
            top.shapes(die_layer).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        words = text_generator.text(text, layout.dbu, 55.0)
        words.move(left + swatch + 30 * per_um - words.bbox().left, bottom + swatch // 2 - words.bbox().center().y)
        top.shapes(label_layer).insert(words)

    # Draw it
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill_colour, frame_colour, pattern=0):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = fill_colour
        node.frame_color = frame_colour
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    # Draw the macros first; later layers lie on top
    show(macro_layer, MACRO_FILL, 0x404040)
    for key in DRAW_ORDER:
        colour = next(colour for name, _, colour in CLASSES if name == key)
        show(layer_of[key], colour, colour)
    show(die_layer, 0xFFFFFF, 0x000000, 1)
    show(label_layer, 0x000000, 0x000000)

    box = top.bbox().enlarged(20 * per_um, 20 * per_um)
    view.zoom_box(db.DBox(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.image, args.width, height, 1, 1, 0, box.to_dtype(layout.dbu), False)
    say(f"picture {args.image}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
