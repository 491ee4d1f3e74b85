#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists, for a routed database.

Registers, kept nets, output ports and macro input pins whose fan-in cone differs between the
synthesis of the base RTL and that of the patched RTL are the targets. Each target's cone is
copied from the new netlist, and its inputs are tied to the start database's nets of the same
registers, kept nets, ports and macro pins. The edit list is written as JSON for the layout stage.
"""

import argparse
import ast
import hashlib
import subprocess
import json
import random
import re
import sys

sys.setrecursionlimit(100000)


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    code = compile(expression, text, 'eval')
    return names, code


FUNCTIONS = {}


def read_liberty_pins(paths):
    """Cell name -> {pin: direction}, and the set of cells with a flop or latch group."""
    cells = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    cells[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    FUNCTIONS[(cell, pin)] = compile_function(match.group(1))
                    continue
                if re.match(r'\s*(ff|latch|ff_bank|clock_gating_integrated_cell)\b', line):
                    sequential.add(cell)
    return cells, sequential


IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*)'


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def split_concat(text):
    text = text.strip()
    if text.startswith('{') and text.endswith('}'):
        parts = []
        depth = 0
        current = ''
        for char in text[1:-1]:
            if char == ',' and depth == 0:
                parts.append(current)
                current = ''
                continue
            current += char
        parts.append(current)
        return [clean(part) for part in parts]
    return [clean(text)] if text else []


class Netlist:
    def __init__(self, path, pins):
        self.path = path
        self.pins = pins
        self.ports = {}
        self.insts = {}
        self.assigns = []
        self.parse(path)
        self.index()

    def parse(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ('input', 'output', 'inout'):
                rest = words[1]
                width = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
                names = width.group(3) if width else rest
                for name in names.split(','):
                    name = clean(name)
                    if not name:
                        continue
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports['%s[%d]' % (name, bit)] = keyword
                    else:
                        self.ports[name] = keyword
                continue
            if keyword in ('wire', 'reg', 'supply0', 'supply1'):
                continue
            if keyword == 'assign':
                left, right = words[1].split('=', 1)
                self.assigns.append((clean(left), clean(right)))
                continue
            match = re.match(r'(' + IDENT + r')\s+(' + IDENT + r')\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit('%s: unparsed statement: %s' % (path, statement[:200]))
            master, name, conns = clean(match.group(1)), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r'\.(' + IDENT + r')\s*\(((?:[^()]|\([^()]*\))*)\)', conns, re.S):
                pins[clean(pin)] = split_concat(net)
            self.insts[name] = (master, pins)

    @staticmethod
    def statements(body):
        current = []
        for line in body.split(';'):
            yield line.strip()

    def direction(self, master, pin):
        directions = self.pins.get(master)
        if directions is None:
            raise SystemExit('%s: no Liberty for %s' % (self.path, master))
        if pin not in directions:
            raise SystemExit('%s: no pin %s on %s' % (self.path, pin, master))
        return directions[pin]

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.insts.items():
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                for bit, net in enumerate(reversed(nets)):
                    if not net:
                        continue
                    key = (name, pin, bit if len(nets) > 1 else None)
                    if direction == 'output':
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        for left, right in self.assigns:
            self.driver[left] = ('=', right, None)


def base_name(name):
    return name.split('$')[0]


def random_value(key, width, classes):
    """Random patterns of one anchor: classes of equal size with a 1 at probability 1/2, 1/8 and 7/8."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    generator = random.Random(seed)
    value = 0
    for index, kind in enumerate(classes):
        draws = [generator.getrandbits(width) for _ in range(3)]
        if kind == 'and':
            bits = draws[0] & draws[1] & draws[2]
        elif kind == 'or':
            bits = draws[0] | draws[1] | draws[2]
        else:
            bits = draws[0]
        value |= bits << (index * width)
    return value


CLASSES = ['half', 'half', 'and', 'or', 'half', 'and', 'or', 'half']
CLASS_WIDTH = 512
WIDTH = CLASS_WIDTH * len(CLASSES)
MASK = (1 << WIDTH) - 1


class Cones:
    """Simulation of a flat netlist from its anchors: inputs, register and clock-gate outputs,
    macro outputs, kept nets and constants, each with random patterns that follow its name."""

    def __init__(self, netlist, sequential, kept, constants, cut=()):
        self.netlist = netlist
        self.sequential = sequential
        self.kept = kept
        self.constants = constants
        self.cut = set(cut)
        self.values = {}
        self.registers = {}
        for name, (master, pins) in netlist.insts.items():
            if master in sequential:
                self.registers[base_name(name)] = name

    def is_kept(self, net):
        return any(re.fullmatch(pattern, net) for pattern in self.kept)

    def anchor(self, net):
        if net in ("1'b0", "1'h0"):
            return 'C0'
        if net in ("1'b1", "1'h1"):
            return 'C1'
        if self.netlist.ports.get(net) == 'input':
            return 'P:' + net
        if net in self.cut:
            return 'X:' + net
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 'U:' + net
        name, pin, bit = driver
        if name == '=':
            return None
        master = self.netlist.insts[name][0]
        if master in self.constants:
            return self.constants[master]
        if master in self.sequential:
            return 'R:%s:%s' % (base_name(name), pin)
        if master.startswith('RM_'):
            return 'M:%s:%s:%s' % (name, pin, bit)
        return None

    def anchor_value(self, anchor):
        if anchor == 'C0':
            return 0
        if anchor == 'C1':
            return MASK
        return random_value(anchor, CLASS_WIDTH, CLASSES)

    def driver_value(self, net):
        name, pin, bit = self.netlist.driver[net]
        if name == '=':
            return self.value(pin)
        master, pins = self.netlist.insts[name]
        if (master, pin) not in FUNCTIONS:
            raise SystemExit('%s: no function for %s/%s' % (self.netlist.path, master, pin))
        names, code = FUNCTIONS[(master, pin)]
        inputs = {}
        for input_name in names:
            if input_name not in pins:
                raise SystemExit('%s: %s has no connection on %s' % (self.netlist.path, name, input_name))
            inputs[input_name] = self.value(pins[input_name][0])
        return eval(code, {}, inputs) & MASK

    def value(self, net, top=False):
        if top:
            name, pin, bit = self.netlist.driver[net]
            if name == '=':
                return self.value(pin)
            master, pins = self.netlist.insts[name]
            for input_name in FUNCTIONS[(master, pin)][0]:
                self.value(pins[input_name][0])
            return self.driver_value(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            anchor = self.anchor(current)
            if anchor is not None:
                self.values[current] = self.anchor_value(anchor)
                stack.pop()
                continue
            name, pin, bit = self.netlist.driver[current]
            if name == '=':
                needed = [pin]
            else:
                master, pins = self.netlist.insts[name]
                needed = [pins[n][0] for n in FUNCTIONS[(master, pin)][0]]
            missing = [n for n in needed if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.driver_value(current)
            stack.pop()
        return self.values[net]

    def support(self, net, top=False):
        """Anchors in the fan-in cone of a net."""
        seen = set()
        anchors = set()
        stack = [(net, top)]
        while stack:
            current, at_top = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            anchor = self.anchor(current)
            if anchor is not None and not at_top:
                anchors.add(anchor)
                continue
            name, pin, bit = self.netlist.driver[current]
            if name == '=':
                stack.append((pin, False))
                continue
            master, pins = self.netlist.insts[name]
            for input_pin, nets in pins.items():
                if self.netlist.direction(master, input_pin) != 'output':
                    stack.extend((n, False) for n in nets if n)
        return anchors

    def targets(self):
        """Target key -> net: register and macro input pins, kept nets and output ports."""
        found = {}
        for name, (master, pins) in self.netlist.insts.items():
            if master in self.sequential or master.startswith('RM_'):
                for pin, nets in pins.items():
                    if self.netlist.direction(master, pin) == 'output':
                        continue
                    if master.startswith('RM_'):
                        for bit, net in enumerate(reversed(nets)):
                            if net:
                                found['pin:%s:%s:%d' % (name, pin, bit)] = net
                    elif nets and nets[0]:
                        found['pin:%s:%s' % (base_name(name), pin)] = nets[0]
        for net in set(self.netlist.driver) | set(self.netlist.loads):
            if self.is_kept(net):
                found['net:' + net] = net
        for port, direction in self.netlist.ports.items():
            if direction == 'output':
                found['port:' + port] = port
        return found


def exact_value(cones, net, columns, mask, top=False):
    """Truth table of a net over the anchors of its cone, each anchor a column of the table."""
    values = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        anchor = cones.anchor(current)
        if anchor is not None and not (top and current == net):
            if anchor == 'C0':
                values[current] = 0
            elif anchor == 'C1':
                values[current] = mask
            else:
                values[current] = columns[anchor]
            stack.pop()
            continue
        name, pin, bit = cones.netlist.driver[current]
        if name == '=':
            needed = {'': pin}
        else:
            master, pins = cones.netlist.insts[name]
            needed = {input_name: pins[input_name][0] for input_name in FUNCTIONS[(master, pin)][0]}
        missing = [n for n in needed.values() if n not in values]
        if missing:
            stack.extend(missing)
            continue
        if name == '=':
            values[current] = values[pin]
        else:
            names, code = FUNCTIONS[(master, pin)]
            values[current] = eval(code, {}, {n: values[needed[n]] for n in names}) & mask
        stack.pop()
    return values[net]


EXACT_LIMIT = 16
PROOF_LIMIT = 400


def smt_expression(node, inputs):
    if isinstance(node, ast.Expression):
        return smt_expression(node.body, inputs)
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return '(not %s)' % smt_expression(node.operand, inputs)
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: 'and', ast.BitOr: 'or', ast.BitXor: 'xor'}[type(node.op)]
        return '(%s %s %s)' % (operator, smt_expression(node.left, inputs), smt_expression(node.right, inputs))
    if isinstance(node, ast.Name):
        return inputs[node.id]
    if isinstance(node, ast.Constant):
        return 'true' if node.value else 'false'
    raise SystemExit('unhandled function term %s' % ast.dump(node))


def smt_cone(cones, net, prefix, anchors, lines, top=False):
    """SMT definitions of a net's cone; anchors become shared constants."""
    names = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in names:
            stack.pop()
            continue
        anchor = cones.anchor(current)
        if anchor is not None and not (top and current == net):
            if anchor == 'C0':
                names[current] = 'false'
            elif anchor == 'C1':
                names[current] = 'true'
            else:
                if anchor not in anchors:
                    anchors[anchor] = 'a%d' % len(anchors)
                names[current] = anchors[anchor]
            stack.pop()
            continue
        name, pin, bit = cones.netlist.driver[current]
        if name == '=':
            needed = {'': pin}
        else:
            master, pins = cones.netlist.insts[name]
            needed = {n: pins[n][0] for n in FUNCTIONS[(master, pin)][0]}
        missing = [n for n in needed.values() if n not in names]
        if missing:
            stack.extend(missing)
            continue
        label = '%s%d' % (prefix, len(names))
        if name == '=':
            expression = names[pin]
        else:
            expression = smt_expression(ast.parse(FUNCTIONS[(master, pin)][1].co_filename.replace('!', '~')
                                                   .replace('*', '&').replace('+', '|'), mode='eval'),
                                        {n: names[needed[n]] for n in needed})
        lines.append('(define-fun %s () Bool %s)' % (label, expression))
        names[current] = label
        stack.pop()
    return names[net]


def proved_equal(cones_a, net_a, cones_b, net_b, top_b):
    """Equivalence of two cones over shared anchors, proved by the SMT solver (unsat of the miter)."""
    anchors = {}
    lines = []
    left = smt_cone(cones_a, net_a, 'p', anchors, lines)
    right = smt_cone(cones_b, net_b, 'q', anchors, lines, top_b)
    declarations = ['(declare-const %s Bool)' % name for name in anchors.values()]
    text = '\n'.join(declarations + lines + ['(assert (not (= %s %s)))' % (left, right), '(check-sat)']) + '\n'
    result = subprocess.run(['z3', '-in', '-T:20'], input=text, capture_output=True, text=True)
    return result.stdout.strip() == 'unsat'


def exactly_equal(cones_a, net_a, cones_b, net_b, top_b=False):
    """Proof by exhaustive simulation that two nets compute one function of the same anchors;
    nets over more anchors than the limit are not taken as equal."""
    support_a = {a for a in cones_a.support(net_a) if a not in ('C0', 'C1')}
    support_b = {a for a in cones_b.support(net_b, top_b) if a not in ('C0', 'C1')}
    if support_a != support_b or len(support_a) > PROOF_LIMIT:
        return False
    if any(anchor.startswith(('X:', 'U:')) for anchor in support_a):
        return False
    if len(support_a) > EXACT_LIMIT:
        return proved_equal(cones_a, net_a, cones_b, net_b, top_b)
    size = 1 << len(support_a)
    mask = (1 << size) - 1
    columns = {}
    for index, anchor in enumerate(sorted(support_a)):
        column = 0
        for row in range(size):
            if row >> index & 1:
                column |= 1 << row
        columns[anchor] = column
    return exact_value(cones_a, net_a, columns, mask) == exact_value(cones_b, net_b, columns, mask, top_b)


def informative(value):
    ones = bin(value).count('1')
    return 16 <= ones <= WIDTH - 16


def tcl_word(text):
    text = str(text)
    if re.search(r'[{}\\\s"]', text) or not text:
        raise SystemExit('name not fit for a Tcl word: %r' % text)
    return '{%s}' % text


def tcl_value(value):
    """Dicts and lists as Tcl dicts and lists, strings as braced words."""
    if isinstance(value, dict):
        return '{%s}' % ' '.join('%s %s' % (tcl_word(key), tcl_value(item)) for key, item in value.items())
    if isinstance(value, list):
        return '{%s}' % ' '.join(tcl_value(item) for item in value)
    return tcl_word(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--old', required=True, help='synthesized netlist of the start RTL')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--start', required=True, help='netlist written from the start database')
    parser.add_argument('--kept', action='append', default=[], help='kept net pattern (regular expression)')
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--scan-master', required=True)
    parser.add_argument('--flop-master', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--json', help='the edit list also as JSON, for the spare plan')
    parser.add_argument('--expect-registers', type=int, help='new registers the patch must add')
    args = parser.parse_args()

    pins, sequential = read_liberty_pins(args.liberty)
    constants = {'sg13g2_tielo': 'C0', 'sg13g2_tiehi': 'C1'}
    old = Netlist(args.old, pins)
    new = Netlist(args.new, pins)
    start = Netlist(args.start, pins)
    old_cones = Cones(old, sequential, args.kept, constants)
    new_cones = Cones(new, sequential, args.kept, constants)

    # targets whose function differs, by simulation from the anchors
    old_targets = old_cones.targets()
    new_targets = new_cones.targets()
    removed = sorted(set(old_targets) - set(new_targets))
    if removed:
        raise SystemExit('targets of the start netlist that the new one lacks: %s' % removed[:10])
    new_registers = sorted(set(new_cones.registers) - set(old_cones.registers))
    if set(old_cones.registers) - set(new_cones.registers):
        raise SystemExit('registers removed by the patch are not handled')
    new_anchors = {'R:%s:%s' % (register, pin) for register in new_registers
                   for pin, direction in pins[new.insts[new_cones.registers[register]][0]].items()
                   if direction == 'output'}
    # kept nets whose driving logic changed carry the change to their loads, which stay as they are
    changed_kept = []
    for key, net in sorted(new_targets.items()):
        if key.startswith('net:') and (key not in old_targets or
                                       new_cones.value(net, True) != old_cones.value(old_targets[key], True)):
            changed_kept.append(net)
    old_cones = Cones(old, sequential, args.kept, constants, cut=changed_kept)
    new_cones = Cones(new, sequential, args.kept, constants, cut=changed_kept)
    changed = []
    for key, net in sorted(new_targets.items()):
        top = key.startswith('net:')
        if top:
            if net in changed_kept:
                changed.append(key)
        elif key not in old_targets:
            changed.append(key)
        elif new_cones.value(net) != old_cones.value(old_targets[key]):
            changed.append(key)
        elif new_cones.support(net) & new_anchors:
            changed.append(key)
    print('targets changed: %d' % len(changed))
    for key in changed:
        print('  ' + key)
    print('new registers: %d' % len(new_registers))
    if args.expect_registers is not None and len(new_registers) != args.expect_registers:
        raise SystemExit('expected %d new registers, found %d' % (args.expect_registers, len(new_registers)))
    for key in changed:
        kind = key.split(':')[0]
        if kind == 'port':
            raise SystemExit('output port %s changed, not handled' % key)
        if kind == 'pin' and key.count(':') == 3:
            raise SystemExit('macro pin %s changed, not handled' % key)
        if kind == 'pin' and key.endswith(':CLK') and key.split(':')[1] not in new_registers:
            raise SystemExit('clock of %s changed, not handled' % key)

    # the start database, simulated alike; the old drivers of changed kept nets go to nets of their own
    start_cones = Cones(start, sequential, args.kept, constants, cut=changed_kept)
    start_registers = dict(start_cones.registers)
    edits = {'cells': [], 'nets': [], 'connect': [], 'move_driver': [], 'registers': [], 'targets': changed}
    counter = [0]

    def next_name(kind):
        counter[0] += 1
        return '%s_%s%d' % (args.prefix, kind, counter[0])

    available = {}

    def offer(value, net, rank, check=None):
        if not informative(value):
            return
        if value not in available or rank < available[value][1]:
            available[value] = (net, rank, check or (net, False))

    for net in sorted(set(start.driver) | set(start.loads)):
        if net in changed_kept:
            continue
        driver = start.driver.get(net)
        rank = 0
        if driver and driver[0] != '=':
            master = start.insts[driver[0]][0]
            if master.startswith('sg13g2_dlygate'):
                rank = 3
            elif master.startswith('sg13g2_buf') or master.startswith('sg13g2_inv'):
                rank = 2
            elif master not in sequential and not master.startswith('RM_'):
                rank = 1
        try:
            offer(start_cones.value(net), net, rank)
        except KeyError:
            continue
    for kept_net in changed_kept:
        driver = start.driver.get(kept_net)
        if driver is None:
            raise SystemExit('kept net %s has no driver in the start netlist' % kept_net)
        moved = next_name('old')
        edits['nets'].append(moved)
        edits['move_driver'].append({'inst': driver[0], 'pin': driver[1], 'from': kept_net, 'net': moved})
        offer(start_cones.value(kept_net, True), moved, 1, (kept_net, True))

    net_names = {}

    def register_net(register):
        key = ('register', register)
        if key not in net_names:
            net_names[key] = next_name('q')
            edits['nets'].append(net_names[key])
        return net_names[key]

    def start_net_of_anchor(anchor):
        kind, _, rest = anchor.partition(':')
        if kind in ('P', 'K'):
            if rest not in start.driver and rest not in start.loads and rest not in start.ports:
                raise SystemExit('net %s is not in the start netlist' % rest)
            return rest
        if kind == 'R':
            register, pin = rest.rsplit(':', 1)
            if register in new_registers:
                return register_net(register)
            if register not in start_registers:
                raise SystemExit('register %s is not in the start netlist' % register)
            nets = start.insts[start_registers[register]][1].get(pin)
            if not nets or not nets[0]:
                raise SystemExit('register %s has no net on %s in the start netlist' % (register, pin))
            return nets[0]
        if kind == 'M':
            inst, pin, bit = rest.split(':')
            nets = list(reversed(start.insts[inst][1][pin]))
            return nets[int(bit) if bit != 'None' else 0]
        if kind == 'G':
            return start.insts[rest][1]['GCLK'][0]
        raise SystemExit('unhandled anchor %s' % anchor)

    reused = [0]
    group = ['']

    def unit_of(name):
        match = re.match(r'(u_store\.u_chan\[\d+\]|[^.]+)', name)
        return match.group(1)

    def copy_net(net):
        """Start database net that carries the new netlist's net, copying logic where none does.
        Logic is copied once for each unit (a channel of the count store, or a top-level unit), so
        that no new net runs between channels."""
        key = ('net', group[0], net)
        if key in net_names:
            return net_names[key]
        result = copy_net_once(net)
        net_names[key] = result
        return result

    def copy_net_once(net):
        if new_cones.is_kept(net):
            if net not in start.driver and net not in start.loads:
                raise SystemExit('kept net %s is not in the start netlist' % net)
            return net
        anchor = new_cones.anchor(net)
        if anchor in ('C0', 'C1'):
            output = next_name('n')
            edits['nets'].append(output)
            master, pin = ('sg13g2_tielo', 'L_LO') if anchor == 'C0' else ('sg13g2_tiehi', 'L_HI')
            edits['cells'].append({'name': next_name('g'), 'master': master, 'pins': {pin: output}})
            return output
        if anchor is not None:
            if anchor.startswith('U:'):
                raise SystemExit('undriven net %s in the new netlist' % net)
            return start_net_of_anchor(anchor)
        value = new_cones.value(net)
        if value in available and exactly_equal(new_cones, net, start_cones, *available[value][2]):
            reused[0] += 1
            return available[value][0]
        name, pin, bit = new.driver[net]
        if name == '=':
            return copy_net(pin)
        output = next_name('n')
        edits['nets'].append(output)
        net_names[('net', group[0], net)] = output
        copy_cell(name, pin, output)
        return output

    def copy_cell(name, output_pin, output):
        master, pins = new.insts[name]
        connections = {output_pin: output}
        for pin, nets in pins.items():
            if new.direction(master, pin) == 'output':
                continue
            connections[pin] = copy_net(nets[0])
        edits['cells'].append({'name': next_name('g'), 'master': master, 'pins': connections, 'source': name})

    for register in new_registers:
        group[0] = unit_of(register)
        name = new_cones.registers[register]
        master, pins = new.insts[name]
        if master != args.flop_master:
            raise SystemExit('new register %s is a %s' % (register, master))
        connections = {'Q': register_net(register)}
        for pin in ('D', 'RESET_B'):
            connections[pin] = copy_net(pins[pin][0])
        clock = new_cones.anchor(pins['CLK'][0])
        edits['registers'].append({'name': register, 'master': args.scan_master, 'pins': connections,
                                   'clock': clock})

    for key in changed:
        kind, _, rest = key.partition(':')
        net = new_targets[key]
        group[0] = unit_of(rest)
        if kind == 'pin':
            register, pin = rest.split(':')
            if register in new_registers:
                continue
            edits['connect'].append({'inst': start_registers[register], 'pin': pin, 'net': copy_net(net)})
        elif kind == 'net':
            name, pin, bit = new.driver[rest]
            if name == '=':
                raise SystemExit('kept net %s is an assignment in the new netlist' % rest)
            value = new_cones.value(rest, True)
            if value in available and available[value][0] != rest and \
                    exactly_equal(new_cones, rest, start_cones, *available[value][2]):
                source = available[value][0]
                edits['cells'].append({'name': next_name('g'), 'master': 'sg13g2_buf_1',
                                       'pins': {'A': source, 'X': rest}})
            else:
                copy_cell(name, pin, rest)

    with open(args.output, 'w') as file:
        file.write('# generated by scripts/eco_cones.py from %s and %s\n' % (args.old, args.new))
        file.write('set edits %s\n' % tcl_value(edits))
    if args.json:
        with open(args.json, 'w') as file:
            json.dump(edits, file, indent=1, sort_keys=True)
            file.write('\n')
    print('cells to add: %d and %d registers, nets to add: %d, pins to reconnect: %d, drivers moved: %d, '
          'nets reused: %d' % (len(edits['cells']), len(edits['registers']), len(edits['nets']),
                               len(edits['connect']), len(edits['move_driver']), reused[0]))


if __name__ == '__main__':
    main()
