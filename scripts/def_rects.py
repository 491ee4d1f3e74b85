#!/usr/bin/env python3
"""RECT patches of the routes in a DEF's NETS section: net, layer and box in database units."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_path')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    token = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)'
                       r'|\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)')
    rects = []
    inside = False
    name = None
    layer = None
    point = None
    with open(args.def_path) as file:
        for line in file:
            text = line.strip()
            if text.startswith('NETS '):
                inside = True
                continue
            if text.startswith('END NETS'):
                break
            if not inside:
                continue
            if text.startswith('- '):
                name = text.split()[1]
                layer = None
                point = None
                text = text.split('+', 1)[1] if '+' in text else ''
            for match in token.finditer(text):
                if match.group(7):
                    layer = match.group(7)
                    point = None
                elif match.group(3) is not None:
                    if point is None or layer is None:
                        raise SystemExit('RECT without a point in net %s' % name)
                    x, y = point
                    dx1, dy1, dx2, dy2 = (int(match.group(k)) for k in (3, 4, 5, 6))
                    rects.append('%s %s %d %d %d %d' % (name, layer, x + dx1, y + dy1, x + dx2, y + dy2))
                else:
                    x = point[0] if match.group(1) == '*' else int(match.group(1))
                    y = point[1] if match.group(2) == '*' else int(match.group(2))
                    point = (x, y)
    with open(args.output, 'w') as file:
        file.write('\n'.join(rects) + '\n')
    print('%d patches' % len(rects))


if __name__ == '__main__':
    main()
