#!/usr/bin/env python3
"""M5 signal wires and M4/M5 and M5/M6 vias of a DEF's NETS section, one box a line in DEF units."""
import re
import sys

HALF_WIDTH = 0.012
VIA_HALF = 0.04


def main(path):
    units = 1000
    in_nets = False
    layer = None
    point = None
    out = sys.stdout
    token_re = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            for match in token_re.finditer(line):
                x, y, word = match.groups()
                if word is not None:
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer, point = None, None
                    elif re.fullmatch(r"M\d+", word) and layer is None:
                        layer = word
                    elif layer is not None and point is not None:
                        cut = re.search(r"(\d)_?(\d)", word)
                        if cut and int(cut.group(2)) == int(cut.group(1)) + 1:
                            lower, upper = "M" + cut.group(1), "M" + cut.group(2)
                            if "M5" in (lower, upper):
                                half = VIA_HALF * units
                                out.write("%d %d %d %d\n" % (point[0] - half, point[1] - half,
                                                             point[0] + half, point[1] + half))
                            layer = upper if layer == lower else lower
                    continue
                if point is None:
                    point = (int(x), int(y))
                    continue
                nx = point[0] if x == "*" else int(x)
                ny = point[1] if y == "*" else int(y)
                if layer == "M5":
                    half = HALF_WIDTH * units
                    out.write("%d %d %d %d\n" % (min(point[0], nx) - half, min(point[1], ny) - half,
                                                 max(point[0], nx) + half, max(point[1], ny) + half))
                point = (nx, ny)


if __name__ == "__main__":
    main(sys.argv[1])
