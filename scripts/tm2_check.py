#!/usr/bin/env python3
import argparse
import os
import pathlib
import sys

import klayout.db as kdb

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


# TopMetal2 in the kit's layer map: its layer number, and the datatypes of drawn, pin and fill metal
def topmetal2_layers():
    layer_map = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    numbers = set()
    metal = set()
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2":
            numbers.add(int(fields[2]))
            if {"NET", "PIN", "FILL"} & set(fields[1].split(",")):
                metal.add((int(fields[2]), int(fields[3])))
    if len(numbers) != 1 or not metal:
        raise ValueError(f"TopMetal2 not found once in {layer_map}")
    return numbers.pop(), metal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--allow-shapes", action="store_true", help="judge the spacing alone")
    args = parser.parse_args()

    number, layers = topmetal2_layers()
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells in {args.gds}")
    top = tops[0]
    dbu = layout.dbu

    # all shapes on the layer, any datatype, through the whole hierarchy
    metal = kdb.Region()
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        found = top.begin_shapes_rec(index)
        while not found.at_end():
            shapes += 1
            found.next()
        if (info.layer, info.datatype) in layers:
            metal += kdb.Region(top.begin_shapes_rec(index))
    metal.merge()

    # TM2.bR: space to a part wider than 5 um along a run of over 50 um
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.separation_check(wide, round(SPACE_UM / dbu), False, kdb.Metrics.Projection, None,
                                   round(RUN_UM / dbu) + 1, None)
    print(f"{args.gds}: top cell {top.name}, TopMetal2 metal on {sorted(layers)}")
    print(f"TopMetal2 shapes: {shapes}")
    print(f"TM2.bR violations: {pairs.count()}")
    for pair in list(pairs.each())[:20]:
        box = pair.bbox()
        print(f"  at ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f}),"
              f" space {pair.distance() * dbu:.3f} um")
    failed = pairs.count() > 0 or (shapes > 0 and not args.allow_shapes)
    print("TopMetal2 check FAIL" if failed else "TopMetal2 check pass")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"TopMetal2 check failed: {error}")
        sys.exit(1)
