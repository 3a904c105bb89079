#!/usr/bin/env python3
# Bad copies of a routed netlist

import argparse
import re
import sys

GATE = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.S | re.M)


def fail(message):
    print(f"netlist_mutate: FAIL, {message}")
    sys.exit(1)


def pin(connections, name):
    match = re.search(r"\.%s\(([^()]*)\)" % name, connections)
    if not match:
        fail(f"no pin {name} in the chosen gate")
    return match


parser = argparse.ArgumentParser(description="Copy a netlist with one fault on its first AND2x2 gate.")
parser.add_argument("--kind", required=True, choices=["pin", "cell", "rail", "float"],
                    help="pin: input B on the net of A; cell: the gate made an OR2x2; rail: VSS on VDD; float: VSS open")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
gate = GATE.search(text)
if not gate:
    fail(f"no AND2x2 gate in {args.netlist}")
indent, flavor, space, name, opening, connections = gate.groups()
master = f"AND2x2_ASAP7_75t_{flavor}"

# Change the gate alone
if args.kind == "pin":
    first, second = pin(connections, "A"), pin(connections, "B")
    if first.group(1).strip() == second.group(1).strip():
        fail(f"{name} has A and B on one net")
    connections = connections[:second.start(1)] + first.group(1) + connections[second.end(1):]
    change = f"pin B moved from {second.group(1).strip()} to {first.group(1).strip()}"
elif args.kind == "cell":
    master = f"OR2x2_ASAP7_75t_{flavor}"
    change = f"made an {master}"
else:
    ground = pin(connections, "VSS")
    if ground.group(1).strip() != "VSS":
        fail(f"{name} has VSS on {ground.group(1)}")
    connections = connections[:ground.start(1)] + ("VDD" if args.kind == "rail" else "") + connections[ground.end(1):]
    change = "VSS pin put on VDD" if args.kind == "rail" else "VSS pin left open"

with open(args.out, "w") as out:
    out.write(text[:gate.start()] + f"{indent}{master}{space}{name}{opening}{connections});" + text[gate.end():])
print(f"netlist_mutate: instance {name.strip()} {change}, in {args.out}")
