#!/usr/bin/env python3
"""Picture of an ECO: macros, the start's cells and the cells that the ECO added, from two DEFs."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

PLACED = re.compile(r'^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')


def components(path):
    found = {}
    die = None
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith('DIEAREA'):
                numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                die = numbers[:4]
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = PLACED.match(line)
                if match:
                    found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--start', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--taken', help='spare-cell list whose taken cells are marked as the change')
    args = parser.parse_args()
    taken = set()
    if args.taken:
        for line in open(args.taken):
            fields = line.rstrip('\n').split('\t')
            if not line.startswith('#') and fields[-1] == 'taken':
                taken.add(fields[0])

    die, final = components(args.def_file)
    _, start = components(args.start)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('eco')
    layers = {name: layout.layer(index, 0) for index, name in enumerate(['die', 'macro', 'cell', 'new'])}
    top.shapes(layers['die']).insert(db.Box(*die))
    added = 0
    for name, (master, x, y) in final.items():
        if master.startswith('sg13g2_fill'):
            continue
        if master.startswith('RM_'):
            size = (784480, 626700) if '2048' in master else (416640, 118780)
            top.shapes(layers['macro']).insert(db.Box(x, y, x + size[0], y + size[1]))
        elif name in start and name.replace('\\', '') not in taken:
            top.shapes(layers['cell']).insert(db.Box(x, y, x + 2000, y + 3780))
        else:
            top.shapes(layers['new']).insert(db.Box(x - 12000, y - 12000, x + 14000, y + 16000))
            added += 1

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.show_layout(layout, False)
    colors = {'die': 0x000000, 'macro': 0x9a9a9a, 'cell': 0x9ec3e6, 'new': 0xd62728}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = 0
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0 if name in ('new', 'cell') else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.output, 1200, 820)
    print('%s: %d' % ('spares taken by the change' if args.taken else 'cells added by the ECO', added))


if __name__ == '__main__':
    main()
