#!/usr/bin/env python3
# Scan chain description of a level

import argparse
import re
import sys

PARTITION_INSTANCES = ["u_partition_nw", "u_partition_ne", "u_partition_sw", "u_partition_se"]
PARTITION_CHAINS = 8
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def fail(message):
    print(f"scan_description: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Read every instance's pin connections, bus pins bit by bit
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    loads = {}
    for statement in text.split(";"):
        statement = statement.strip()
        first = statement.split(None, 1)[0] if statement else ""
        if first in ("", "module", "endmodule", "input", "output", "inout", "wire"):
            continue
        if first == "assign":
            target, source = (plain(side) for side in statement[len("assign"):].split("="))
            instances[f"assign {target}"] = ("assign", {"A": source, "Y": target})
            loads.setdefault(source, []).append((f"assign {target}", "A"))
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    if not instances:
        fail(f"no instances in {path}")
    return instances, loads


# Follow a net through buffers and inverters to the chain's next element
# Returns (instance, pin, inversions); a scan_out port is returned as the instance "port".
def next_element(instances, loads, net, inversions, ports):
    found = []
    waiting = [(net, inversions)]
    seen = set()
    while waiting:
        net, parity = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.append(("port", net, parity))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin == "SI" and cell.startswith("SDF"):
                found.append((name, pin, parity))
            elif cell == "mxu_partition" and pin.startswith("scan_in["):
                found.append((name, pin, parity))
            elif pin == "A" and (cell == "assign" or re.match(r"(BUF|HB)", cell)):
                waiting.append((pins["Y"], parity))
            elif pin == "A" and cell.startswith("INV"):
                waiting.append((pins["Y"], parity + 1))
    if len(found) != 1:
        fail(f"net {net} leads to {len(found)} chain elements: {found[:4]}")
    return found[0]


# Trace one chain from its scan_in port to its scan_out port
def trace(instances, loads, chain, ports):
    net = f"scan_in[{chain}]"
    parity = 0
    elements = []
    while True:
        name, pin, parity = next_element(instances, loads, net, parity, ports)
        if name == "port":
            if pin != f"scan_out[{chain}]":
                fail(f"chain {chain} leaves at {pin}")
            return elements, parity
        cell, pins = instances[name]
        if cell == "mxu_partition":
            index = pin[len("scan_in["):-1]
            elements.append(("block", name, int(index), parity))
            net = pins.get(f"scan_out[{index}]")
        else:
            elements.append(("flop", name, parity))
            net = pins.get("QN")
            parity += 1
        if net is None:
            fail(f"chain {chain} stops at {name}, which drives nothing")
        if len(elements) > 100000:
            fail(f"chain {chain} loops")


# Read the layout's stitch report: domain and flop order of each chain
def read_report(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read chain report {path}: {error}")
    chain = None
    for line in lines:
        if line.startswith("chain "):
            match = re.match(r"chain (\d+) domain (\S+) flops (\d+) ", line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            chain = int(match.group(1))
            chains[chain] = {"domain": match.group(2), "length": int(match.group(3)), "flops": []}
        elif line.strip() and chain is not None:
            chains[chain]["flops"].append(plain(line))
        elif line.strip():
            fail(f"unparsed line in {path}: {line}")
    if not chains:
        fail(f"no chains in {path}")
    return chains


# Trace every chain of a level and hold it to the stitch report
def level_chains(netlist, report, numbers):
    instances, loads = read_netlist(netlist)
    ports = {f"scan_out[{number}]" for number in numbers}
    traced = {}
    for number in numbers:
        elements, parity = trace(instances, loads, number, ports)
        flops = [element[1] for element in elements if element[0] == "flop"]
        if number in report and flops != report[number]["flops"]:
            fail(f"chain {number} of {netlist} differs from the stitch report")
        traced[number] = (elements, parity)
    return traced


parser = argparse.ArgumentParser(description="Describe each scan chain of a level from its routed netlist and the stitch report.")
parser.add_argument("--level", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--partition-chains")
parser.add_argument("--partition-netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

report = read_report(args.chains)
if args.level == "mxu_top":
    if not args.partition_chains or not args.partition_netlist:
        fail("the top needs the partition's chain report and netlist")
    partition_report = read_report(args.partition_chains)
    print(f"scan_description: tracing the partition's {PARTITION_CHAINS} chains in {args.partition_netlist}")
    partition = level_chains(args.partition_netlist, partition_report, range(PARTITION_CHAINS))
    numbers = list(range(len(PARTITION_INSTANCES) * PARTITION_CHAINS)) + sorted(report)
else:
    partition_report = {}
    partition = {}
    numbers = sorted(report)
print(f"scan_description: tracing {len(numbers)} chains of {args.level} in {args.netlist}")
traced = level_chains(args.netlist, report, numbers)

lines = [
    f"# Scan chains of {args.level}, traced in its routed netlist from scan_in to scan_out",
    "# Shift with scan_en and test_mode high. Each scan cell passes SI to QN inverted, so polarity gives",
    "# the number of inversions from the chain's scan_in port to the cell's SI pin: + even, - odd.",
    "# Cell 1 is nearest scan_in. The last cell drives scan_out, and cell n reaches it after (length - n) shifts.",
]
total = 0
for number in numbers:
    elements, parity = traced[number]
    cells = []
    for element in elements:
        if element[0] == "flop":
            cells.append((element[1], element[2]))
            continue
        _, instance, index, entry_parity = element
        inner, _ = partition[index]
        for _, flop, inner_parity in inner:
            cells.append((f"{instance}/{flop}", entry_parity + inner_parity))
    blocks = [f"{element[1]} chain {element[2]}" for element in elements if element[0] == "block"]
    parity += sum(partition[element[2]][1] for element in elements if element[0] == "block")
    domain = report[number]["domain"] if number in report else partition_report[elements[0][2]]["domain"]
    through = f" through {', '.join(blocks)}" if blocks else ""
    lines.append(f"chain {number} scan_in scan_in[{number}] scan_out scan_out[{number}] clock {domain} "
                 f"length {len(cells)} out_polarity {'-' if parity % 2 else '+'}{through}")
    for position, (cell, cell_parity) in enumerate(cells, 1):
        lines.append(f"  {position} {'-' if cell_parity % 2 else '+'} {cell}")
    total += len(cells)
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"scan_description: {len(numbers)} chains, {total} scan cells, written to {args.out}")
