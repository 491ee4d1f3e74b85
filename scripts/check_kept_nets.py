#!/usr/bin/env python3
import argparse
import re
import sys

CHANNELS = 4
GRANTS = ("grant_increment", "grant_readout", "grant_sweep")


def expected_nets(lanes):
    nets = []
    for channel in range(CHANNELS):
        for lane in range(lanes):
            nets.append(f"u_store.u_chan[{channel}].u_lanes.g_lane[{lane}].u_lane.sat_any")
        for grant in GRANTS:
            nets.append(f"u_store.u_chan[{channel}].u_sched.u_arbiter.{grant}")
    return nets


def output_pins(liberty_files):
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def driven_nets(netlist, outputs):
    with open(netlist) as file:
        text = file.read()
    driven = set()
    declared = set()
    for match in re.finditer(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[\w$]+)\s*;", text, re.M):
        declared.add(net_name(match.group(1)))
    instance = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.([\w$]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in instance.finditer(text):
        cell = match.group(1)
        if cell not in outputs:
            continue
        for pin, net in connection.findall(match.group(3)):
            if pin in outputs[cell]:
                driven.add(net_name(net))
    return declared, driven


def main():
    parser = argparse.ArgumentParser(description="Each lane's sat_any and the slot arbiters' grants must be driven nets of every netlist.")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    if not outputs:
        sys.exit("no cells read from the Liberty files")
    wanted = expected_nets(args.lanes)
    failed = False
    for netlist in args.netlists:
        declared, driven = driven_nets(netlist, outputs)
        missing = [net for net in wanted if net not in declared]
        undriven = [net for net in wanted if net in declared and net not in driven]
        for net in missing:
            print(f"{netlist}: kept net {net} is missing")
        for net in undriven:
            print(f"{netlist}: kept net {net} has no driver")
        failed |= bool(missing or undriven)
        print(f"{netlist}: {len(wanted) - len(missing) - len(undriven)} of {len(wanted)} kept nets present and driven")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
