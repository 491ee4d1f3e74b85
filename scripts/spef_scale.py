#!/usr/bin/env python3
"""Write one SPEF per corner from a nominal extraction, every capacitance scaled by the corner's
factor and written in picofarads under '*C_UNIT 1 PF'.

A reader that takes the header's unit as one, or knows only the usual units, then reads each corner's
own values. Resistances, names and connections are copied unchanged. The script stops on any line of
a capacitance section that it cannot read, and on a header without a C_UNIT.
"""
import argparse
import pathlib
import re
import sys

UNITS_PF = {"PF": 1.0, "FF": 1e-3}
C_UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")


def value(text):
    return float(text)


def scaled(number, factor):
    return f"{number * factor:.6g}"


def rewrite(nominal, corners, out_dir, name):
    outputs = {corner: open(out_dir / f"{name}_{corner}.spef.next", "w") for corner in corners}
    unit = None
    section = None
    nets = 0
    try:
        with open(nominal) as source:
            for number, line in enumerate(source, 1):
                text = line.rstrip("\n")
                match = C_UNIT.match(text)
                if match:
                    prefix = match.group(2).upper()
                    if prefix not in UNITS_PF:
                        sys.exit(f"{nominal}:{number}: unknown C_UNIT {text}")
                    unit = value(match.group(1)) * UNITS_PF[prefix]
                    for out in outputs.values():
                        out.write("*C_UNIT 1 PF\n")
                    continue
                if text.startswith("*D_NET "):
                    if unit is None:
                        sys.exit(f"{nominal}:{number}: a net before any C_UNIT")
                    fields = text.split()
                    if len(fields) != 3:
                        sys.exit(f"{nominal}:{number}: unreadable net line: {text}")
                    total = value(fields[2]) * unit
                    for corner, out in outputs.items():
                        out.write(f"*D_NET {fields[1]} {scaled(total, corners[corner])}\n")
                    nets += 1
                    section = None
                    continue
                if text.startswith("*"):
                    section = text.split()[0]
                    for out in outputs.values():
                        out.write(line)
                    continue
                if section == "*CAP" and text.strip():
                    fields = text.split()
                    if len(fields) not in (3, 4):
                        sys.exit(f"{nominal}:{number}: unreadable capacitance line: {text}")
                    capacitance = value(fields[-1]) * unit
                    head = " ".join(fields[:-1])
                    for corner, out in outputs.items():
                        out.write(f"{head} {scaled(capacitance, corners[corner])}\n")
                    continue
                for out in outputs.values():
                    out.write(line)
    finally:
        for out in outputs.values():
            out.close()
    if unit is None or nets == 0:
        sys.exit(f"{nominal}: no C_UNIT or no net")
    for corner in corners:
        next_file = out_dir / f"{name}_{corner}.spef.next"
        next_file.replace(out_dir / f"{name}_{corner}.spef")
        print(f"{name}_{corner}.spef: {nets} nets, capacitance x{corners[corner]:g} of the nominal "
              f"(C_UNIT {unit:g} PF), written under *C_UNIT 1 PF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=FACTOR")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--name", default="pdc_slice")
    args = parser.parse_args()
    corners = {}
    for item in args.corner:
        corner, _, factor = item.partition("=")
        corners[corner] = float(factor)
    rewrite(args.nominal, corners, pathlib.Path(args.out_dir), args.name)


if __name__ == "__main__":
    main()
