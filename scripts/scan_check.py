#!/usr/bin/env python3
# Scan shift check

import argparse
import re
import sys

FLOP = re.compile(r"^\s*((?:SDF|DFF|DHL|DLL)\w*)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    print(f"scan_check: FAIL, {message}")
    sys.exit(1)


# Read the chains that the layout reports, by scan_in index
def read_report(path):
    lengths = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read chain report {path}: {error}")
    for line in text.splitlines():
        if not line.startswith("chain "):
            continue
        match = re.match(r"chain (\d+) domain (\S+) flops (\d+) ", line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        fail(f"no chains in {path}")
    return lengths


# Count the flops of a netlist, scan flops apart
def count_flops(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    scan = 0
    plain = []
    for match in FLOP.finditer(text):
        if match.group(1).startswith("SDF"):
            scan += 1
        else:
            plain.append(match.group(2))
    return scan, plain


def read_trace(path, chains):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read trace {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != chains or len(fields[2]) != chains:
            fail(f"unparsed trace line: {line}")
        # Bit strings print the highest chain first
        rows.append((fields[1][::-1], fields[2][::-1].lower()))
    return rows


# Find the latency and polarity at which every output bit repeats an input bit
def measure(rows, chain, longest):
    cycles = len(rows)
    for length in range(1, min(longest, cycles - 32) + 1):
        inverted = length % 2 == 1
        matched = True
        for cycle in range(length, cycles):
            expected = rows[cycle - length][0][chain]
            if inverted:
                expected = "1" if expected == "0" else "0"
            if rows[cycle][1][chain] != expected:
                matched = False
                break
        if matched:
            return length
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, default=350)
    parser.add_argument("--report", required=True, help="the level's own chain report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-report", help="chain report of the partition, at the top")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains", type=int, default=8)
    parser.add_argument("--partitions", type=int, default=0, help="instances whose chains come first")
    options = parser.parse_args()

    print(f"scan_check: {options.level}, {options.chains} chains from {options.trace}")
    expected = {}
    flops, plain = count_flops(options.netlist)
    if options.partitions:
        if not options.partition_report or not options.partition_netlist:
            fail("a level with partitions needs their chain report and netlist")
        partition_lengths = read_report(options.partition_report)
        partition_flops, partition_plain = count_flops(options.partition_netlist)
        flops += options.partitions * partition_flops
        plain += [f"partition {name}" for name in partition_plain]
        for instance in range(options.partitions):
            for chain in range(options.partition_chains):
                if chain not in partition_lengths:
                    fail(f"the partition's report has no chain {chain}")
                expected[instance * options.partition_chains + chain] = partition_lengths[chain]
    for chain, length in read_report(options.report).items():
        expected[chain] = length
    if plain:
        fail(f"{len(plain)} flops have no scan input, first {plain[0]}")
    if sorted(expected) != list(range(options.chains)):
        fail(f"the reports list chains {sorted(expected)}, the level has {options.chains}")

    rows = read_trace(options.trace, options.chains)
    longest = max(options.limit, max(expected.values()))
    if len(rows) < longest + 64:
        fail(f"the trace has {len(rows)} cycles, too few for chains of {longest}")
    failures = 0
    total = 0
    for chain in range(options.chains):
        length = measure(rows, chain, longest)
        if length is None:
            print(f"scan_check: chain {chain} FAIL, the pattern never leaves scan_out[{chain}] within {longest} cycles")
            failures += 1
            continue
        total += length
        polarity = "inverted" if length % 2 else "true"
        problems = []
        if length != expected[chain]:
            problems.append(f"the layout reports {expected[chain]}")
        if length > options.limit:
            problems.append(f"over the limit of {options.limit}")
        verdict = "FAIL, " + ", ".join(problems) if problems else "ok"
        print(f"scan_check: chain {chain} length {length}, {polarity}, {verdict}")
        failures += bool(problems)
    print(f"scan_check: {total} flops on chains, {flops} scan flops in the netlists")
    if failures == 0 and total != flops:
        fail(f"the chains hold {total} flops and the netlists {flops}")
    if failures:
        fail(f"{failures} of {options.chains} chains")
    print(f"scan_check: PASS, {options.level}, {options.chains} chains, longest {max(expected.values())}")


if __name__ == "__main__":
    main()
