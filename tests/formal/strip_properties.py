#!/usr/bin/env python3
"""Copy a source file without its concurrent assertions and property declarations."""

import re
import sys

ASSERTION = re.compile(r"\b\w+\s*:\s*assert\s+property\s*\(")
DECLARATION = re.compile(r"^[ \t]*property\b.*?^[ \t]*endproperty\b", re.S | re.M)


def skip_string(text, at):
    at += 1
    while text[at] != '"':
        at += 2 if text[at] == "\\" else 1
    return at + 1


def statement_end(text, at):
    """Index after the ';' that ends the statement whose property list opens at text[at]."""
    depth = 0
    while at < len(text):
        char = text[at]
        if char == '"':
            at = skip_string(text, at)
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            return at + 1
        at += 1
    raise ValueError("source ends inside an assertion")


def blank(text, start, end):
    # Keep the line count, so that source locations in traces still point into the RTL
    return text[:start] + "\n" * text.count("\n", start, end) + text[end:]


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    declarations = 0
    while match := DECLARATION.search(text):
        text = blank(text, match.start(), match.end())
        declarations += 1
    assertions = 0
    while match := ASSERTION.search(text):
        try:
            end = statement_end(text, match.end() - 1)
        except (ValueError, IndexError):
            sys.exit(f"strip_properties: {source} ends inside an assertion")
        text = blank(text, match.start(), end)
        assertions += 1
    if assertions == 0:
        sys.exit(f"strip_properties: no concurrent assertion found in {source}")
    if re.search(r"\b(assert|assume|cover)\s+property\b", text):
        sys.exit(f"strip_properties: {source} has a concurrent property without a label")
    open(target, "w").write(text)
    print(f"strip_properties: {assertions} concurrent assertions and {declarations} property "
          f"declarations left out of {target}")


if __name__ == "__main__":
    main()
