#!/usr/bin/env python3
"""Blackbox modules with the ports of cells or macros, taken from their Verilog models, and for a
proof a clock gate as the AND of its clock with its enables."""

import argparse
import re


def stub(text, module):
    match = re.search(r'\bmodule\s+%s\b(.*?)\bendmodule\b' % re.escape(module), text, re.S)
    if not match:
        raise SystemExit('no module %s' % module)
    body = re.sub(r'//[^\n]*', '', match.group(1))
    header = body[:body.index(';') + 1]
    declarations = re.findall(r'^\s*((?:input|output|inout)\b[^;]*;)', body, re.M)
    if not declarations:
        raise SystemExit('no port declarations in %s' % module)
    return '(* blackbox *)\nmodule %s%s\n%s\nendmodule\n' % (module, header, '\n'.join('  ' + d.strip() for d in declarations))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', action='append', required=True, metavar='MODULE=FILE')
    parser.add_argument('--clock-gate', action='append', default=[], metavar='MODULE=FILE',
                        help='a gate with pins GCLK, GATE, CLK and SCE, modelled as CLK & (GATE | SCE)')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    stubs = []
    for entry in args.model:
        module, _, path = entry.partition('=')
        stubs.append(stub(open(path).read(), module))
    for entry in args.clock_gate:
        module, _, path = entry.partition('=')
        ports = re.findall(r'\w+', stub(open(path).read(), module).split('(', 2)[2].split(')')[0])
        if sorted(ports) != ['CLK', 'GATE', 'GCLK', 'SCE']:
            raise SystemExit('%s has ports %s' % (module, ports))
        stubs.append('module %s (GCLK, GATE, CLK, SCE);\n  output GCLK;\n  input GATE, CLK, SCE;\n'
                     '  assign GCLK = CLK & (GATE | SCE);\nendmodule\n' % module)
    open(args.output, 'w').write('\n'.join(stubs))


if __name__ == '__main__':
    main()
