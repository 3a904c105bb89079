#!/usr/bin/env python3
# SLVT share of each level

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}

# Tap, fill and decap cells carry no logic, so they count towards no flavor
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt_share: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "NETLIST"), required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--blocks", nargs="*", default=[], help="macros and hardened blocks, counted apart")
    options = parser.parse_args()

    failures = 0
    for name, path in options.level:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
        counts = {"SL": 0, "L": 0, "R": 0}
        blocks = 0
        physical = 0
        for match in INSTANCE.finditer(text):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            flavor = FLAVOR.search(cell)
            if PHYSICAL_ONLY.match(cell):
                physical += 1
            elif flavor:
                counts[flavor.group(1)] += 1
            elif cell in options.blocks or cell in defined:
                blocks += 1
            else:
                fail(f"{name}: cell {cell} has no threshold flavor")
        cells = sum(counts.values())
        if cells == 0:
            fail(f"{name}: no standard cells in {path}")
        share = 100.0 * counts["SL"] / cells
        verdict = "ok" if share <= options.limit else f"FAIL, over {options.limit:g}%"
        print(f"slvt_share: {name} ({path}): {cells} cells, SLVT {counts['SL']}, LVT {counts['L']}, "
              f"RVT {counts['R']}, {physical} tap, fill and decap cells and {blocks} blocks left out")
        print(f"slvt_share: {name} SLVT {share:.1f}%, {verdict}")
        failures += share > options.limit
    if failures:
        fail(f"{failures} of {len(options.level)} levels over {options.limit:g}% SLVT")
    print(f"slvt_share: PASS, every level at or under {options.limit:g}% SLVT")


if __name__ == "__main__":
    main()
