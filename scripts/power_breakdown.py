#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

UNITS = [
    ("banks", re.compile(r"u_store\.u_chan\[\d\]\.u_bank\d\.u_macro$")),
    ("palettes", re.compile(r"u_compositor\.g_palette\[\d\]\.u_palette\.u_macro$")),
    ("decay lanes", re.compile(r"u_store\.u_chan\[\d\]\.u_lanes\.")),
    ("scheduler", re.compile(r"u_store\.u_chan\[\d\]\.u_sched\.")),
    ("increment port and queues", re.compile(r"u_store\.(u_port\.|u_chan\[\d\]\.u_queue\.)")),
    ("store control", re.compile(r"u_store\.")),
    ("compositor", re.compile(r"u_compositor\.")),
    ("tile writer", re.compile(r"u_tile_writer\.")),
    ("readout", re.compile(r"u_readout\.")),
    ("ring", re.compile(r"u_ring_(node|bridge)\.")),
    ("configuration and resets", re.compile(r"u_(config|core_reset|ring_reset)\.")),
]
ROWS = [name for name, _ in UNITS] + ["clock buffers and gates", "hold delay cells", "other buffers", "ports only"]
CLOCK_NAMES = re.compile(r"(clkbuf|clock_)")
HOLD_NAMES = re.compile(r"hold\d")
BUFFER_NAMES = re.compile(r"(rebuffer|fanout|load|max|input|output|split|wire)\d")
BUFFER_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
GATE_CELLS = re.compile(r"sg13g2_s?lgcp_\d$")
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna|tie)\w*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), bare(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: bare(net.strip()) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[name] = (master, pins)
    if not cells:
        raise SystemExit(f"{path}: no cell instances read")
    return cells


def is_sequential(master):
    return master.startswith("RM_IHPSG13") or "dfr" in master or "sdf" in master or "dll" in master or "dlh" in master


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


def attribute(cells):
    readers = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if master.startswith("RM_IHPSG13"):
                output = pin.startswith("A_DOUT")
            else:
                output = pin in OUTPUT_PINS
            if output:
                drivers[net] = name
            else:
                readers[net].append(name)

    fixed = {}
    for name, (master, _) in cells.items():
        if CLOCK_NAMES.match(name) or GATE_CELLS.match(master):
            fixed[name] = "clock buffers and gates"
        elif HOLD_NAMES.match(name):
            fixed[name] = "hold delay cells"
        elif BUFFER_NAMES.match(name) and BUFFER_CELLS.match(master):
            fixed[name] = "other buffers"
        elif is_sequential(master):
            fixed[name] = unit_of(name) or "ports only"

    # logic goes to the unit of the first register or macro in its fan-out
    memo = {}
    for start in cells:
        if start in fixed or PHYSICAL_CELLS.match(cells[start][0]):
            continue
        seen = {start}
        frontier = [start]
        found = None
        while frontier and found is None:
            following = []
            for name in frontier:
                for pin, net in cells[name][1].items():
                    if drivers.get(net) != name:
                        continue
                    for reader in readers.get(net, ()):
                        if reader in seen:
                            continue
                        seen.add(reader)
                        if reader in memo:
                            found = memo[reader]
                        elif is_sequential(cells[reader][0]):
                            found = fixed[reader]
                        else:
                            following.append(reader)
                        if found:
                            break
                    if found:
                        break
                if found:
                    break
            frontier = following
        memo[start] = found or "ports only"
    return {**memo, **fixed}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--tsv", help="write the table here too")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    units = attribute(cells)
    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = 0.0
    missing = []
    with open(args.instances) as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader)
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{args.instances}: unexpected header {header}")
        for row in reader:
            name, master = row[0], row[1]
            internal, switching, leakage, power = (float(value) for value in row[2:6])
            total += power
            if PHYSICAL_CELLS.match(master) and power == 0.0:
                continue
            if name not in cells:
                missing.append(name)
                continue
            unit = units.get(name, "ports only")
            entry = table[unit]
            entry[0] += 1
            kind = 1 if is_sequential(master) and not master.startswith("RM_IHPSG13") else 3 if master.startswith("RM_IHPSG13") else 2
            entry[kind] += power
            entry[4] += power
    if missing:
        raise SystemExit(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[:3]}")

    rows = [[unit] + table[unit] for unit in ROWS if unit in table]
    if args.label:
        print(args.label)
    print(f"{'unit':28s} {'cells':>7s} {'registers':>10s} {'logic':>8s} {'macros':>8s} {'total mW':>9s}")
    for unit, count, registers, logic, macros, power in rows:
        print(f"{unit:28s} {count:7d} {registers * 1e3:10.3f} {logic * 1e3:8.3f} {macros * 1e3:8.3f} {power * 1e3:9.3f}")
    print(f"{'all':28s} {sum(r[1] for r in rows):7d} {sum(r[2] for r in rows) * 1e3:10.3f} "
          f"{sum(r[3] for r in rows) * 1e3:8.3f} {sum(r[4] for r in rows) * 1e3:8.3f} {total * 1e3:9.3f}")
    if args.tsv:
        with open(args.tsv, "w") as file:
            file.write("unit\tcells\tregisters_mw\tlogic_mw\tmacros_mw\ttotal_mw\n")
            for unit, count, registers, logic, macros, power in rows:
                file.write(f"{unit}\t{count}\t{registers * 1e3:.4f}\t{logic * 1e3:.4f}\t{macros * 1e3:.4f}\t{power * 1e3:.4f}\n")


if __name__ == "__main__":
    sys.exit(main())
