#!/usr/bin/env python3
# Wrapper netlist of a timing view

import argparse
import re
import sys


def fail(message):
    print(f"view_wrapper: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Write a netlist that places a level's timing view as one cell, with the level's ports.")
parser.add_argument("--liberty", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--module", required=True, help="name of the wrapper module")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    text = open(args.liberty).read()
except OSError as error:
    fail(f"cannot read {args.liberty}: {error}")

# Find the cell and the bus types
start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(args.cell), text)
if not start:
    fail(f"{args.liberty} has no cell {args.cell}")
types = {}
for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text[:start.start()], re.S):
    fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
    try:
        types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    except (KeyError, ValueError):
        fail(f"bus type {match.group(1)} has no bit_from or bit_to")
body = text[start.end():]

# Read the ports in their order, a bus once with its range
ports = []
seen = set()
pattern = re.compile(r'\n\s*(bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
for match in pattern.finditer(body):
    kind, name = match.groups()
    if kind == "pin" and "[" in name:
        if name.split("[")[0] not in seen:
            fail(f"bit {name} stands outside its bus")
        continue
    head = body[match.end():match.end() + 400]
    direction = re.search(r"direction\s*:\s*(\w+)\s*;", head)
    if not direction:
        fail(f"{kind} {name} has no direction")
    if direction.group(1) not in ("input", "output"):
        fail(f"{kind} {name} has direction {direction.group(1)}, which the wrapper does not take")
    width = None
    if kind == "bus":
        bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", head)
        if not bus_type or bus_type.group(1) not in types:
            fail(f"bus {name} has no known bus type")
        width = types[bus_type.group(1)]
    if name in seen:
        fail(f"{kind} {name} is listed twice")
    seen.add(name)
    ports.append((name, direction.group(1), width))
if not ports:
    fail(f"cell {args.cell} has no pins")

# Write the wrapper
lines = [f"// Wrapper of the {args.cell} view as one cell, written by scripts/view_wrapper.py",
         f"module {args.module} ({', '.join(name for name, _, _ in ports)});"]
for name, direction, width in ports:
    declared = f"[{width[0]}:{width[1]}] " if width else ""
    lines.append(f"  {direction} {declared}{name};")
connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
lines.append(f"  {args.cell} u_{args.cell} (\n    {connections}\n  );")
lines.append("endmodule")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
bits = sum(abs(width[0] - width[1]) + 1 if width else 1 for _, _, width in ports)
print(f"view_wrapper: {args.out}, {len(ports)} ports ({bits} bits) of {args.cell}")
