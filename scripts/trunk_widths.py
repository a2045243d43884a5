#!/usr/bin/env python3
"""Wire segments of the nets that carry a non-default rule (the clock trunk) in a DEF, counted by width: at
the rule's width, or TAPER (the layer's default width). One line a net and a total.

usage: trunk_widths.py DEF
Fails on a DEF that cannot be read, that has no such net, or whose routing it cannot parse.
"""
import re
import sys


def fail(message):
    print(f"trunk widths                 FAIL  {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: trunk_widths.py DEF")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    start = text.find("\nNETS ")
    if start < 0:
        fail("no NETS section")
    section = text[start:text.find("\nEND NETS", start)]
    counts = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", section, re.S):
        name, body = match.groups()
        if "+ NONDEFAULTRULE" not in body:
            continue
        rule = tax = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
            if not points:
                fail(f"unparsed routing statement in {name}: {statement.strip()[:80]}")
            # a statement with one point is a via only
            if len(points) < 2:
                continue
            if "TAPER" in statement.split("(")[0]:
                tax += 1
            else:
                rule += 1
        counts[name] = (rule, tax)
    if not counts:
        fail(f"no net with a non-default rule in {sys.argv[1]}")
    for name, (rule, taper) in sorted(counts.items()):
        print(f"trunk widths {name:<40} {rule:5d} at the rule's width {taper:5d} at default width (TAPER)")
    print(f"trunk widths total: {len(counts)} nets, {sum(c[0] for c in counts.values())} segments at the rule's "
          f"width, {sum(c[1] for c in counts.values())} at default width")


if __name__ == "__main__":
    main()
