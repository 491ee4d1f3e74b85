#!/usr/bin/env python3
"""Compare the abstract of a grade with the base's: the outline (SIZE, FOREIGN, CLASS) and every pin
(name, direction, use, and each port's layer and shapes) must be the same. Antenna figures and the
obstructions are left out, since they follow the routing inside; that is printed with the verdict.

With --north-edge (a derivative in a shorter or taller outline of the same width): the width and
every other outline key must be the same, the height may differ; each pin whose shapes reach the
base's north edge must have the same layer, x and size with its shapes on the derivative's north
edge (moved by the difference of the heights), and the supply pins (the TopMetal1 straps of the grid) must have the same layer, x, width and south
end, and their north ends, which follow the grid's last rail under the new core edge, are printed
and not compared; every other pin must be the same as above.

Prints one line per difference and a verdict; exits 1 on any difference or on a LEF that it cannot
read (no MACRO, no SIZE, or no pin).
"""
import argparse
import sys


def read(path):
    macro = None
    outline = {}
    pins = {}
    pin = None
    port = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            fields = raw.replace(";", " ; ").split()
            if not fields or fields[0].startswith("#"):
                continue
            key = fields[0]
            if key == "MACRO" and macro is None:
                macro = fields[1]
            elif macro is None:
                continue
            elif in_obs:
                if key == "END" and len(fields) == 1:
                    in_obs = False
            elif key == "OBS":
                in_obs = True
            elif pin is None and key in ("SIZE", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                outline[key] = " ".join(fields[1:-1])
            elif key == "PIN":
                pin = fields[1]
                pins[pin] = {"DIRECTION": None, "USE": None, "ports": []}
            elif pin is not None and key in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][key] = " ".join(fields[1:-1])
            elif pin is not None and key == "PORT":
                port = []
                pins[pin]["ports"].append(port)
            elif pin is not None and port is not None and key == "LAYER":
                layer = fields[1]
            elif pin is not None and port is not None and key in ("RECT", "POLYGON"):
                if layer is None:
                    sys.exit(f"{path}:{number}: a shape before any LAYER")
                coordinates = []
                for text in fields[1:-1]:
                    if text == "MASK":
                        continue
                    try:
                        coordinates.append(round(float(text), 4))
                    except ValueError:
                        sys.exit(f"{path}:{number}: unreadable shape: {raw.strip()}")
                port.append((layer, key, tuple(coordinates)))
            elif pin is not None and port is not None and key == "END" and len(fields) == 1:
                port = None
                layer = None
            elif pin is not None and key == "END" and len(fields) >= 2 and fields[1] == pin:
                pin = None
    if macro is None or "SIZE" not in outline or not pins:
        sys.exit(f"{path}: no MACRO, no SIZE or no pin")
    for entry in pins.values():
        entry["ports"] = sorted(tuple(sorted(shapes)) for shapes in entry["ports"])
    return macro, outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("grade")
    parser.add_argument("--north-edge", action="store_true",
                        help="a derivative of another height: north-edge pins move with the north edge")
    args = parser.parse_args()
    base_macro, base_outline, base_pins = read(args.base)
    grade_macro, grade_outline, grade_pins = read(args.grade)
    differences = []
    if base_macro != grade_macro:
        differences.append(f"macro {base_macro} against {grade_macro}")
    shift = 0.0
    north = set()
    for key in sorted(set(base_outline) | set(grade_outline)):
        if args.north_edge and key == "SIZE":
            base_size = base_outline[key].split()
            grade_size = grade_outline.get(key, "").split()
            if len(base_size) != 3 or len(grade_size) != 3 or base_size[1] != "BY" or grade_size[1] != "BY":
                sys.exit(f"unreadable SIZE: {base_outline.get(key)} against {grade_outline.get(key)}")
            if round(float(base_size[0]), 4) != round(float(grade_size[0]), 4):
                differences.append(f"SIZE: width {base_size[0]} against {grade_size[0]}")
            shift = round(float(grade_size[2]) - float(base_size[2]), 4)
            base_height = round(float(base_size[2]), 4)
            north = {name for name, entry in base_pins.items()
                     if any(shape[2][3] == base_height for port in entry["ports"] for shape in port)}
        elif base_outline.get(key) != grade_outline.get(key):
            differences.append(f"{key}: {base_outline.get(key)} against {grade_outline.get(key)}")
    supplies = set()
    if args.north_edge:
        if not north:
            sys.exit(f"{args.base}: no pin on the north edge")
        supplies = {name for name, entry in base_pins.items() if entry.get("USE") in ("POWER", "GROUND")}
        north -= supplies
        for name in supplies:
            for pins in (base_pins, grade_pins):
                if name not in pins:
                    continue
                pins[name] = dict(pins[name])
                ends = sorted({c[3] for port in pins[name]["ports"] for _, _, c in port})
                print(f"supply pin {name} in {args.base if pins is base_pins else args.grade}: north ends {ends}")
                pins[name]["ports"] = sorted(
                    tuple(sorted((layer, kind, (c[0], c[1], c[2])) for layer, kind, c in port))
                    for port in pins[name]["ports"])
        for name in north:
            base_pins[name] = dict(base_pins[name])
            base_pins[name]["ports"] = sorted(
                tuple(sorted((layer, kind, (c[0], round(c[1] + shift, 4), c[2], round(c[3] + shift, 4)))
                             for layer, kind, c in port))
                for port in base_pins[name]["ports"])
    for name in sorted(set(base_pins) - set(grade_pins)):
        differences.append(f"pin {name}: missing from {args.grade}")
    for name in sorted(set(grade_pins) - set(base_pins)):
        differences.append(f"pin {name}: not in {args.base}")
    for name in sorted(set(base_pins) & set(grade_pins)):
        base, grade = base_pins[name], grade_pins[name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if base.get(key) != grade.get(key):
                differences.append(f"pin {name}: {key} {base.get(key)} against {grade.get(key)}")
        if base["ports"] != grade["ports"]:
            base_shapes = [shape for port in base["ports"] for shape in port]
            grade_shapes = [shape for port in grade["ports"] for shape in port]
            first = [(a, b) for a, b in zip(base_shapes, grade_shapes) if a != b][:1]
            shown = first[0] if first else (len(base_shapes), len(grade_shapes))
            differences.append(f"pin {name}: moved, {shown[0]} against {shown[1]}")
    print(f"outline: SIZE {base_outline.get('SIZE')} against {grade_outline.get('SIZE')}")
    if args.north_edge:
        print(f"north edge: {len(north)} pins compared at the same x, layer and size, {shift:+.2f} um in y; "
              f"{len(supplies)} supply pins at the same x, layer, width and south end")
    print(f"pins: {len(base_pins)} in the base, {len(grade_pins)} in the other, "
          f"{sum(len(p['ports']) for p in base_pins.values())} ports compared by layer and shape")
    print("not compared: antenna figures and obstructions")
    for line in differences:
        print(f"DIFF {line}")
    if differences:
        print(f"LEF comparison FAIL: {len(differences)} differences")
        sys.exit(1)
    print("LEF comparison pass")


if __name__ == "__main__":
    main()
