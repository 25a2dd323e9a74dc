#!/usr/bin/env python3
# Design description of the patched sources

import argparse
import json
import sys
from pathlib import Path


def fail(cause):
    print(f"eco_design: FAIL ({cause})")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Point design.json of a patched copy at the copy's files.")
parser.add_argument("--copy", required=True, help="folder that holds the patched copy and its design.json")
parser.add_argument("--folders", nargs="+", required=True, help="folders of the project that the copy holds")
parser.add_argument("--out", required=True, help="design description to write")
args = parser.parse_args()

copy = Path(args.copy)
source = copy / "design.json"
if not source.is_file():
    fail(f"missing {source}")
try:
    design = json.loads(source.read_text())
except json.JSONDecodeError as error:
    fail(f"cannot read {source}: {error}")

# Move every path under a copied folder into the copy; the rest (the bench's
# case folders, the model, the flow) stays the project's own
prefixes = tuple(f"{folder.rstrip('/')}/" for folder in args.folders)
moved = []


def relocate(value):
    if isinstance(value, str) and value.startswith(prefixes):
        path = f"{copy}/{value}"
        moved.append(path)
        return path
    if isinstance(value, list):
        return [relocate(item) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item) for key, item in value.items()}
    return value


patched = relocate(design)
missing = [path for path in moved if not Path(path).exists()]
if missing:
    fail(f"the copy lacks {', '.join(missing)}")
if not moved:
    fail(f"no path of {source} lies under {', '.join(prefixes)}")

Path(args.out).write_text(json.dumps(patched, indent=2) + "\n")
print(f"eco_design: {len(moved)} paths point into {copy}, written {args.out}")
