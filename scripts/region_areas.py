#!/usr/bin/env python3
"""Standard-cell area and density by region of a pdc_slice layout, from its DEF and the cells' LEF.

The regions follow the floorplan: the west margin (core edge to the first bank column), the
channel (between the two bank strips, across the bank block), the bank strips themselves (the
keep-out gaps between columns and any cells there), the east end (east of the bank block, up to the
top of the bank block, palettes excepted) and the band north of the bank block. The bank block is
found from the banks' placements in the DEF. Each region's free area is its area less the macros
in it; density is the cells' area over that free area. Filler and decap cells are left out.

With --around PATTERN (repeatable) it also gives, for each net whose name matches, the free area
of the rows within --radius um of its driver: the square's area less macros and cells.

Usage: region_areas.py DEF LEF [LEF...] [--bank MASTER] [--label TEXT] [--around PATTERN --radius R]
Exits 1 on a DEF without a die area, rows or banks, or a cell whose size no LEF gives.
"""
import argparse
import fnmatch
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for raw in open(path):
            fields = raw.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return sizes


def read_def(path, net_patterns=()):
    units = None
    die = None
    components = []
    drivers = {}
    in_components = False
    in_nets = False
    pending = ""
    for raw in open(path):
        line = raw.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
            if not net_patterns:
                break
        elif line.startswith("NETS") and net_patterns:
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets and line.startswith("- "):
            fields = line.split()
            name = fields[1].replace("\\", "")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in net_patterns):
                match = re.search(r"\( (\S+) (\S+) \)", line)
                if match and match.group(1) != "PIN":
                    drivers[name] = match.group(1)
        elif in_components:
            pending += " " + line
            if pending.rstrip().endswith(";"):
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", pending)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orient))
                pending = ""
    if die is None or not components:
        sys.exit(f"{path}: no die area or no placed components")
    return die, components, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--bank", default="RM_IHPSG13_1P_2048x64_c2_bm_bist")
    parser.add_argument("--label", default="")
    parser.add_argument("--around", action="append", default=[])
    parser.add_argument("--radius", type=float, default=50.0)
    args = parser.parse_args()
    sizes = lef_sizes(args.lefs)
    die, components, drivers = read_def(args.def_file, args.around)
    margin_x, margin_y = 20.16, 22.68
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    macros = []
    cells = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"no LEF gives the size of {master} ({name})")
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master.startswith("RM_IHPSG13"):
            macros.append((master, box))
        elif not re.search(r"fill|decap", master):
            cells.append((master, box))
    banks = [box for master, box in macros if master == args.bank]
    if not banks:
        sys.exit(f"{args.def_file}: no bank of {args.bank}")
    block = (min(b[0] for b in banks), min(b[1] for b in banks), max(b[2] for b in banks), max(b[3] for b in banks))
    lower_top = max(b[3] for b in banks if b[1] < (block[1] + block[3]) / 2)
    upper_bottom = min(b[1] for b in banks if b[1] >= (block[1] + block[3]) / 2)
    regions = [
        ("west margin", (core[0], core[1], block[0], min(core[3], block[3]))),
        ("channel", (block[0], lower_top, block[2], upper_bottom)),
        ("bank strips", None),
        ("east end", (block[2], core[1], core[2], min(core[3], block[3]))),
        ("north band", (core[0], block[3], core[2], core[3])),
    ]

    def inside(box, region):
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return region[0] <= cx < region[2] and region[1] <= cy < region[3]

    def overlap(a, b):
        w = min(a[2], b[2]) - max(a[0], b[0])
        h = min(a[3], b[3]) - max(a[1], b[1])
        return max(0.0, w) * max(0.0, h)

    def area(box):
        return (box[2] - box[0]) * (box[3] - box[1])

    print(f"{args.label or args.def_file}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um "
          f"({(die[2] - die[0]) * (die[3] - die[1]) / 1e6:.3f} mm2), bank block y {block[1]:.2f} to {block[3]:.2f}")
    core_area = area(core)
    macro_area = sum(area(box) for _, box in macros)
    cell_area = sum(area(box) for _, box in cells)
    print(f"core {core_area / 1e6:.3f} mm2; macros {macro_area / 1e6:.3f} mm2; cells {cell_area / 1e6:.4f} mm2 "
          f"({len(cells)} cells); utilization (cells and macros over the core) {100 * (cell_area + macro_area) / core_area:.1f}%")
    print(f"{'region':<12} {'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8} {'free mm2':>9} {'cells':>7} {'cell mm2':>9} {'density':>8}")
    counted = set()
    for label, region in regions:
        if region is None:
            region = (block[0], block[1], block[2], block[3])
            members = [i for i, (_, box) in enumerate(cells) if inside(box, region) and i not in counted]
            free = area(region) - sum(overlap(box, region) for _, box in macros) - area(
                (block[0], lower_top, block[2], upper_bottom))
        else:
            if region[2] <= region[0] or region[3] <= region[1]:
                print(f"{label:<12} (none)")
                continue
            members = [i for i, (_, box) in enumerate(cells) if inside(box, region) and i not in counted]
            free = area(region) - sum(overlap(box, region) for _, box in macros)
        counted.update(members)
        placed = sum(area(cells[i][1]) for i in members)
        density = 100 * placed / free if free > 0 else 0.0
        print(f"{label:<12} {region[0]:8.2f} {region[2]:8.2f} {region[1]:8.2f} {region[3]:8.2f} "
              f"{free / 1e6:9.4f} {len(members):7d} {placed / 1e6:9.4f} {density:7.1f}%")
    if len(counted) != len(cells):
        sys.exit(f"{len(cells) - len(counted)} cells fall in no region")
    if args.around:
        if not drivers:
            sys.exit(f"no net matches {args.around}")
        places = {name: (x, y) for name, master, x, y, orient in components}
        mean_cell = cell_area / len(cells)
        free_areas = []
        for net, driver in sorted(drivers.items()):
            if driver not in places:
                sys.exit(f"driver {driver} of {net} is not placed")
            x, y = places[driver]
            square = (max(core[0], x - args.radius), max(core[1], y - args.radius),
                      min(core[2], x + args.radius), min(core[3], y + args.radius))
            free = area(square) - sum(overlap(box, square) for _, box in macros) \
                - sum(overlap(box, square) for _, box in cells)
            free_areas.append((free, net))
        free_areas.sort()
        middle = free_areas[len(free_areas) // 2][0]
        print(f"free area within {args.radius:g} um of the drivers of {len(free_areas)} nets: least "
              f"{free_areas[0][0]:.0f} um2 ({free_areas[0][1]}), median {middle:.0f} um2; "
              f"mean cell {mean_cell:.1f} um2, so the least holds about {free_areas[0][0] / mean_cell:.0f} cells")


if __name__ == "__main__":
    main()
