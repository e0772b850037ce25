#!/usr/bin/env python3
"""Cut a level's blocked area out of the obstructions of its abstract.

The abstract writer obstructs the whole bounding box on every layer. A level
with a blocked area (the top's north-east quarter) puts no cell, wire or
strap there, so each obstruction that covers the whole box is written again
as the rectangles of the box less that area, and the block's neighbour may
use it. Usage: lef_outline.py LEF CONFIG, where CONFIG sets blocked_area and
die_size in the flow's Tcl form.
"""
import re
import sys


def setting(text, name):
    found = re.search(r"^set\s+%s\s+\{([^}]*)\}" % name, text, re.M)
    if not found:
        sys.exit("lef_outline: %s is not set in the configuration" % name)
    return [float(value) for value in found.group(1).split()]


def main():
    lef_path, config_path = sys.argv[1:3]
    config = open(config_path).read()
    width, height = setting(config, "die_size")
    x0, y0, x1, y1 = setting(config, "blocked_area")
    if not (0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height):
        sys.exit("lef_outline: blocked area %s lies outside the die" % [x0, y0, x1, y1])
    # The box less the blocked area, as up to four rectangles
    pieces = [
        (0, 0, width, y0),
        (0, y1, width, height),
        (0, y0, x0, y1),
        (x1, y0, width, y1),
    ]
    pieces = [p for p in pieces if p[2] > p[0] and p[3] > p[1]]

    def fmt(value):
        return ("%.4f" % value).rstrip("0").rstrip(".")

    full = re.compile(r"^(\s*)RECT\s+0\s+0\s+%s\s+%s\s*;\s*$" % (re.escape(fmt(width)), re.escape(fmt(height))))
    lines = open(lef_path).read().split("\n")
    out, in_obs, cut = [], False, 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = full.match(line) if in_obs else None
        if match:
            cut += 1
            for piece in pieces:
                out.append("%sRECT  %s ;" % (match.group(1), " ".join(fmt(v) for v in piece)))
        else:
            out.append(line)
    if cut == 0:
        sys.exit("lef_outline: no obstruction over the whole box in %s" % lef_path)
    open(lef_path, "w").write("\n".join(out))
    print("lef_outline: %d obstructions cut to %d rectangles outside %s" % (cut, len(pieces), [x0, y0, x1, y1]))


if __name__ == "__main__":
    main()
