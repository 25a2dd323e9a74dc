#!/usr/bin/env python3
# Metal fill rules at the kit's limits

import argparse
import json
import sys


def fail(message):
    print(f"fill_rules: FAIL ({message})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the platform's fill rules (JSON)")
    parser.add_argument("--kit", required=True, help="the kit's DRC rule values (JSON)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.platform) as stream:
        rules = json.load(stream)
    with open(args.kit) as stream:
        kit = json.load(stream).get("drc_rules", {})
    try:
        to_metal = float(kit["MFil_c"])
        to_fill = float(kit["MFil_b"])
        widest = float(kit["MFil_a2"])
        narrowest = float(kit["MFil_a1"])
        smallest = float(kit["MFil_a"])
    except KeyError as missing:
        fail(f"no rule {missing} in {args.kit}")

    # Offer squares of the widest fill first, then strips down to the smallest
    # legal shape, so that narrow gaps between wires take fill too
    sizes = [(widest, widest), (narrowest, widest), (narrowest, 1.5 * narrowest), (narrowest, smallest / narrowest)]
    changed = []
    for name, layer in rules["layers"].items():
        if not name.startswith("Metal"):
            continue
        shape = layer["non-opc"]
        upright = shape["width"][0] < shape["height"][0]
        shape["width"] = [short if upright else long for short, long in sizes]
        shape["height"] = [long if upright else short for short, long in sizes]
        shape["space_to_non_fill"] = to_metal
        shape["space_to_fill"] = to_fill
        changed.append(name)
    if not changed:
        fail(f"no Metal layer in {args.platform}")

    with open(args.out, "w") as stream:
        json.dump(rules, stream, indent=2)
    print(f"fill_rules: {', '.join(changed)} at {to_metal} um from metal and {to_fill} um apart, "
          f"shapes {', '.join(f'{short:g} x {long:g}' for short, long in sizes)} um, wrote {args.out}")


if __name__ == "__main__":
    main()
