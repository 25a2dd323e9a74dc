#!/usr/bin/env python3
"""Copy a source file without its concurrent assertions."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    kept, dropped, inside = [], 0, False
    for line in open(source):
        if not inside and re.match(r"\s*\w+\s*:\s*assert\s+property\b", line):
            inside = True
            dropped += 1
        if inside:
            if re.search(r"\$error\(.*\)\s*;\s*$", line):
                inside = False
            continue
        kept.append(line)
    if inside:
        sys.exit(f"strip_assertions: {source} ends inside an assertion")
    if dropped == 0:
        sys.exit(f"strip_assertions: no concurrent assertion found in {source}")
    open(target, "w").writelines(kept)
    print(f"strip_assertions: {dropped} concurrent assertions left out of {target}")


if __name__ == "__main__":
    main()
