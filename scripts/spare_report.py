#!/usr/bin/env python3
# Spare cell report

import argparse
import collections
import gzip
import json
import math
import re
import sys

SPARE = re.compile(r"^spare_(\d{2})_(?:(tie)|([a-z0-9]+)_(\d+))$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_KINDS = ("ff", "pff")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
REACH_CEILING = 40.0


class ReadError(Exception):
    pass


def progress(message):
    print(f"spare_report: {message}", flush=True)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


def read_liberty(paths):
    cells = {}
    units = set()
    for path in paths:
        cell = pin = group = None
        try:
            with open_text(path) as lines:
                for line in lines:
                    text = line.strip()
                    if text.startswith("leakage_power_unit"):
                        units.add(text.split(":", 1)[1].strip(' ";'))
                    elif text.startswith("cell (") or text.startswith("cell("):
                        cell = text[text.index("(") + 1:text.index(")")].strip().strip('"')
                        cells[cell] = {"area": None, "leakage": None, "default": None, "inputs": [], "outputs": []}
                        pin = None
                    elif cell is None:
                        continue
                    elif text.startswith("leakage_power"):
                        group = {"value": None, "when": False}
                    elif group is not None:
                        if text.startswith("value"):
                            group["value"] = float(text.split(":", 1)[1].strip(' ";'))
                        elif text.startswith("when"):
                            group["when"] = True
                        elif text.startswith("}"):
                            if not group["when"] and group["value"] is not None:
                                cells[cell]["default"] = (cells[cell]["default"] or 0.0) + group["value"]
                            group = None
                    elif text.startswith("area") and cells[cell]["area"] is None:
                        cells[cell]["area"] = float(text.split(":", 1)[1].strip(" ;"))
                    elif text.startswith("cell_leakage_power"):
                        cells[cell]["leakage"] = float(text.split(":", 1)[1].strip(" ;"))
                    elif text.startswith("pg_pin"):
                        pin = None
                    elif text.startswith("pin (") or text.startswith("pin("):
                        pin = text[text.index("(") + 1:text.index(")")].strip().strip('"')
                    elif text.startswith("direction") and pin:
                        direction = text.split(":", 1)[1].strip(' ";')
                        if direction == "input":
                            cells[cell]["inputs"].append(pin)
                        elif direction == "output":
                            cells[cell]["outputs"].append(pin)
                        pin = None
        except (OSError, EOFError, ValueError) as error:
            raise ReadError(f"cannot read {path}: {error}")
    if not cells:
        raise ReadError("no cells in the Liberty files")

    # Take the state-independent leakage where a cell gives no cell_leakage_power
    # The kit's cells carry only leakage_power groups, and the library default of 0 would hide every cell's leakage.
    for data in cells.values():
        if data["leakage"] is None:
            data["leakage"] = data["default"]
    if len(units) != 1:
        raise ReadError(f"the Liberty files give {len(units)} leakage units ({', '.join(sorted(units)) or 'none'})")
    return cells, units.pop()


def statements(numbered):
    """Yield each DEF statement of a section with the line it starts on, up to the section's END."""
    words = []
    start = number = 0
    for number, line in numbered:
        text = line.strip()
        if not words and text.startswith("END "):
            return
        if not text:
            continue
        if not words:
            start = number
        words.append(text)
        if text.endswith(";"):
            yield start, " ".join(words)
            words = []
    raise ReadError(f"section ends without END at line {number}")


def read_def(path):
    components = {}
    nets = {}
    pins_of = collections.defaultdict(dict)
    dbu = None
    declared = None
    sections = set()
    with open_text(path) as lines:
        numbered = enumerate(lines, 1)
        for number, line in numbered:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                dbu = header_number(words, 3, number)
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                declared = header_number(words, 1, number)
                for start, text in statements(numbered):
                    parse_component(text, start, components)
                progress(f"read {len(components)} components")
            elif words[0] == "NETS":
                if "COMPONENTS" not in sections:
                    raise ReadError(f"no COMPONENTS section ahead of NETS in {path}")
                sections.add("NETS")
                for start, text in statements(numbered):
                    parse_net(text, start, components, nets, pins_of)
                progress(f"read {len(nets)} nets that touch spare cells")
    if dbu is None:
        raise ReadError(f"no UNITS DISTANCE MICRONS in {path}")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise ReadError(f"no {section} section in {path}")
    if declared != len(components):
        raise ReadError(f"COMPONENTS declares {declared} but {len(components)} are listed")
    return dbu, components, nets, pins_of


def header_number(words, index, number):
    try:
        return int(words[index])
    except (IndexError, ValueError):
        raise ReadError(f"cannot parse line {number}: {' '.join(words)}")


def parse_component(text, number, components):
    words = text.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise ReadError(f"cannot parse the component at line {number}: {text[:120]}")
    name, master = words[1], words[2]
    position = None
    for index, word in enumerate(words):
        if word in PLACEMENTS:
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                position = (int(words[index + 2]), int(words[index + 3]))
            except (IndexError, ValueError):
                raise ReadError(f"cannot parse the placement at line {number}: {text[:120]}")
    if name in components:
        raise ReadError(f"component {name} listed twice (line {number})")
    components[name] = (master, position)


def parse_net(text, number, components, nets, pins_of):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise ReadError(f"cannot parse the net at line {number}: {text[:120]}")
    name = words[1]
    members = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ReadError(f"cannot parse the connections of net {name} at line {number}")
        instance, pin = words[index + 1], words[index + 2]
        if instance != "PIN" and instance not in components:
            raise ReadError(f"net {name} at line {number} names no component {instance}")
        members.append((instance, pin))
        index += 4
    if any(instance.startswith("spare_") for instance, _ in members):
        nets[name] = members
        for instance, pin in members:
            if instance.startswith("spare_"):
                pins_of[instance][pin] = name


def read_kinds(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    match = re.search(r"^\s*set\s+spare_group\s*\{([^}]*)\}", text, re.M)
    if not match:
        raise ReadError(f"no spare_group in {path}")
    words = match.group(1).split()
    if not words or len(words) % 3:
        raise ReadError(f"cannot parse spare_group in {path}")
    return {words[index]: words[index + 1] for index in range(0, len(words), 3)}


def classify(name, kind, group, cell, pins_of, nets):
    """Return spare, used or loose, the last for a spare that neither holds its tie nor drives anything."""
    pins = pins_of.get(name, {})
    tie_net = f"spare_{group}_tie_low"
    tie_driven = (f"spare_{group}_tie", "L") in nets.get(tie_net, [])

    def drives(pin):
        return pin in pins and len(nets[pins[pin]]) > 1

    if kind == "tie":
        if pins.get("L") == tie_net:
            return "spare"
        return "used" if drives("L") else "loose"
    if kind in FLOP_KINDS:
        if pins.get("D") == tie_net and tie_driven and all(pin in pins for pin in ("CLK", "SE", "SI")):
            return "spare"
        if "D" in pins and pins["D"] != tie_net and drives("D"):
            return "used"
        return "loose"
    if any(drives(pin) for pin in cell["outputs"]):
        return "used"
    if tie_driven and all(pins.get(pin) == tie_net for pin in cell["inputs"]):
        return "spare"
    return "loose"


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def build_report(options):
    progress(f"reading {len(options.liberty)} Liberty files")
    library, leakage_unit = read_liberty(options.liberty)
    progress(f"read {len(library)} cells, leakage in {leakage_unit}")
    match = re.fullmatch(r"1\s*([a-zA-Z]+)", leakage_unit)
    unit = match.group(1) if match else leakage_unit

    kinds = read_kinds(options.settings)
    progress(f"spare kinds from {options.settings}: {' '.join(kinds)}")

    progress(f"reading {options.def_file}")
    try:
        dbu, components, nets, pins_of = read_def(options.def_file)
    except OSError as error:
        raise ReadError(f"cannot read {options.def_file}: {error}")

    # Sort the components
    spares = {}
    logic = {}
    cells = {}
    for name, (master, position) in components.items():
        if not STANDARD_CELL.search(master) or PHYSICAL_ONLY.match(master):
            if name.startswith("spare_"):
                raise ReadError(f"spare {name} is not a standard cell ({master})")
            continue
        if position is None:
            raise ReadError(f"cell {name} ({master}) is not placed")
        if master not in library or library[master]["area"] is None or library[master]["leakage"] is None:
            raise ReadError(f"no Liberty area or leakage for {master} ({name})")
        cells[name] = master
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                raise ReadError(f"cannot read the group and kind of {name}")
            kind = match.group(2) or match.group(3)
            if not library[master]["outputs"] or (kind != "tie" and not library[master]["inputs"]):
                raise ReadError(f"the Liberty gives no pin directions for {master} ({name})")
            spares[name] = {"group": match.group(1), "kind": kind, "master": master, "position": position}
        else:
            logic[name] = position
    if not spares:
        raise ReadError(f"no spare cells in {options.def_file}")
    progress(f"{len(cells)} placed standard cells, {len(spares)} of them spares")

    # Classify the spares
    for name, spare in spares.items():
        spare["status"] = classify(name, spare["kind"], spare["group"], library[spare["master"]], pins_of, nets)
    groups = sorted({spare["group"] for spare in spares.values()})
    progress(f"classified the spares of {len(groups)} groups")

    # Locate each group at its spare gates
    centers = {}
    for group in groups:
        members = [spare for spare in spares.values() if spare["group"] == group]
        gates = [spare for spare in members if spare["kind"] != "tie" and spare["kind"] not in FLOP_KINDS
                 and spare["status"] == "spare"]
        chosen = gates or members
        centers[group] = (sum(spare["position"][0] for spare in chosen) / len(chosen) / dbu,
                          sum(spare["position"][1] for spare in chosen) / len(chosen) / dbu)

    # Measure each logic cell's distance to its nearest group
    if not logic:
        raise ReadError(f"no logic cells in {options.def_file}")
    distances = []
    farthest = (-1.0, None, None)
    for name, (x, y) in logic.items():
        x, y = x / dbu, y / dbu
        group, distance = min(((group, math.hypot(x - center[0], y - center[1])) for group, center in centers.items()),
                              key=lambda item: item[1])
        distances.append(distance)
        if distance > farthest[0]:
            farthest = (distance, name, group)
    largest, far_cell, far_group = farthest
    high = percentile(distances, 0.99)
    progress(f"measured {len(distances)} logic cells against {len(centers)} groups")

    # Sum area and leakage
    table = collections.OrderedDict()
    for spare in sorted(spares.values(), key=lambda spare: (spare["kind"], spare["master"])):
        row = table.setdefault((spare["kind"], spare["master"]), {"count": 0, "area": 0.0, "leakage": 0.0})
        row["count"] += 1
        row["area"] += library[spare["master"]]["area"]
        row["leakage"] += library[spare["master"]]["leakage"]
    spare_area = sum(row["area"] for row in table.values())
    spare_leakage = sum(row["leakage"] for row in table.values())
    level_area = sum(library[master]["area"] for master in cells.values())
    level_leakage = sum(library[master]["leakage"] for master in cells.values())

    # Run the checks
    limit = min(options.reach_limit, REACH_CEILING)
    slvt = sorted(name for name, spare in spares.items() if spare["master"].endswith("_SL"))
    missing = []
    for group in groups:
        present = {spare["kind"] for spare in spares.values() if spare["group"] == group}
        missing += [f"{group}:{kind}" for kind in kinds if kind not in present]
    loose = sorted(name for name, spare in spares.items() if spare["status"] == "loose")
    used = sorted(name for name, spare in spares.items() if spare["status"] == "used")
    free = len(spares) - len(used)
    checks = [
        ("slvt", not slvt, f"{len(slvt)} of {len(spares)} spares on SLVT cells" + (f" ({', '.join(slvt[:5])})" if slvt else "")),
        ("kinds", not missing, f"{len(groups) * len(kinds) - len(missing)} of {len(groups) * len(kinds)} kinds present "
         f"in {len(groups)} groups" + (f", missing {' '.join(missing[:8])}" if missing else "")),
        ("tie", not loose, f"{free - len(loose)} of {free} unused spares tied" + (f", loose {' '.join(loose[:8])}" if loose else "")),
        ("reach", largest <= limit, f"largest distance {largest:.1f} um, limit {limit:g} um"),
    ]

    # Write the report
    lines = [f"Spare cells of {options.level}", "",
             f"Layout: {options.def_file}",
             f"Liberty: {len(options.liberty)} files, area in um2, leakage in {leakage_unit} "
             "(cell_leakage_power, or the leakage_power groups without a when condition)",
             f"Kinds: {' '.join(kinds)} (from {options.settings})", "",
             "Spares by kind",
             f"  {'kind':<6} {'master':<22} {'count':>6} {'area (um2)':>11} {'leakage (' + unit + ')':>16}"]
    for (kind, master), row in table.items():
        lines.append(f"  {kind:<6} {master:<22} {row['count']:>6} {row['area']:>11.3f} {row['leakage']:>16.1f}")
    lines += [f"  {'total':<6} {'':<22} {len(spares):>6} {spare_area:>11.3f} {spare_leakage:>16.1f}", "",
              "Level",
              f"  Placed standard cells with spares     {len(cells)}",
              f"  Placed standard cells without spares  {len(cells) - len(spares)}",
              f"  Spares' share of the cells            {percent(len(spares), len(cells)):.2f} %",
              f"  Cell area                             {level_area:.3f} um2, spares {percent(spare_area, level_area):.2f} %",
              f"  Cell leakage                          {level_leakage:.1f} {unit}, "
              f"spares {percent(spare_leakage, level_leakage):.2f} %",
              "  Tap, fill and decap cells, macros and blocks are left out.", "",
              "Groups",
              f"  Groups                                {len(groups)}",
              f"  Still spare                           {len(spares) - len(used) - len(loose)}",
              f"  Used                                  {len(used)}",
              f"  Neither tied nor used                 {len(loose)}"]
    for title, names in (("Used spares", used), ("Spares neither tied nor used", loose)):
        if names:
            lines += ["", title]
            for name in names:
                connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins_of.get(name, {}).items()))
                lines.append(f"  {name:<20} {spares[name]['master']:<22} {connections or 'no nets'}")
    lines += ["", "Reach",
              f"  Logic cells                           {len(distances)}",
              f"  Largest distance to a group           {largest:.1f} um ({far_cell}, group {far_group})",
              f"  99th percentile                       {high:.1f} um", "",
              "Checks"]
    for name, passed, figure in checks:
        lines.append(f"  check {name}: {'PASS' if passed else 'FAIL'}, {figure}")
    failed = [name for name, passed, _ in checks if not passed]
    lines += ["", f"{options.level}: {'FAIL, ' + ' '.join(failed) if failed else 'PASS'}"]

    figures = {
        "level": options.level, "def": options.def_file, "leakage_unit": leakage_unit,
        "spares": {"count": len(spares), "area_um2": round(spare_area, 4), "leakage": round(spare_leakage, 2),
                   "by_kind": [{"kind": kind, "master": master, "count": row["count"], "area_um2": round(row["area"], 4),
                                "leakage": round(row["leakage"], 2)} for (kind, master), row in table.items()]},
        "cells": {"with_spares": len(cells), "without_spares": len(cells) - len(spares),
                  "spare_share_percent": round(percent(len(spares), len(cells)), 3)},
        "area": {"level_um2": round(level_area, 3), "spare_share_percent": round(percent(spare_area, level_area), 3)},
        "leakage": {"level": round(level_leakage, 1), "spare_share_percent": round(percent(spare_leakage, level_leakage), 3)},
        "groups": len(groups),
        "status": {"spare": len(spares) - len(used) - len(loose), "used": len(used), "loose": len(loose)},
        "used": [{"name": name, "master": spares[name]["master"], "pins": pins_of.get(name, {})} for name in used],
        "reach": {"largest_um": round(largest, 2), "cell": far_cell, "group": far_group,
                  "p99_um": round(high, 2), "limit_um": limit},
        "checks": {name: {"result": "PASS" if passed else "FAIL", "figure": figure} for name, passed, figure in checks},
        "result": "FAIL" if failed else "PASS",
    }
    return lines, figures


def write(path, text):
    if path:
        with open(path, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Report a level's spare cells and check their ties and reach")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty files (.lib or .lib.gz)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True, help="the level's setup.tcl, which gives spare_group")
    parser.add_argument("--reach-limit", type=float, required=True, help="farthest a logic cell may lie from a group (um)")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--json", help="file for the figures in JSON")
    options = parser.parse_args()

    try:
        lines, figures = build_report(options)
    except ReadError as error:
        message = f"{options.level}: FAIL, {error}"
        print(f"spare_report: {message}")
        write(options.out, message + "\n")
        write(options.json, json.dumps({"level": options.level, "result": "FAIL", "error": str(error)}, indent=2) + "\n")
        sys.exit(1)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    write(options.out, text)
    write(options.json, json.dumps(figures, indent=2) + "\n")
    progress(f"wrote {options.out or 'no report file'} and {options.json or 'no JSON'}")
    sys.exit(1 if figures["result"] == "FAIL" else 0)


if __name__ == "__main__":
    main()
