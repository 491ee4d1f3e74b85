#!/usr/bin/env python3
"""The netlist proof's bad case: a copy of a routed netlist in which one logic gate in the fan-in
of a u_compositor.s4_weight_product_q register has another cell, with the same pins and another
function. Usage: generate.py --liberty LIB [--depth N] ROUTED.v OUT.v"""
import argparse
import itertools
import re
import sys
from collections import deque

REGISTER = re.compile(r"u_compositor\.s4_weight_product_q\[(\d+)\]")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_liberty(path):
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    cells = {}
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)', chunk).group(1)
            function = re.match(r'[^{}]*?function\s*:\s*"([^"]+)"', chunk)
            pins[pin.group(1)] = (direction, function.group(1) if function else None)
        cells[name] = pins
    return cells


def truth_table(function, inputs):
    # liberty function syntax: ! * + ^ and parentheses
    tokens = re.findall(r"\w+|[!*+^()]", function)

    def evaluate(values):
        position = 0

        def atom():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "!":
                return 1 - atom()
            if token == "(":
                value = either()
                position += 1
                return value
            return values[token]

        def both():
            nonlocal position
            value = atom()
            while position < len(tokens) and tokens[position] == "*":
                position += 1
                value &= atom()
            return value

        def exclusive():
            nonlocal position
            value = both()
            while position < len(tokens) and tokens[position] == "^":
                position += 1
                value ^= both()
            return value

        def either():
            nonlocal position
            value = exclusive()
            while position < len(tokens) and tokens[position] == "+":
                position += 1
                value |= exclusive()
            return value

        return either()

    return tuple(evaluate(dict(zip(inputs, bits))) for bits in itertools.product((0, 1), repeat=len(inputs)))


def logic_cells(library):
    tables = {}
    for name, pins in library.items():
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        if len(outputs) != 1 or not inputs or not pins[outputs[0]][1]:
            continue
        function = pins[outputs[0]][1]
        if not set(re.findall(r"\w+", function)) <= set(inputs):
            continue
        tables[name] = (tuple(inputs), outputs[0], truth_table(function, inputs))
    return tables


def replacement(cell, tables):
    inputs, output, table = tables[cell]
    if len(set(table)) == 1 or table == truth_table(inputs[0], inputs) or table == truth_table("!" + inputs[0], inputs):
        return None
    drive = cell.rsplit("_", 1)[-1]
    others = [name for name, (other_inputs, other_output, other_table) in tables.items()
              if other_inputs == inputs and other_output == output and other_table != table]
    others.sort(key=lambda name: (name.rsplit("_", 1)[-1] != drive, name))
    return others[0] if others else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    tables = logic_cells(read_liberty(arguments.liberty))
    text = open(arguments.netlist).read()
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins, match.start(1))
        if cell in tables:
            output = tables[cell][1]
            if output in pins:
                driver[pins[output]] = name

    registers = sorted((int(found.group(1)), name) for name in instances
                       for found in [REGISTER.search(name)] if found and "D" in instances[name][1])
    if not registers:
        sys.exit(f"no u_compositor.s4_weight_product_q register in {arguments.netlist}")

    # the top bit, a few gates back, so that the change sits in the adder tree of the product
    _, register = registers[-1]
    queue = deque([(instances[register][1]["D"], 1)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        gate = driver.get(net)
        if gate is None or gate in seen:
            continue
        seen.add(gate)
        cell, pins, offset = instances[gate]
        new_cell = replacement(cell, tables) if depth >= arguments.depth else None
        if new_cell:
            open(arguments.output, "w").write(text[:offset] + new_cell + text[offset + len(cell):])
            print(f"{arguments.output}: {gate} changed from {cell} to {new_cell}, "
                  f"{depth} gates back from {register.strip()}")
            return
        queue.extend((pins[pin], depth + 1) for pin in tables[cell][0] if pin in pins)
    sys.exit(f"no gate with another cell of the same pins {arguments.depth} or more gates back from {register.strip()}")


if __name__ == "__main__":
    main()
