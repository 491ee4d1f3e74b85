#!/usr/bin/env python3
"""The LEF comparison's bad case: a copy of a LEF with the shapes of one pin (tile_valid by default)
moved by one site (0.48 um) along the edge. Usage: generate.py BASE.lef OUT.lef [PIN]."""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    pin = sys.argv[3] if len(sys.argv) > 3 else "tile_valid"
    lines = open(source).read().split("\n")
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {pin}":
            inside = True
        elif inside and line.strip() == f"END {pin}":
            inside = False
        elif inside and line.strip().startswith("RECT"):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            x0, y0, x1, y1 = numbers
            # a pin reaches into the block across its edge, so its narrow side runs along the edge
            vertical_edge = x1 - x0 > y1 - y0
            if vertical_edge:
                y0, y1 = y0 + 0.48, y1 + 0.48
            else:
                x0, x1 = x0 + 0.48, x1 + 0.48
            indent = line[: len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"
            moved += 1
    if not moved:
        sys.exit(f"no shape of pin {pin} in {source}")
    open(target, "w").write("\n".join(lines))
    print(f"{target}: {moved} shapes of {pin} moved by 0.48 um")


if __name__ == "__main__":
    main()
