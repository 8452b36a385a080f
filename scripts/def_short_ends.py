#!/usr/bin/env python3
"""Fold the short end segments of routed wires into their neighbours, for streaming.

The router ends some wires with a segment a few nm long and no extension, for
example ( 57000 * ) ( 56997 * 0 ). KLayout's DEF reader joins such a wire into
one path with the short segment's end style, which cuts the half-width
extension off the segment before it, and warns "Joining path ... short-edged
begin or end segments". The folded DEF leaves the last point out. The segment
before it keeps its extension of half the wire width, which covers the short
segment whatever its direction, so the drawn metal is the same as the
database's. Only a last point of a path, with extension 0, reached from a
point on the same layer by at most MAX_LENGTH database units along one axis,
is folded. Usage: def_short_ends.py IN.def OUT.def
"""

import re
import sys

# Half the narrowest routing width of the kit (M2 and M3, 18 nm), in DEF units
# of 1/1000 um.
MAX_LENGTH = 9

POINT_PAIR = re.compile(
    r"\(\s*(\S+)\s+(\S+)\s*\)(\s+)\(\s*(\S+)\s+(\S+)\s+0\s*\)(?=\s*(;|NEW\b|\+))"
)


def fold(text):
    folded = 0
    kept = 0

    def replace(match):
        nonlocal folded, kept
        x1, y1, space, x2, y2 = match.group(1, 2, 3, 4, 5)
        length = None
        if y2 == "*" and x2 != "*" and x1 != "*":
            length = abs(int(x2) - int(x1))
        elif x2 == "*" and y2 != "*" and y1 != "*":
            length = abs(int(y2) - int(y1))
        if length is not None and length <= MAX_LENGTH:
            folded += 1
            return f"( {x1} {y1} )"
        kept += 1
        return match.group(0)

    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = POINT_PAIR.sub(replace, text[start:end])
    return text[:start] + nets + text[end:], folded, kept


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    if "\nNETS " not in text or "\nEND NETS" not in text:
        print(f"def_short_ends: no NETS section in {source}")
        return 1
    text, folded, kept = fold(text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"def_short_ends: {folded} short end segments folded, {kept} end segments with extension 0 kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
