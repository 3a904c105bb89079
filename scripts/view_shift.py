#!/usr/bin/env python3
# Timing view with one group's arcs moved

import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"view_shift: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Copy a timing view with the delay or constraint tables of one timing type on the named pins moved by a fixed time.")
parser.add_argument("--liberty", required=True)
parser.add_argument("--pins", required=True, help="pin pattern, such as 'op_*'")
parser.add_argument("--type", required=True, help="timing type, such as setup_rising")
parser.add_argument("--shift", type=float, required=True, help="time added to every value, in the view's unit")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    text = open(args.liberty).read()
except OSError as error:
    fail(f"cannot read {args.liberty}: {error}")


def moved(values):
    numbers = [float(value) for value in values.split(",")]
    return ",".join(f"{number + args.shift:g}" for number in numbers)


# Move the tables of each matching timing group
pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text))
pieces = []
last = 0
count = 0
for number, pin in enumerate(pins):
    end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
    if not fnmatch.fnmatchcase(pin.group(1), args.pins):
        continue
    body = text[pin.start():end]
    groups = re.split(r"(\n\s*timing\s*\(\s*\)\s*\{)", body)
    for index in range(2, len(groups), 2):
        if re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(args.type), groups[index]):
            groups[index] = re.sub(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\w+\)\s*\{\s*values\()([^;]*)\);',
                                   lambda match: match.group(1) + re.sub(r'"([^"]*)"', lambda row: '"' + moved(row.group(1)) + '"', match.group(2)) + ");",
                                   groups[index])
            count += 1
    pieces.append(text[last:pin.start()])
    pieces.append("".join(groups))
    last = end
pieces.append(text[last:])
if count == 0:
    fail(f"no {args.type} group on pins {args.pins} in {args.liberty}")
with open(args.out, "w") as out:
    out.write(f"/* Copy moved by {args.shift:g} on the {args.type} arcs of {args.pins}, written by scripts/view_shift.py */\n")
    out.write("".join(pieces))
print(f"view_shift: {args.out}, {count} {args.type} groups on {args.pins} moved by {args.shift:g}")
