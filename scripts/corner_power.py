#!/usr/bin/env python3
# Workload power by corner

import argparse
import json
import re
import sys
from pathlib import Path

# Supply in V and temperature in C of each corner
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
FIGURES = ("internal_mw", "switching_mw", "leakage_mw", "total_mw")


def fail(cause):
    print(f"corner_power: FAIL ({cause})", flush=True)
    sys.exit(1)


def read_figures(path):
    if not path.is_file():
        fail(f"missing {path}")
    figures = {}
    libraries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] in FIGURES:
            figures[fields[0]] = float(fields[1])
        elif len(fields) == 2 and fields[0] == "library":
            libraries.append(Path(fields[1]))
        elif len(fields) != 2 or fields[0] != "corner":
            fail(f"{path}:{number} is not a figure: {line}")
    missing = [name for name in FIGURES if name not in figures]
    if missing or not libraries:
        fail(f"{path} lacks {', '.join(missing) or 'its libraries'}")
    return figures, libraries


def nominal(library):
    """Supply and temperature that a Liberty file's header gives."""
    values = {}
    with open(library) as handle:
        for line in handle:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
            if len(values) == 2:
                return values["voltage"], values["temperature"]
    fail(f"no nominal supply and temperature in {library}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run whose activity was used")
    parser.add_argument("--tolerance", type=float, required=True, help="percent, typical total against sign-off's")
    args = parser.parse_args()

    # Read each corner's figures and note the libraries made for other conditions
    rows = []
    for corner in args.corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
        figures, libraries = read_figures(Path(args.folder) / corner / "figures.txt")
        supply, temperature = CORNERS[corner]
        others = []
        for library in libraries:
            library_supply, library_temperature = nominal(library)
            if abs(library_supply - supply) > 1e-6 or abs(library_temperature - temperature) > 1e-6:
                others.append(f"{library.name} at {library_supply:g} V, {library_temperature:g} C")
        for other in others:
            print(f"corner_power: {corner} is an estimate, {other}")
        rows.append((corner, figures, bool(others)))

    print(f"{'corner':<8} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}  (mW)")
    for corner, figures, estimate in rows:
        print(f"{corner:<8} " + " ".join(f"{figures[name]:10.4f}" for name in FIGURES) + ("  estimate" if estimate else ""))

    # Hold the typical corner to sign-off's own figure
    typical = [figures for corner, figures, _ in rows if corner == "typ"]
    if not typical:
        fail("no typical corner to compare with sign-off")
    try:
        signoff = json.loads(Path(args.signoff).read_text())["figures"]
        reference = float(signoff["power_mw"])
        reference_leakage = float(signoff["leakage_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power figure in {args.signoff}: {error}")
    difference = 100.0 * (typical[0]["total_mw"] - reference) / reference
    print(f"corner_power: typical {typical[0]['total_mw']:.3f} mW (leakage {typical[0]['leakage_mw']:.4f}), "
          f"sign-off {reference:.3f} mW (leakage {reference_leakage:.4f}), {difference:+.3f}%")
    if abs(difference) > args.tolerance:
        fail(f"the typical corner differs from sign-off's {reference:.3f} mW by {difference:+.3f}%, "
             f"beyond {args.tolerance}%")
    print(f"corner_power: PASS (typical within {args.tolerance}% of sign-off)")


if __name__ == "__main__":
    main()
