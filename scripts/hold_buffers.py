#!/usr/bin/env python3
"""Hold buffers by path"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')
CATEGORIES = [
    ('scan', "Scan shift paths (flop to scan input)"),
    ('input', "Input ports to their registers"),
    ('partition_out', "Partition outputs to spine registers"),
    ('partition_in', "Spine registers to partition inputs"),
    ('output', "Registers to output ports"),
    ('macro', "Paths to and from SRAM macros"),
    ('other', "Register to register"),
]


def fail(message):
    print(f"hold_buffers: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_directions(lefs):
    outputs = collections.defaultdict(set)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin and words[1].startswith('OUTPUT'):
                outputs[macro].add(re.sub(r'\[\d+\]$', '', pin))
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Count a routed netlist's hold buffers by the path they delay")
    parser.add_argument('netlist')
    parser.add_argument('--lef', nargs='+', required=True, help="LEF files that give every cell's pin directions")
    parser.add_argument('--block', nargs='*', default=[], help="hardened block cells")
    parser.add_argument('--macro', nargs='*', default=[], help="SRAM macro cells")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    text = open(args.netlist).read()
    module = re.search(r'^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule', text, re.S | re.M)
    if not module:
        fail(f"no module in {args.netlist}")
    body = module.group(3)
    inputs = set()
    for declaration in re.finditer(r'^\s*input\s+(\[[^\]]*\]\s*)?(\S+);', body, re.M):
        inputs.add(declaration.group(2))

    # Read every instance and the nets on its pins
    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    pins_of = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ('input', 'output', 'wire', 'assign', 'inout'):
            continue
        name = name.strip()
        cells[name] = cell
        pins_of[name] = {}
        for pin, nets in CONNECTION.findall(pins):
            if cell not in outputs:
                fail(f"no LEF gives the pins of {cell}")
            for net in nets.strip().strip('{}').split(','):
                net = net.strip()
                if not net or "'b" in net:
                    continue
                pins_of[name][pin] = net
                if pin in outputs[cell]:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def port_name(net):
        return re.sub(r'\[\d+\]$', '', net.lstrip('\\'))

    def is_hold(name):
        return re.fullmatch(r'hold\d+', name) is not None

    def is_port_buffer(name, kind):
        return re.fullmatch(kind + r'\d+', name) is not None

    # Walk back from a buffer to what starts its path, and forward to what ends it
    def source(net):
        while net in drivers:
            name, _ = drivers[net]
            if not (is_hold(name) or is_port_buffer(name, 'input')):
                return drivers[net]
            net = pins_of[name].get('A')
        return ('port', port_name(net)) if port_name(net) in inputs else ('undriven', net)

    def sinks(net, seen):
        found = []
        for name, pin in loads.get(net, []):
            if is_hold(name) and name not in seen:
                seen.add(name)
                found += sinks(pins_of[name]['Y'], seen)
            elif is_port_buffer(name, 'output'):
                found.append(('port', 'output'))
            else:
                found.append((name, pin))
        if not loads.get(net) and net not in drivers:
            found.append(('port', 'output'))
        return found

    counts = collections.Counter()
    holds = [name for name in cells if is_hold(name)]
    for name in holds:
        start = source(pins_of[name]['A'])
        ends = sinks(pins_of[name]['Y'], {name})
        end_cells = [cells.get(end[0]) for end in ends]
        if any(pin == 'SI' for _, pin in ends):
            kind = 'scan'
        elif start[0] == 'port':
            kind = 'input'
        elif cells.get(start[0]) in args.block:
            kind = 'partition_out'
        elif any(cell in args.block for cell in end_cells):
            kind = 'partition_in'
        elif any(end == ('port', 'output') for end in ends):
            kind = 'output'
        elif cells.get(start[0]) in args.macro or any(cell in args.macro for cell in end_cells):
            kind = 'macro'
        else:
            kind = 'other'
        counts[kind] += 1

    print(f"hold_buffers: {args.netlist}")
    for key, label in CATEGORIES:
        print(f"{counts[key]:7d}  {label}")
    print(f"{len(holds):7d}  Hold buffers in all")


if __name__ == '__main__':
    main()
