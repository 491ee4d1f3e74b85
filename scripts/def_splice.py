#!/usr/bin/env python3
"""Puts the routes of some nets from one DEF into another, entry for entry in the NETS section."""

import argparse
import sys


def net_entries(lines):
    """Name -> (first, last) line index of each entry in NETS."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith('NETS '):
            inside = True
            continue
        if text.startswith('END NETS'):
            break
        if not inside:
            continue
        if text.startswith('- '):
            start = index
            name = text.split()[1].replace('\\', '')
        if start is not None and text.endswith(';'):
            entries[name] = (start, index)
            start = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='DEF whose NETS entries are replaced')
    parser.add_argument('--routed', required=True, help='DEF that holds the new routes')
    parser.add_argument('--nets', required=True, help='file of net names, one a line')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    base = open(args.base).read().split('\n')
    routed = open(args.routed).read().split('\n')
    names = sorted(set(name.replace('\\', '') for name in open(args.nets).read().split('\n') if name))
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    replace = {}
    for name in names:
        if name not in base_entries:
            continue
        if name not in routed_entries:
            sys.exit('net %s is not in %s' % (name, args.routed))
        first, last = routed_entries[name]
        replace[base_entries[name][0]] = (base_entries[name][1], routed[first:last + 1])
    output = []
    index = 0
    while index < len(base):
        if index in replace:
            last, lines = replace[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(base[index])
            index += 1
    open(args.output, 'w').write('\n'.join(output))
    print('%d of %d nets spliced' % (len(replace), len(names)))


if __name__ == '__main__':
    main()
