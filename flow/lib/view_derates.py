#!/usr/bin/env python3
"""Timing view derates"""

import argparse
import re
import sys

TABLE = re.compile(r'(cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\(([^;]*?)\);', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:e-?\d+)?')


def fail(message):
    print(f"view_derates: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group opened before start"""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            fail("a group is not closed")
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return index


def read_arrivals(path):
    arrivals = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 8 or fields[7] not in ('on', 'off'):
                fail(f"unparsed line in {path}: {line.strip()}")
            port, clock, edge = fields[0:3]
            times = dict(zip(('rise_early', 'rise_late', 'fall_early', 'fall_late'), map(float, fields[3:7])))
            arrivals.setdefault((port, clock, edge), {})[fields[7]] = times
    return arrivals


def read_latency(path):
    means = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith('#') or not line.strip():
                continue
            match = re.fullmatch(r'(\S+) (-?[0-9.]+)', line.strip())
            if not match:
                fail(f"unparsed line in {path}: {line.strip()}")
            means[match.group(1)] = float(match.group(2))
    return means


def rewrite_values(body, change):
    """Apply change(kind, numbers) to each cell_rise and cell_fall table of a timing group"""
    def replace(match):
        numbers = [float(value) for value in NUMBER.findall(match.group(3))]
        changed = iter(change(match.group(1), numbers))
        values = NUMBER.sub(lambda _: f"{next(changed):.2f}".rstrip('0').rstrip('.'), match.group(3))
        return f"{match.group(1)}({match.group(2)}) {{\n values({values});"
    return TABLE.sub(replace, body)


def main():
    parser = argparse.ArgumentParser(description="Give a timing view's clock-to-output arcs their derates")
    parser.add_argument('--model', required=True, help="view as the timing model writes it")
    parser.add_argument('--arrivals', required=True, help="output arrivals with and without derates")
    parser.add_argument('--latency', required=True, help="mean clock arrival at the registers")
    parser.add_argument('--title', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text = open(args.model).read()
    arrivals = read_arrivals(args.arrivals)
    means = read_latency(args.latency)
    scaled = shifted = 0
    pieces = []
    position = 0

    # Walk the pins and their timing groups
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if pin.start() < position:
            continue
        name = pin.group(1)
        end = group_end(text, pin.end())
        body = text[pin.end():end]
        out_body = []
        cursor = 0
        for group in re.finditer(r'timing\(\)\s*\{', body):
            group_stop = group_end(body, group.end())
            timing = body[group.end():group_stop]
            kind = re.search(r'timing_type : (\w+);', timing)
            related = re.search(r'related_pin : "([^"]+)";', timing)
            kind = kind.group(1) if kind else 'combinational'

            # Scale a clock-to-output arc by its output's own derate
            if kind in ('rising_edge', 'falling_edge'):
                if not related:
                    fail(f"{name}: a {kind} arc without a related pin")
                edge = '^' if kind == 'rising_edge' else 'v'
                key = (name, related.group(1), edge)
                if key not in arrivals or set(arrivals[key]) != {'on', 'off'}:
                    fail(f"{name}: no arrival of {related.group(1)} {edge} with and without derates")
                side = 'early' if 'sdf_cond' in timing else 'late'

                def scale(table, numbers, key=key, side=side):
                    column = f"{'rise' if table == 'cell_rise' else 'fall'}_{side}"
                    plain = arrivals[key]['off'][column]
                    if plain <= 0:
                        fail(f"{key[0]}: arrival {plain} ps without derates")
                    factor = arrivals[key]['on'][column] / plain
                    return [value * factor for value in numbers]
                timing = rewrite_values(timing, scale)
                scaled += 1

            # Put the mean register arrival into the clock tree paths
            elif kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                if name not in means:
                    fail(f"{name}: a clock tree path but no mean arrival")
                first = NUMBER.findall(TABLE.search(timing).group(3))
                offset = means[name] - float(first[0])
                timing = rewrite_values(timing, lambda table, numbers, offset=offset: [value + offset for value in numbers])
                shifted += 1

            elif kind == 'combinational':
                fail(f"{name}: a combinational arc, which this script does not derate")
            out_body.append(body[cursor:group.end()])
            out_body.append(timing)
            cursor = group_stop
        out_body.append(body[cursor:])
        pieces.append(text[position:pin.end()])
        pieces.append(''.join(out_body))
        position = end
    pieces.append(text[position:])

    if not scaled:
        fail("no clock-to-output arc found")
    clocks = ', '.join(f"{clock} {mean:.1f} ps" for clock, mean in sorted(means.items()))
    header = (
        f"/* {args.title} */\n"
        "/* Every delay and constraint arc holds the sign-off derates: 5% early and late on cells and nets, and 10% on\n"
        "   macros that have only a typical view. Set the derate of this cell to 1.0 where it is placed. */\n"
        "/* The clock tree paths give the mean arrival of each clock at the registers, midway between early and late\n"
        f"   ({clocks}), which the clock tree above balances the clock pin to. */\n")
    with open(args.out, 'w') as channel:
        channel.write(header)
        channel.write(''.join(pieces))
    print(f"view_derates: {scaled} clock-to-output groups derated, {shifted} clock tree paths set to the mean, {args.out}")


if __name__ == '__main__':
    main()
