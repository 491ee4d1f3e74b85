#!/usr/bin/env python3
"""Compare the abstract of a grade with the base's: the outline (SIZE, FOREIGN, CLASS) and every pin
(name, direction, use, and each port's layer and shapes) must be the same. Antenna figures and the
obstructions are left out, since they follow the routing inside; that is printed with the verdict.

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
    args = parser.parse_args()
    base_macro, base_outline, base_pins = read(args.base)
    grade_macro, grade_outline, grade_pins = read(args.grade)
    differences = []
    if base_macro != grade_macro:
        differences.append(f"macro {base_macro} against {grade_macro}")
    for key in sorted(set(base_outline) | set(grade_outline)):
        if base_outline.get(key) != grade_outline.get(key):
            differences.append(f"{key}: {base_outline.get(key)} against {grade_outline.get(key)}")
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
            differences.append(f"pin {name}: moved, {base['ports'][:1]} against {grade['ports'][:1]}")
    print(f"outline: SIZE {base_outline.get('SIZE')} against {grade_outline.get('SIZE')}")
    print(f"pins: {len(base_pins)} in the base, {len(grade_pins)} in the grade, "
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
