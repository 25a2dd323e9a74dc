#!/usr/bin/env python3
# SRAM clock-pin power by counted state

import argparse
import re
import sys
from pathlib import Path

CHECK = "sram-power"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SIGNALS = ("MEN", "WEN", "REN")
STATES = range(8)
CAPACITANCE_PF = {"pf": 1.0, "ff": 1e-3}
VOLTAGE_V = {"1V": 1.0, "1mV": 1e-3}


def fail(cause):
    print(f"{CHECK}: FAIL ({cause})", flush=True)
    sys.exit(1)


def label(state):
    """A state {MEN, WEN, REN} as three bits, such as 101 for a read."""
    return f"{state:03b}"


# Liberty reader

PUNCTUATION = set("(){}:;,")
# A word may hold a bit range, such as A_ADDR[8:0]
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|(?:[^\s(){}:;,"\[]|\[[^\]\s]*\])+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.groups = []
        self.simple = {}
        self.complex = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(path, text):
    """Words, strings and punctuation of a Liberty file, with their line numbers."""
    found = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line} cannot be read at {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            found.append((word, line))
        line += word.count("\n")
        position = match.end()
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    """The library group of a Liberty file; anything outside its grammar fails."""
    words = tokens(path, Path(path).read_text())
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(words):
            fail(f"{path} ends inside a group")
        word, line = words[index]
        if expected is not None and word != expected:
            fail(f"{path}:{line} has {word!r} where {expected!r} belongs")
        index += 1
        return word, line

    def arguments():
        values = []
        take("(")
        while index < len(words) and words[index][0] != ")":
            word, line = take()
            if word == ",":
                continue
            if word in PUNCTUATION:
                fail(f"{path}:{line} has {word!r} in an argument list")
            values.append(unquote(word))
        take(")")
        return values

    def body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            if not re.match(r"^[A-Za-z_]\w*$", name):
                fail(f"{path}:{line} has {name!r} where a statement belongs")
            following = words[index][0] if index < len(words) else ""
            if following == ":":
                take(":")
                value, value_line = take()
                if value in PUNCTUATION:
                    fail(f"{path}:{line} gives {name} no value")
                # The kit ends some attributes with the line instead of a semicolon
                if index < len(words) and words[index][1] == value_line:
                    take(";")
                elif index < len(words) and words[index][0] == ";":
                    take(";")
                group.simple[name] = unquote(value)
            elif following == "(":
                values = arguments()
                after, after_line = take()
                if after == ";":
                    group.complex.append((name, values))
                elif after == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    fail(f"{path}:{after_line} has {after!r} after {name}(...)")
            else:
                fail(f"{path}:{line} has {name} without a value or a group")

    kind, line = take()
    if kind != "library":
        fail(f"{path}:{line} does not begin with a library group")
    library = Group(kind, arguments())
    take("{")
    body(library)
    if index != len(words):
        fail(f"{path}:{words[index][1]} has text after the library group")
    return library


def energy_unit_pj(path, library):
    """Internal power is in capacitive_load_unit times voltage_unit squared."""
    capacitance = [values for name, values in library.complex if name == "capacitive_load_unit"]
    voltage = library.simple.get("voltage_unit")
    if len(capacitance) != 1 or len(capacitance[0]) != 2 or capacitance[0][1].lower() not in CAPACITANCE_PF:
        fail(f"{path} has no capacitive_load_unit in pf or ff")
    if voltage not in VOLTAGE_V:
        fail(f"{path} has voltage_unit {voltage}, not 1V or 1mV")
    return float(capacitance[0][0]) * CAPACITANCE_PF[capacitance[0][1].lower()] * VOLTAGE_V[voltage] ** 2


def when_state(path, pin, when, port):
    """The state {MEN, WEN, REN} that a when condition names, as an index 0 to 7."""
    bits = {}
    for literal in re.split(r"\s*[&*]\s*", when.strip()):
        match = re.match(r"^(!?)\s*(\w+)$", literal)
        if not match:
            fail(f"{path}: {pin} has the when condition \"{when}\", not a product of {port} pins")
        name = match.group(2)
        signal = name[len(port) + 1:] if name.startswith(port + "_") else None
        if signal not in SIGNALS or signal in bits:
            fail(f"{path}: {pin} has the when condition \"{when}\", which names {name}")
        bits[signal] = 0 if match.group(1) else 1
    if len(bits) != 3:
        fail(f"{path}: {pin} has the when condition \"{when}\", which leaves out a pin")
    return bits["MEN"] * 4 + bits["WEN"] * 2 + bits["REN"]


def scalar(path, pin, entry, kind):
    tables = entry.children(kind)
    if len(tables) != 1:
        fail(f"{path}: {pin} has {len(tables)} {kind} tables in one internal_power entry, not one")
    values = [arguments for name, arguments in tables[0].complex if name == "values"]
    if tables[0].arguments != ["scalar"] or len(values) != 1 or len(values[0]) != 1:
        fail(f"{path}: {pin} has a {kind} table that is not a scalar")
    try:
        return float(values[0][0])
    except ValueError:
        fail(f"{path}: {pin} has the {kind} value {values[0][0]!r}")


def clock_energies(path):
    """Cell name and, for each clock pin, the energy of one cycle in each state (pJ).

    The power engine prices each transition of a pin at the mean of its rise and fall
    energies, and a clock makes two transitions a cycle, so a cycle costs rise plus fall.
    """
    library = read_liberty(path)
    unit = energy_unit_pj(path, library)
    cells = library.children("cell")
    if len(cells) != 1 or len(cells[0].arguments) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    ports = {}
    for pin in cell.children("pin"):
        if pin.simple.get("clock") != "true":
            continue
        if len(pin.arguments) != 1:
            fail(f"{path}: a clock pin group names {pin.arguments}")
        name = pin.arguments[0]
        if not name.endswith("_CLK"):
            fail(f"{path}: clock pin {name} does not end in _CLK")
        port = name[:-len("_CLK")]
        energies = {}
        entries = pin.children("internal_power")
        for entry in entries:
            if "when" not in entry.simple:
                fail(f"{path}: {name} has an internal_power entry without a when condition")
            state = when_state(path, name, entry.simple["when"], port)
            if state in energies:
                fail(f"{path}: {name} has two entries for state {label(state)}")
            energies[state] = (scalar(path, name, entry, "rise_power") + scalar(path, name, entry, "fall_power")) * unit
        absent = [label(state) for state in STATES if state not in energies]
        if absent:
            fail(f"{path}: {name} has no entry for the states {', '.join(absent)} of {port}_MEN, _WEN, _REN")
        ports[port] = energies
    if not ports:
        fail(f"{path}: {cell.arguments[0]} has no clock pin")
    return cell.arguments[0], ports


# Simulation counts and sign-off's table

def read_counts(path, scope):
    """Edges by state of every macro port, from the STATECOUNT lines of a simulation log."""
    counts = {}
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("STATECOUNT"):
            continue
        fields = line.split()
        if len(fields) != 13 or not all(field.isdigit() for field in fields[4:]):
            fail(f"{path}:{number} is not a STATECOUNT line: {line}")
        counter, cell, port = fields[1:4]
        instance = counter.rsplit(".", 1)[0]
        if not instance.startswith(scope + "."):
            fail(f"{path}:{number} counts {instance}, outside the scope {scope}")
        instance = instance[len(scope) + 1:]
        if (instance, port) in counts:
            fail(f"{path}:{number} counts port {port} of {instance} twice")
        if cells.setdefault(instance, cell) != cell:
            fail(f"{path}:{number} gives {instance} the cell {cell}, after {cells[instance]}")
        numbers = [int(field) for field in fields[4:]]
        counts[(instance, port)] = (numbers[:8], numbers[8])
    if not counts:
        fail(f"no STATECOUNT line in {path}")
    return counts, cells


def read_signoff(path):
    """Total power of each SRAM (cells RM_*) in sign-off's instance table, and of every instance, in W."""
    rows = {}
    total = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} starts with {header}, not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number} has {len(fields)} fields")
            try:
                power = float(fields[5])
            except ValueError:
                fail(f"{path}:{number} has the total {fields[5]!r}")
            total += power
            if fields[1].startswith("RM_"):
                rows[fields[0]] = (fields[1], power)
    if not rows:
        fail(f"{path} has no SRAM row (cell RM_*)")
    return rows, total


def independent_energy(states, energies):
    """Energy of the same edges with the three pins taken as independent, as the power engine weights a when condition."""
    edges = sum(states)
    share = [sum(states[state] for state in STATES if state >> bit & 1) / edges for bit in (2, 1, 0)]
    total = 0.0
    for state in STATES:
        weight = 1.0
        for position, bit in enumerate((2, 1, 0)):
            weight *= share[position] if state >> bit & 1 else 1.0 - share[position]
        total += weight * edges * energies[state]
    return total


def main():
    parser = argparse.ArgumentParser(description="SRAM clock-pin power by counted state, beside sign-off's")
    parser.add_argument("--log", required=True, help="simulation log with STATECOUNT lines")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of each SRAM")
    parser.add_argument("--signoff", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--scope", default="rxfe_tb.dut", help="the design's instance in the bench")
    parser.add_argument("--aim-mw", type=float, required=True, help="aim for the workload power in mW")
    args = parser.parse_args()

    for path in [args.log, args.signoff, *args.liberty]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Read the clock-pin energies of each SRAM
    libraries = {}
    for path in args.liberty:
        cell, ports = clock_energies(path)
        if cell in libraries:
            fail(f"{path} gives {cell} a second time")
        libraries[cell] = ports
        summary = ", ".join(f"{port} {max(energies.values()):.4f}" for port, energies in ports.items())
        print(f"{CHECK}: {cell}: 8 states on each clock pin, highest pJ a cycle {summary}", flush=True)

    # Read the counted states and sign-off's rows
    counts, cells = read_counts(args.log, args.scope)
    signoff, workload = read_signoff(args.signoff)
    print(f"{CHECK}: {len(counts)} ports of {len(cells)} SRAMs counted in {args.log}, "
          f"{len(signoff)} SRAMs in {args.signoff}", flush=True)

    # Check that every port of every macro was counted over the same edges
    for instance, cell in cells.items():
        if cell not in libraries:
            fail(f"{instance} is a {cell}, which no Liberty file given describes")
        absent = [port for port in libraries[cell] if (instance, port) not in counts]
        if absent:
            fail(f"the log has no count of port {', '.join(absent)} of {instance}")
    for (instance, port), (states, unknown) in counts.items():
        if port not in libraries[cells[instance]]:
            fail(f"{instance} has no clock pin {port}_CLK in its Liberty")
        if unknown:
            fail(f"{unknown} edges of {instance} port {port} saw an unknown MEN, WEN or REN")
    edges = {sum(states) for states, _ in counts.values()}
    if len(edges) != 1 or 0 in edges:
        fail(f"the ports were counted over {sorted(edges)} edges, not one number of edges of one clock")
    edges = edges.pop()
    seconds = edges * args.period_ns * 1e-9
    if sorted(cells) != sorted(signoff):
        fail(f"the counted SRAMs {sorted(cells)} differ from sign-off's {sorted(signoff)}")
    for instance, (cell, _) in signoff.items():
        if cells[instance] != cell:
            fail(f"sign-off gives {instance} the cell {cell}, the simulation {cells[instance]}")
    print(f"{CHECK}: {edges} edges at {args.period_ns} ns, {seconds * 1e6:.3f} us", flush=True)

    # Price every port's edges by state
    counted = {}
    independent = {}
    for (instance, port), (states, _) in sorted(counts.items()):
        energies = libraries[cells[instance]][port]
        energy = sum(states[state] * energies[state] for state in STATES)
        milliwatts = energy * 1e-12 / seconds * 1e3
        counted[instance] = counted.get(instance, 0.0) + milliwatts
        independent[instance] = independent.get(instance, 0.0) + independent_energy(states, energies) * 1e-12 / seconds * 1e3
        seen = ", ".join(f"{label(state)} {states[state]}" for state in STATES if states[state])
        print(f"{CHECK}:   {instance} {port}: {seen}: {milliwatts:.3f} mW", flush=True)

    # Compare with sign-off, macro by macro
    print(f"{CHECK}: {'SRAM (mW)':<24} {'counted':>9} {'sign-off':>9} {'difference':>19} {'pins independent':>17}")
    for instance in sorted(counted):
        theirs = signoff[instance][1] * 1e3
        difference = theirs - counted[instance]
        shown = f"{difference:+.3f}"
        if counted[instance]:
            shown += f" ({100.0 * difference / counted[instance]:+.1f}%)"
        print(f"{CHECK}: {instance:<24} {counted[instance]:>9.3f} {theirs:>9.3f} {shown:>19} "
              f"{independent[instance]:>17.3f}")
    counted_total = sum(counted.values())
    signoff_total = sum(power for _, power in signoff.values()) * 1e3
    independent_total = sum(independent.values())
    difference = signoff_total - counted_total
    if counted_total <= 0.0:
        fail(f"the counted SRAM total is {counted_total:.3f} mW")
    share = 100.0 * difference / counted_total
    shown = f"{difference:+.3f} ({share:+.1f}%)"
    print(f"{CHECK}: {'total':<24} {counted_total:>9.3f} {signoff_total:>9.3f} {shown:>19} {independent_total:>17.3f}")

    # Hold the workload to its aim with each SRAM at the larger of the two figures
    workload_mw = workload * 1e3
    raised = sum(max(0.0, counted[instance] - signoff[instance][1] * 1e3) for instance in counted)
    held = workload_mw + raised
    print(f"{CHECK}: workload {workload_mw:.3f} mW in {args.signoff}, {held:.3f} mW with each SRAM at the larger "
          f"of its two figures (+{raised:.3f} mW)", flush=True)
    if held > args.aim_mw:
        fail(f"{held:.3f} mW with the counted SRAM states, over the aim of at most {args.aim_mw:g} mW")
    print(f"{CHECK}: PASS ({held:.3f} mW with the counted SRAM states, aim at most {args.aim_mw:g} mW)")


if __name__ == "__main__":
    main()
