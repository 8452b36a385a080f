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
is folded. A wire of one such segment alone is lost by the reader altogether
(run top-6), so it is written as the rectangle that it covers.
Usage: def_short_ends.py IN.def OUT.def
"""

import re
import sys

# Half the narrowest routing width of the kit (M2 and M3, 18 nm), in DEF units
# of 1/1000 um.
MAX_LENGTH = 9

POINT_PAIR = re.compile(
    r"\(\s*(\S+)\s+(\S+)\s*\)(\s+)\(\s*(\S+)\s+(\S+)\s+0\s*\)(?=\s*(;|NEW\b|\+))"
)


# Half widths of the routing layers, in DEF units.
HALF_WIDTH = {"M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}

# A wire that starts at the pair: the layer name right before it.
WIRE_START = re.compile(r"(?:NEW|ROUTED)\s+(\S+)\s*$")


def fold(text):
    folded = 0
    drawn = 0
    kept = 0

    def replace(match):
        nonlocal folded, drawn, kept
        x1, y1, space, x2, y2 = match.group(1, 2, 3, 4, 5)
        length = None
        if y2 == "*" and x2 != "*" and x1 != "*":
            axis, step = "x", int(x2) - int(x1)
        elif x2 == "*" and y2 != "*" and y1 != "*":
            axis, step = "y", int(y2) - int(y1)
        else:
            axis, step = None, None
        if step is not None:
            length = abs(step)
        if length is None or length > MAX_LENGTH:
            kept += 1
            return match.group(0)
        start = WIRE_START.search(match.string, max(0, match.start() - 40), match.start())
        if start is None:
            # The last segment of a longer wire: the extension of the segment
            # before it covers it.
            folded += 1
            return f"( {x1} {y1} )"
        # A wire of this one short segment: drawn as the rectangle it covers,
        # the start extended by half the width and the end not at all.
        half = HALF_WIDTH.get(start.group(1))
        if half is None:
            kept += 1
            return match.group(0)
        low, high = (-half, step) if step > 0 else (step, half)
        box = (low, -half, high, half) if axis == "x" else (-half, low, half, high)
        drawn += 1
        return f"( {x1} {y1} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"

    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = POINT_PAIR.sub(replace, text[start:end])
    return text[:start] + nets + text[end:], folded, drawn, kept


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    if "\nNETS " not in text or "\nEND NETS" not in text:
        print(f"def_short_ends: no NETS section in {source}")
        return 1
    text, folded, drawn, kept = fold(text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"def_short_ends: {folded} short end segments folded, {drawn} one-segment wires drawn as rectangles, "
          f"{kept} end segments with extension 0 kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
