#!/usr/bin/env python3
"""Nets of a DEF whose routes come within a distance of given boxes (microns), one name a line."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--boxes', required=True, help='file of boxes: x0 y0 x1 y1 in microns, one a line')
    parser.add_argument('--distance', type=float, default=1.5)
    parser.add_argument('--skip', help='file of net names to leave out')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    boxes = [tuple(float(v) for v in line.split()) for line in open(args.boxes) if line.strip()]
    skip = set(name.replace('\\', '') for name in open(args.skip).read().split()) if args.skip else set()
    units = 1000.0
    margin = args.distance
    grown = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in boxes]
    found = set()
    inside = False
    name = None
    previous = None
    with open(args.def_path) as file:
        for line in file:
            text = line.strip()
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', text)
            if match:
                units = float(match.group(1))
            if text.startswith('NETS '):
                inside = True
                continue
            if text.startswith('END NETS'):
                break
            if not inside:
                continue
            if text.startswith('- '):
                name = text.split()[1].replace('\\', '')
                previous = None
            if re.search(r'\b(ROUTED|NEW|FIXED|COVER)\b', text):
                previous = None
            if previous is None and not re.search(r'\b(ROUTED|NEW|FIXED|COVER)\b', text):
                continue
            for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', text):
                if previous is None:
                    px = py = None
                else:
                    px, py = previous
                x = px if x == '*' else float(x) / units
                y = py if y == '*' else float(y) / units
                if x is None or y is None:
                    continue
                start = previous if previous is not None else (x, y)
                previous = (x, y)
                if name in skip or name in found:
                    continue
                sx0, sx1 = sorted((start[0], x))
                sy0, sy1 = sorted((start[1], y))
                for bx0, by0, bx1, by1 in grown:
                    if sx0 <= bx1 and sx1 >= bx0 and sy0 <= by1 and sy1 >= by0:
                        found.add(name)
                        break
    with open(args.output, 'w') as file:
        for net in sorted(found):
            file.write(net + '\n')
    print('%d nets near %d boxes' % (len(found), len(boxes)))


if __name__ == '__main__':
    main()
