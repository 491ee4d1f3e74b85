#!/usr/bin/env python3
"""ECO 3's edit list, rectified at the reserved term of each arbiter instead of copied whole.

The cone copy (scripts/eco_cones.py) rebuilds every grant of the four arbiters, since the grants are
kept nets whose function changed: their new drivers, on spares, then stand far from the logic that
reads them. ECO 3 changes the grants only through the window match, and ECO 2's netlist reads the
window's bit 1 in exactly one gate of each arbiter's reserved term (besides its own next state and
the scan chain). With the match's complement, kill, put on that one pin, the gate computes ECO 3's
reserved term:

    ECO 2:  reserved = epoch_pending & slot_open & w0 & ~w1
    ECO 3:  reserved = epoch_pending & slot_open & w0 & match(w2, w1, RESERVE)
    match:  RESERVE 0: ~w1   1: 1   2: ~w1 & ~w2   3: 0
    kill = ~match / w0 = (R1 & R0) | (~R0 & w1) | (R1 & ~R0 & w2)

The gate's function holds for every value of the pin, so it holds with kill on it. Per arbiter
kill is one a22oi and one nand2; four decode gates beside the setting's register serve all four:

    off_n = nand2(R1, R0)      r0_n = inv(R0)      r1_n = inv(R1)      every8 = nor2(r1_n, R0)
    t     = a22oi(r0_n, w1, every8, w2)            kill = nand2(off_n, t)

The new registers (the setting and each window's bit 2), their next-state cones and the read-back
of the setting are kept from the cone copy; the grants' copies and their moved drivers are left
out. Sign-off's equivalence check and the project's chain judge the result against ECO 3's
synthesis; this script fails where the netlist is not shaped as stated above.
"""

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from eco_cones import Netlist, read_liberty_pins, tcl_value  # noqa: E402

CHANNELS = 4
ARBITER = 'u_store.u_chan[%d].u_sched.u_arbiter'
SETTING = 'u_config.reserve_q[%d]'
PASS_THROUGH = re.compile(r'sg13g2_(buf|dlygate)\w*$')


def cone_gates(netlist, sequential, net):
    """Combinational gates in the fan-in cone of a net, up to registers and ports."""
    gates = set()
    queue = [net]
    while queue:
        net = queue.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == '=':
            continue
        name = driver[0]
        master, pins = netlist.insts[name]
        if name in gates or master in sequential or master.startswith('RM_'):
            continue
        gates.add(name)
        for pin, nets in pins.items():
            if netlist.direction(master, pin) != 'output':
                queue.extend(n for n in nets if n)
    return gates


def reserved_pin(netlist, sequential, channel):
    """The one gate input that reads the window's bit 1 outside its next state and the scan chain."""
    register = ARBITER % channel + '.window[1]'
    if register not in netlist.insts:
        raise SystemExit('no register %s in the start netlist' % register)
    master, pins = netlist.insts[register]
    q_net = pins['Q'][0]
    next_state = cone_gates(netlist, sequential, pins['D'][0])
    found = []
    queue = [q_net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin, _ in netlist.loads.get(net, []):
            load_master, load_pins = netlist.insts[name]
            if pin == 'SCD' or load_master == 'sg13g2_antennanp' or name in next_state:
                continue
            if PASS_THROUGH.match(load_master):
                queue.append(load_pins['X'][0])
                continue
            found.append((name, pin, load_master, net))
    if len(found) != 1:
        raise SystemExit('arbiter %d: window[1] read by %d gates outside its next state and scan: %s'
                         % (channel, len(found), found))
    name, pin, load_master, net = found[0]
    if net != q_net:
        raise SystemExit('arbiter %d: the reserved term reads window[1] behind a buffer (%s)' % (channel, net))
    return name, pin, load_master, q_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--start', required=True, help='netlist written from the start database')
    parser.add_argument('--edits', required=True, help='the cone copy\'s edit list, as JSON')
    parser.add_argument('--output', required=True)
    parser.add_argument('--json')
    args = parser.parse_args()

    pins, sequential = read_liberty_pins(args.liberty)
    start = Netlist(args.start, pins)
    with open(args.edits) as file:
        copy = json.load(file)

    # what the new registers and the changed register pins need of the copy; the rest is the
    # grants' copies
    drivers = {}
    for cell in copy['cells']:
        for pin, net in cell['pins'].items():
            if start.direction(cell['master'], pin) == 'output':
                drivers[net] = cell
    needed_cells = []
    needed_names = set()
    queue = [net for register in copy['registers'] for pin, net in register['pins'].items() if pin != 'Q']
    queue += [change['net'] for change in copy['connect']]
    while queue:
        net = queue.pop()
        cell = drivers.get(net)
        if cell is None or cell['name'] in needed_names:
            continue
        needed_names.add(cell['name'])
        needed_cells.append(cell)
        queue.extend(net for pin, net in cell['pins'].items() if start.direction(cell['master'], pin) != 'output')
    dropped = [cell for cell in copy['cells'] if cell['name'] not in needed_names]
    moved = {move['net'] for move in copy['move_driver']}
    for cell in needed_cells:
        for net in cell['pins'].values():
            if net in moved:
                raise SystemExit('kept cone %s reads a moved grant driver (%s)' % (cell['name'], net))
    grant_targets = [target for target in copy['targets'] if target.startswith('net:')]
    if any('.grant_' not in target for target in grant_targets):
        raise SystemExit('changed kept nets other than grants: %s' % grant_targets)

    registers = {register['name']: register for register in copy['registers']}
    for name in [SETTING % bit for bit in (0, 1)] + [ARBITER % c + '.window[2]' for c in range(CHANNELS)]:
        if name not in registers:
            raise SystemExit('register %s is not in the cone copy' % name)
    if len(registers) != 2 + CHANNELS:
        raise SystemExit('unexpected new registers: %s' % sorted(registers))
    r0 = registers[SETTING % 0]['pins']['Q']
    r1 = registers[SETTING % 1]['pins']['Q']

    cells = [dict(cell) for cell in needed_cells]
    nets = [net for net in copy['nets'] if net not in moved]
    used = set()
    for item in cells + list(registers.values()):
        used.update(item['pins'].values())
    used.update(change['net'] for change in copy['connect'])
    nets = [net for net in nets if net in used]

    def add(name, master, connections):
        for pin, net in connections.items():
            if start.direction(master, pin) == 'output':
                nets.append(net)
        cells.append({'name': name, 'master': master, 'pins': connections})

    add('eco3_rect_off', 'sg13g2_nand2_1', {'A': r1, 'B': r0, 'Y': 'eco3_rect_off_n'})
    add('eco3_rect_r0', 'sg13g2_inv_1', {'A': r0, 'Y': 'eco3_rect_r0_n'})
    add('eco3_rect_r1', 'sg13g2_inv_1', {'A': r1, 'Y': 'eco3_rect_r1_n'})
    add('eco3_rect_every8', 'sg13g2_nor2_1', {'A': 'eco3_rect_r1_n', 'B': r0, 'Y': 'eco3_rect_every8'})
    connect = list(copy['connect'])
    report = []
    for channel in range(CHANNELS):
        gate, pin, master, w1 = reserved_pin(start, sequential, channel)
        w2 = registers[ARBITER % channel + '.window[2]']['pins']['Q']
        add('eco3_rect_t%d' % channel, 'sg13g2_a22oi_1',
            {'A1': 'eco3_rect_r0_n', 'A2': w1, 'B1': 'eco3_rect_every8', 'B2': w2, 'Y': 'eco3_rect_t%d' % channel})
        add('eco3_rect_kill%d' % channel, 'sg13g2_nand2_1',
            {'A': 'eco3_rect_off_n', 'B': 'eco3_rect_t%d' % channel, 'Y': 'eco3_rect_kill%d' % channel})
        connect.append({'inst': gate, 'pin': pin, 'net': 'eco3_rect_kill%d' % channel})
        report.append('arbiter %d: %s (%s) pin %s takes kill in place of %s' % (channel, gate, master, pin, w1))

    edits = {'cells': cells, 'nets': nets, 'connect': connect, 'move_driver': [],
             'registers': copy['registers'],
             'targets': [target for target in copy['targets'] if not target.startswith('net:')]}
    with open(args.output, 'w') as file:
        file.write('# generated by scripts/eco3_rectify.py from %s and %s\n' % (args.edits, args.start))
        file.write('set edits %s\n' % tcl_value(edits))
    if args.json:
        with open(args.json, 'w') as file:
            json.dump(edits, file, indent=1, sort_keys=True)
            file.write('\n')
    for line in report:
        print(line)
    print('cone copy: %d cells; left out with the grants: %d cells, %d moved drivers; kept: %d cells; '
          'rectification: %d cells; registers %d; pins reconnected %d'
          % (len(copy['cells']), len(dropped), len(copy['move_driver']), len(needed_cells),
             len(cells) - len(needed_cells), len(copy['registers']), len(connect)))


if __name__ == '__main__':
    main()
