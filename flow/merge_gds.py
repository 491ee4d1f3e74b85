import argparse
import sys

import klayout.db as db

# metal layers of the kit: drawing, pin and label datatypes
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
VIAS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}
DRAWING = 0
PIN = 2
LABEL = 25


def placed_masters(path):
    """Masters of the DEF's components."""
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the kit's cell and SRAM layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the platform's DEF to GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty-layer", action="append", default=[], help="metal layer that must hold nothing")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    # 0: a cell comes from the given layouts where they hold it, and from its LEF abstract only if not
    config.macro_resolution_mode = 0
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # every placed master has its drawn layout from the kit, not its LEF abstract
    kit = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        kit.update(cell.name for cell in source.each_cell())
    masters = placed_masters(args.def_file)
    missing = sorted(masters - kit)
    if missing:
        sys.exit(f"cells without a layout in the kit: {missing[:10]}")

    # Pin shapes go on the pin datatype and must also be drawn metal, which the DRC deck and the
    # extraction read; the top's pins are copied across where the map left them on one only.
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        pins = db.Region(top.shapes(pin))
        metal = db.Region(top.shapes(drawing))
        uncovered = pins - metal
        if not uncovered.is_empty():
            top.shapes(drawing).insert(uncovered)
            copied += uncovered.count()
        labels = layout.find_layer(number, LABEL)
        if not pins.is_empty() and (labels is None or top.shapes(labels).is_empty()):
            sys.exit(f"{name} has pins but no labels on datatype {LABEL}")

    # the routes' vias came through, which a LEF that the reader misses drops with a warning alone
    for name, number in VIAS.items():
        index = layout.find_layer(number, DRAWING)
        if index is None or top.begin_shapes_rec(index).at_end():
            sys.exit(f"no {name} in the layout: the vias were not read")

    # layers that must stay empty, in the whole hierarchy
    for name in args.empty_layer:
        number = METALS[name]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and not top.begin_shapes_rec(index).at_end():
                sys.exit(f"{name} ({info.layer}/{info.datatype}) holds shapes")

    # The time fields of the library and structure headers are written as zero, so that one DEF always
    # gives the same bytes.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"{args.output}: {len(masters)} masters from the kit, {copied} pin shapes drawn as metal, "
          f"nothing on {', '.join(args.empty_layer) or 'no layer checked'}")


if __name__ == "__main__":
    main()
