#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from scan_shift_sim import NetlistError, read_netlist  # noqa: E402

NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
HEADER_LINE = re.compile(r"\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER|TIMESCALE|DURATION)\b.*\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# header lines, and the nets of the scope, keyed by their plain name
def read_saif(path, scope):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0] != "(SAIFILE":
        raise NetlistError(f"{path} is no SAIF file")
    header = []
    nets = {}
    path_names = []
    in_nets = False
    depth = 1
    for number, line in enumerate(lines[1:], start=2):
        line = line.strip()
        if in_nets:
            if line == ")":
                in_nets = False
                continue
            match = NET_LINE.match(line)
            if not match:
                raise NetlistError(f"{path}:{number}: unparsed net line: {line}")
            if path_names == scope:
                nets[unescape(match.group(1))] = match.group(2, 3, 4, 5)
        elif line.startswith("(INSTANCE "):
            path_names.append(unescape(line.split(None, 1)[1]))
            depth += 1
        elif line == "(NET":
            in_nets = True
        elif line == ")":
            depth -= 1
            if path_names:
                path_names.pop()
        elif depth == 1 and HEADER_LINE.match(line):
            header.append(line)
        else:
            raise NetlistError(f"{path}:{number}: unparsed line: {line}")
    if depth != 0:
        raise NetlistError(f"{path}: parentheses do not balance")
    if not nets:
        raise NetlistError(f"{path}: no nets under the scope {'/'.join(scope)}")
    return header, nets


def duration_line(name, values):
    t0, t1, tx, tc = values
    return f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="activity of the netlist's nets")
    parser.add_argument("--scope", required=True, help="the design's instance in the file, such as tb/dut")
    parser.add_argument("--out", required=True, help="activity of every cell pin")
    parser.add_argument("--min-share", type=float, default=0.90)
    args = parser.parse_args()
    scope = args.scope.split("/")

    header, nets = read_saif(args.saif, scope)
    aliases, instances = read_netlist(args.netlist)
    slashed = [name for _, name, _ in instances if "/" in name] + [net for net in nets if "/" in net]
    if slashed:
        raise NetlistError(f"{len(slashed)} names hold '/', which the timer reads as a divider, such as {slashed[0]}")

    # A bus pin (only the macros have them) is written as a concatenation from its most significant bit;
    # every macro bus runs down to bit 0.
    lines = ["(SAIFILE", *header]
    lines += [f"(INSTANCE {escape(name)}" for name in scope]
    lines += ["(NET", *(duration_line(net, values) for net, values in sorted(nets.items())), ")"]
    pins = 0
    found = 0
    missing = {}
    for cell, name, connections in instances:
        block = []
        for pin, bits in connections.items():
            for position, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                pins += 1
                values = nets.get(bit) or next((nets[a] for a in aliases.get(bit, ()) if a in nets), None)
                if values is None:
                    missing.setdefault(bit, f"{name}/{pin_name}")
                    continue
                found += 1
                block.append(duration_line(pin_name, values))
        if block:
            lines += [f"(INSTANCE {escape(name)}", "(NET", *block, ")", ")"]
    lines += [")"] * len(scope) + [")"]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    share = found / pins if pins else 0.0
    print(f"cell pins with activity: {found} of {pins} ({100 * share:.2f}%), "
          f"without: {pins - found} ({100 * (1 - share):.2f}%) on {len(missing)} nets")
    for bit, example in sorted(missing.items())[:10]:
        print(f"  no activity for net {bit} (at {example})")
    if share < args.min_share:
        raise NetlistError(f"under {100 * args.min_share:.0f}% of the cell pins have activity")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"pin activity failed: {error}")
        sys.exit(1)
