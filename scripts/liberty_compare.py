#!/usr/bin/env python3
# Liberty of the top against its own port timing

import argparse
import bisect
import re
import sys

GROUPS = [
    ("uop_*", r"uop_"),
    ("load_*", r"load_"),
    ("drain_*", r"drain_"),
    ("apb_*", r"apb_"),
    ("bist_*", r"bist_"),
    ("scan_in*", r"scan_in\["),
    ("scan_out*", r"scan_out\["),
    ("scan_en", r"scan_en$"),
    ("test_mode", r"test_mode$"),
]


def fail(message):
    print(f"liberty_compare: FAIL, {message}")
    sys.exit(1)


def port_group(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


# Read the templates and every pin's timing groups
def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    templates = {"scalar": ({}, {})}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+);", body))
        indices = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r"(index_\d)\(\"([^\"]*)\"\);", body)}
        templates[match.group(1)] = (variables, indices)
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*pin\(\"([^\"]+)\"\)\s*\{", text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        groups = []
        for timing in re.split(r"\n\s*timing\(\)\s*\{", body)[1:]:
            related = re.search(r"related_pin\s*:\s*\"(\w+)\"", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+);", timing)
            if not kind:
                fail(f"{path}: a timing group of pin {name} has no type")
            tables = {}
            for table, template, values in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", timing):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
                if template not in templates:
                    fail(f"{path}: pin {name} names an unknown template {template}")
                tables[table] = (template, rows)
            groups.append({"clock": related.group(1) if related else None, "type": kind.group(1),
                           "early": "sdf_cond" in timing, "tables": tables})
        pins[name] = groups
    if not pins:
        fail(f"no pins in {path}")
    return templates, pins


# Interpolate a table, straight beyond its last index as the timer does
def between(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    place = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return place, place + 1, (value - index[place]) / (index[place + 1] - index[place])


def look_up(templates, template, rows, point):
    variables, indices = templates[template]
    first = indices.get("index_1", [0.0])
    second = indices.get("index_2", [0.0])
    x = point[variables.get("variable_1")] if "variable_1" in variables else 0.0
    y = point[variables.get("variable_2")] if "variable_2" in variables else 0.0
    low_x, high_x, share_x = between(first, x)
    if len(rows) == 1 and len(first) > 1:
        rows = [[value] for value in rows[0]]
    if len(rows[0]) == 1:
        return rows[low_x][0] + share_x * (rows[high_x][0] - rows[low_x][0])
    low_y, high_y, share_y = between(second, y)

    def along(row):
        return rows[row][low_y] + share_y * (rows[row][high_y] - rows[row][low_y])
    return along(low_x) + share_x * (along(high_x) - along(low_x))


# Give each port's check its Liberty figure at ideal slews and the constraints' load
def liberty_figures(templates, pins, load):
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    figures = {}
    for port, groups in pins.items():
        for group in groups:
            kind = group["type"]
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                names = ("rise_constraint", "fall_constraint")
                pick = max
            elif kind == "rising_edge":
                check = "min" if group["early"] else "max"
                names = ("cell_rise", "cell_fall")
                pick = min if group["early"] else max
            else:
                continue
            values = [look_up(templates, *group["tables"][name], point) for name in names if name in group["tables"]]
            if not values:
                fail(f"pin {port} has a {kind} group without tables")
            figures[(port, check, group["clock"])] = pick(values)
    return figures


# Take the worst figure of each port's check from the timer's list
def timer_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        direction, port, check, clock, figure, _ = fields
        key = (port, check, clock)
        value = float(figure)
        pick = min if check == "min" else max
        figures[key] = pick(value, figures.get(key, value))
    if not figures:
        fail(f"no ports in {path}")
    return figures


parser = argparse.ArgumentParser(description="Compare the top's Liberty arcs with its own port timing, by port group and corner.")
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "TIMING"))
parser.add_argument("--load", type=float, default=5.0, help="output load in fF, as the constraints set it")
parser.add_argument("--limit", type=float, default=5.0, help="difference in ps beyond which a group is a finding")
parser.add_argument("--out", required=True)
args = parser.parse_args()

rows = []
findings = []
for corner, liberty, timing in args.corner:
    print(f"liberty_compare: {corner} corner, {liberty} against {timing}")
    templates, pins = read_liberty(liberty)
    library = liberty_figures(templates, pins, args.load)
    timer = timer_figures(timing)
    missing = sorted(set(timer) - set(library))
    if missing:
        fail(f"{corner}: {len(missing)} timed checks have no Liberty arc, first {missing[:5]}")
    extra = sorted(set(library) - set(timer))
    if extra:
        print(f"liberty_compare: {corner}: {len(extra)} Liberty arcs have no timed path, first {extra[:5]}")
    worst = {}
    for key, value in timer.items():
        port, check, clock = key
        difference = library[key] - value
        group = (port_group(port), check)
        count, best = worst.get(group, (0, None))
        if best is None or abs(difference) > abs(best[0]):
            best = (difference, port, library[key], value)
        worst[group] = (count + 1, best)
    for (group, check), (count, (difference, port, library_value, timer_value)) in sorted(worst.items()):
        row = (corner, group, check, count, difference, port, library_value, timer_value)
        rows.append(row)
        if abs(difference) > args.limit:
            findings.append(row)
    print(f"liberty_compare: {corner}: {len(timer)} checks compared in {len(worst)} groups")

with open(args.out, "w") as out:
    out.write(f"# Liberty minus timing in ps, largest by port group; load {args.load} fF, ideal slews, limit {args.limit} ps\n")
    out.write("corner\tgroup\tcheck\tchecks\tdifference_ps\tport\tliberty_ps\ttiming_ps\n")
    for corner, group, check, count, difference, port, library_value, timer_value in rows:
        out.write(f"{corner}\t{group}\t{check}\t{count}\t{difference:+.1f}\t{port}\t{library_value:.1f}\t{timer_value:.1f}\n")
for corner, group, check, count, difference, port, library_value, timer_value in findings:
    print(f"liberty_compare: finding, {corner} {group} {check}: {difference:+.1f} ps at {port} "
          f"(Liberty {library_value:.1f}, timing {timer_value:.1f})")
print(f"liberty_compare: {len(rows)} group figures, {len(findings)} beyond {args.limit} ps, written to {args.out}")
