#!/usr/bin/env python3
"""Spare plan: the cells that each earlier ECO would have taken from spares, by kind and region.

Each ECO's edit list, written by scripts/eco_cones.py from a synthesis with the spare kinds alone,
is laid onto the layout that the ECO started from. A new cell is put where the ECO stage would put
it: at the median of the existing cells on its nets, then of all its neighbours, repeated. The
region of that point is found by query from the macros, as flow/spares.tcl finds it:

  column k   the lane channel between the two bank rows, over bank column k and half of each gap
  west       the core west of column 0
  ring       the ring node's cells, and 30 um around them
  east       the core east of column 3, outside the ring region
  other      anything else

The output is a table (kind x region) for each ECO, then the plan: for each region, the larger
ECO's need of each kind, the clusters of the settings' mix that cover it (by logic cells and by
flops, at least one) and the cells of each kind still short, which the region gets on top. With
--settings the script fails unless the settings' clusters and top-ups are the plan's.
"""

import argparse
import json
import re
import sys
from collections import defaultdict


def clean(name):
    return name.replace('\\', '')


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    """Components (name -> master, x, y in um) and nets (name -> [(inst, pin)])."""
    components = {}
    nets = defaultdict(list)
    units = 1000.0
    section = None
    current = None
    with open(path) as file:
        for line in file:
            text = line.strip()
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', text)
            if match:
                units = float(match.group(1))
            if text.startswith('COMPONENTS'):
                section = 'components'
                continue
            if text.startswith('END COMPONENTS') or text.startswith('END NETS'):
                section = None
                continue
            if text.startswith('NETS'):
                section = 'nets'
                continue
            if section == 'components':
                match = re.match(r'- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
                if match:
                    components[clean(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                         int(match.group(4)) / units)
            elif section == 'nets':
                if text.startswith('- '):
                    current = clean(text.split()[1])
                for inst, pin in re.findall(r'\( (\S+) (\S+) \)', text.split('+')[0]):
                    if current is not None and inst != 'PIN':
                        nets[current].append((clean(inst), pin))
                if text.endswith(';'):
                    current = None
    return components, nets


class Regions:
    def __init__(self, components, sizes):
        banks = {}
        for name, (master, x, y) in components.items():
            match = re.search(r'u_chan\[(\d)\]\.u_bank(\d)\.u_macro$', name)
            if match:
                width, height = sizes[master]
                banks[(int(match.group(1)), int(match.group(2)))] = (x, y, x + width, y + height)
        if len(banks) != 8:
            raise SystemExit('expected 8 bank macros, found %d' % len(banks))
        self.columns = []
        for column in range(4):
            boxes = [banks[(column, bank)] for bank in (0, 1)]
            self.columns.append((min(b[0] for b in boxes), max(b[2] for b in boxes)))
        gaps = [self.columns[k + 1][0] - self.columns[k][1] for k in range(3)]
        self.half_gap = min(gaps) / 2
        lower = [banks[(k, b)] for k in range(4) for b in (0, 1)]
        # the channel lies between the top edge of the lower row and the bottom edge of the upper row
        bottoms = sorted(set(round(b[1], 3) for b in lower))
        if len(bottoms) != 2:
            raise SystemExit('expected two bank rows')
        lower_row = [b for b in lower if round(b[1], 3) == bottoms[0]]
        upper_row = [b for b in lower if round(b[1], 3) == bottoms[1]]
        self.channel = (max(b[3] for b in lower_row), min(b[1] for b in upper_row))
        ring = [(x, y) for name, (master, x, y) in components.items() if name.startswith('u_ring_node.')]
        if not ring:
            raise SystemExit('no ring node cells')
        margin = 30.0
        self.ring = (min(p[0] for p in ring) - margin, min(p[1] for p in ring) - margin,
                     max(p[0] for p in ring) + margin, max(p[1] for p in ring) + margin)

    def of(self, x, y):
        if self.ring[0] <= x <= self.ring[2] and self.ring[1] <= y <= self.ring[3]:
            return 'ring'
        if x < self.columns[0][0] - self.half_gap:
            return 'west'
        if x >= self.columns[3][1] + self.half_gap:
            return 'east'
        if self.channel[0] <= y <= self.channel[1]:
            for k, (left, right) in enumerate(self.columns):
                if left - self.half_gap <= x < right + self.half_gap:
                    return 'column %d' % k
        return 'other'


# spares for repairs in metal, which no synthesis of a change gives
NOT_SYNTHESIZED = ('sg13g2_antennanp', 'sg13g2_dlygate4sd3_1')


def tcl_pairs(text):
    words = text.split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def read_settings(path):
    """spare_mix and spare_clusters ({kind count ...}), spare_extra ({region {kind count ...} ...})."""
    text = open(path).read()
    settings = {}
    for name in ('spare_mix', 'spare_clusters'):
        match = re.search(r'^set %s \{([^}]*)\}' % name, text, re.M)
        if not match:
            raise SystemExit('no %s in %s' % (name, path))
        settings[name] = tcl_pairs(match.group(1))
    match = re.search(r'^set spare_extra \{(.*?)^\}', text, re.M | re.S)
    if not match:
        raise SystemExit('no spare_extra in %s' % path)
    settings['spare_extra'] = {region: tcl_pairs(pairs)
                               for region, pairs in re.findall(r'(\w+)\s+\{([^}]*)\}', match.group(1))}
    return settings


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def place_edits(edits, components, nets):
    """Points of the new cells and registers, as the ECO stage's first places."""
    members = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in components:
                members[net].append(inst)
    new = {}
    for cell in edits['cells'] + edits['registers']:
        name = cell['name']
        new[name] = cell
        for net in cell['pins'].values():
            members[clean(net)].append(name)
    for change in edits['connect']:
        members[clean(change['net'])].append(clean(change['inst']))
    points = {}
    for round_number in range(12):
        for name, cell in new.items():
            xs, ys = [], []
            for net in cell['pins'].values():
                net = clean(net)
                if len(members[net]) > 24:
                    continue
                for other in members[net]:
                    if other == name:
                        continue
                    if other in components:
                        xs.append(components[other][1])
                        ys.append(components[other][2])
                    elif round_number > 0 and other in points:
                        xs.append(points[other][0])
                        ys.append(points[other][1])
            if xs:
                points[name] = (median(xs), median(ys))
    missing = [name for name in new if name not in points]
    if missing:
        raise SystemExit('no place for %d new cells, such as %s' % (len(missing), missing[0]))
    return new, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--eco', action='append', required=True, metavar='NAME=EDITS.json,START.def')
    parser.add_argument('--output', required=True)
    parser.add_argument('--settings', help='flow/spare_settings.tcl, whose plan must match')
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    lines = ['# generated by scripts/spare_plan.py: cells of each ECO on the spare kinds, by region',
             '# region: column k (lane channel over bank column k), west, east, ring, other']
    totals = defaultdict(lambda: defaultdict(int))
    need = defaultdict(lambda: defaultdict(int))
    for entry in args.eco:
        name, _, files = entry.partition('=')
        edits_path, def_path = files.split(',')
        with open(edits_path) as file:
            edits = json.load(file)
        components, nets = read_def(def_path)
        regions = Regions(components, sizes)
        new, points = place_edits(edits, components, nets)
        table = defaultdict(lambda: defaultdict(int))
        for cell_name, cell in new.items():
            region = regions.of(*points[cell_name])
            table[cell['master']][region] += 1
            totals[cell['master']][region] += 1
        for master, row in table.items():
            for region, count in row.items():
                need[region][master] = max(need[region][master], count)
        region_names = ['column 0', 'column 1', 'column 2', 'column 3', 'west', 'east', 'ring', 'other']
        lines.append('')
        lines.append('%s: %d cells (%d registers), %d existing register pins reconnected, %d kept-net drivers '
                     'moved' % (name, len(new), len(edits['registers']), len(edits['connect']),
                                len(edits['move_driver'])))
        lines.append('%-18s %s %6s' % ('kind', ' '.join('%9s' % r for r in region_names), 'total'))
        for master in sorted(table):
            row = table[master]
            lines.append('%-18s %s %6d' % (master, ' '.join('%9d' % row[r] for r in region_names),
                                           sum(row.values())))
        column_sums = [sum(table[m][r] for m in table) for r in region_names]
        lines.append('%-18s %s %6d' % ('all', ' '.join('%9d' % n for n in column_sums), sum(column_sums)))
    if args.settings:
        settings = read_settings(args.settings)
        mix = settings['spare_mix']
        flop = [kind for kind in mix if kind.startswith('sg13g2_sdf')]
        logic_per_cluster = sum(count for kind, count in mix.items()
                                if kind not in flop and kind not in NOT_SYNTHESIZED)
        flops_per_cluster = sum(mix[kind] for kind in flop)
        plan_clusters = {}
        plan_extra = {}
        lines.append('')
        lines.append('plan (larger ECO by kind; clusters of %d logic cells and %d flops; cells on top)'
                     % (logic_per_cluster, flops_per_cluster))
        for region in ['column0', 'column1', 'column2', 'column3', 'west', 'east', 'ring']:
            wanted = need[region.replace('column', 'column ')]
            logic = sum(count for kind, count in wanted.items() if kind not in flop)
            flops = sum(count for kind, count in wanted.items() if kind in flop)
            clusters = max(1, -(-logic // logic_per_cluster), -(-flops // flops_per_cluster))
            extra = {}
            for kind, count in sorted(wanted.items()):
                if kind not in mix:
                    raise SystemExit('%s is not a spare kind' % kind)
                short = count - clusters * mix[kind]
                if short > 0:
                    extra[kind] = short
            plan_clusters[region] = clusters
            plan_extra[region] = extra
            lines.append('%-8s need %3d logic, %2d flops: %d clusters, on top %s' % (
                region, logic, flops, clusters,
                ', '.join('%d %s' % (n, k) for k, n in sorted(extra.items())) or 'none'))
        agree = (settings['spare_clusters'] == plan_clusters and
                 {r: e for r, e in settings['spare_extra'].items() if e} == {r: e for r, e in plan_extra.items() if e})
        lines.append('settings %s the plan' % ('match' if agree else 'do NOT match'))
    with open(args.output, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if args.settings and not agree:
        raise SystemExit('flow/spare_settings.tcl differs from the plan')


if __name__ == '__main__':
    main()
