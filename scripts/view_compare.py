#!/usr/bin/env python3
# Timing views against the routed level

import argparse
import fnmatch
import re
import sys

# Port groups of each level
GROUPS = {
    "mxu_top": [
        ("uop_*", r"uop_"),
        ("load_*", r"load_"),
        ("drain_*", r"drain_"),
        ("apb_*", r"apb_"),
        ("bist_*", r"bist_"),
        ("scan_in*", r"scan_in\["),
        ("scan_out*", r"scan_out\["),
        ("scan_en", r"scan_en$"),
        ("test_mode", r"test_mode$"),
        ("rst_n", r"rst_n$"),
        ("presetn", r"presetn$"),
    ],
    "mxu_partition": [
        ("op_*", r"op_"),
        ("drain_read/tile/addr", r"drain_(read|tile|addr)"),
        ("bist_* inputs", r"bist_(clear|data|enable|read|write|addr)"),
        ("rst_n", r"rst_n$"),
        ("scan_in", r"scan_in\["),
        ("drain_data", r"drain_data\["),
        ("bist_fail", r"bist_fail\["),
        ("scan_out", r"scan_out\["),
        ("scan_en", r"scan_en$"),
        ("test_mode", r"test_mode$"),
    ],
}

# An input's slack is its setup or hold, an output's its late or early clock-to-output delay
CHECKS = {("input", "setup"): "setup", ("input", "hold"): "hold", ("output", "setup"): "late", ("output", "hold"): "early"}


def fail(message):
    print(f"view_compare: FAIL, {message}")
    sys.exit(1)


def port_group(level, port):
    for name, pattern in GROUPS[level]:
        if re.match(pattern, port):
            return name
    fail(f"port {port} of {level} belongs to no group")


# Name a set of ports briefly, with each bus's bits as ranges
def port_list(ports):
    buses = {}
    for port in ports:
        match = re.match(r"(.*)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(port, [])
    names = []
    for bus, bits in sorted(buses.items()):
        if not bits:
            names.append(bus)
            continue
        bits.sort()
        ranges = []
        first = last = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == last + 1:
                last = bit
                continue
            ranges.append(f"{first}" if first == last else f"{first}:{last}")
            if bit is not None:
                first = last = bit
        names.append(f"{bus}[{','.join(ranges)}]")
    return " ".join(names)


# Read one session's slack list: {(port, check, clock): slack} and every port that it names
def read_session(path, level, mode, corner, session):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    head = f"# {level} {session}, mode {mode}, {corner} corner"
    if not lines or not lines[0].startswith(head):
        fail(f"{path} does not begin with '{head}'")
    figures = {}
    ports = set()
    for line in lines[1:]:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] in ("input", "output") and fields[2] == "untimed":
            ports.add(fields[1])
            continue
        if len(fields) != 6 or (fields[0], fields[2]) not in CHECKS:
            fail(f"unparsed line in {path}: {line}")
        direction, port, side, clock, slack, _ = fields
        try:
            value = float(slack)
        except ValueError:
            fail(f"unparsed slack in {path}: {line}")
        key = (port, CHECKS[(direction, side)], clock)
        if key in figures:
            fail(f"{path} gives {port} {side} on {clock} twice")
        figures[key] = value
        ports.add(port)
    if not figures:
        fail(f"{path} holds no timed port")
    return figures, ports


# Read the accepted findings: level, modes, corners, group, check, bound and cause
def read_findings(path):
    findings = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"unparsed line {number} in {path}: {line}")
        level, modes, corners, group, check, bound, cause = fields
        try:
            bound = float(bound)
        except ValueError:
            fail(f"unparsed bound on line {number} in {path}: {line}")
        if level not in GROUPS or group not in [name for name, _ in GROUPS[level]] or check not in CHECKS.values():
            fail(f"line {number} in {path} names no known level, group or check: {line}")
        if not cause.strip():
            fail(f"line {number} in {path} gives no cause")
        findings.append({"level": level, "modes": modes.split(","), "corners": corners.split(","), "group": group,
                         "check": check, "bound": bound, "cause": cause, "line": number, "used": False})
    return findings


def listed(findings, level, mode, corner, group, check):
    for finding in findings:
        if (finding["level"] == level and finding["group"] == group and finding["check"] == check
                and any(fnmatch.fnmatchcase(mode, pattern) for pattern in finding["modes"])
                and any(fnmatch.fnmatchcase(corner, pattern) for pattern in finding["corners"])):
            return finding
    return None


# Gather each group's worst slack in each session and its largest port differences
def compare(level, routed, view, extracted):
    rows = {}
    for key in sorted(routed):
        port, check, _ = key
        row = rows.setdefault((port_group(level, port), check), {"ports": set(), "worst": {}, "largest": {}})
        row["ports"].add(port)
        for name, slack in (("routed", routed[key]), ("view", view[key])):
            row["worst"][name] = min(row["worst"].get(name, slack), slack)
        for name, difference in (("view", view[key] - routed[key]), ("extraction", extracted[key] - routed[key]),
                                 ("model", view[key] - extracted[key])):
            if name not in row["largest"] or abs(difference) > abs(row["largest"][name][0]):
                row["largest"][name] = (difference, port)
    return rows


parser = argparse.ArgumentParser(description="Compare a level's timing view, placed as one cell, with the routed level, by port group.")
parser.add_argument("--level", required=True, choices=sorted(GROUPS))
parser.add_argument("--run", nargs=5, action="append", required=True,
                    metavar=("MODE", "CORNER", "ROUTED", "VIEW", "EXTRACTED"),
                    help="slack lists of the routed level, of the view as delivered with 1.0 on its cell, and of the routed "
                         "level on the wires that the view was written from")
parser.add_argument("--findings", required=True)
parser.add_argument("--limit", type=float, default=5.0, help="difference in ps beyond which a group is a finding")
parser.add_argument("--out", required=True)
args = parser.parse_args()

findings = read_findings(args.findings)
table = []
failures = []
untimed = {}
for mode, corner, routed_path, view_path, extracted_path in args.run:
    routed, routed_ports = read_session(routed_path, args.level, mode, corner, "routed")
    view, view_ports = read_session(view_path, args.level, mode, corner, "view")
    extracted, extracted_ports = read_session(extracted_path, args.level, mode, corner, "extracted")

    # Require the same figures of every port in each session
    missing = []
    for name, other, other_ports in (("view", view, view_ports),
                                     ("level on the view's wires", extracted, extracted_ports)):
        for port in sorted(routed_ports ^ other_ports):
            missing.append(f"{mode} {corner}: port {port} is in only one of the routed level and the {name}")
        for key in sorted(set(routed) - set(other)):
            missing.append(f"{mode} {corner}: {key[0]} {key[1]} on {key[2]} is timed in the routed level but not in the {name}")
        for key in sorted(set(other) - set(routed)):
            missing.append(f"{mode} {corner}: {key[0]} {key[1]} on {key[2]} is timed in the {name} but not in the routed level")
    if missing:
        failures.extend(missing)
        continue
    timed = {key[0] for key in routed}
    for port in routed_ports - timed:
        untimed.setdefault(port, []).append(f"{mode} {corner}")

    for (group, check), row in sorted(compare(args.level, routed, view, extracted).items()):
        difference, port = row["largest"]["view"]
        status = "within"
        if abs(difference) > args.limit:
            finding = listed(findings, args.level, mode, corner, group, check)
            if finding is None:
                status = "FAIL, not listed"
                failures.append(f"{mode} {corner} {group} {check}: {difference:+.1f} ps at {port}, beyond {args.limit:g} ps and not listed")
            elif abs(difference) > finding["bound"]:
                status = f"FAIL, beyond {finding['bound']:g}"
                failures.append(f"{mode} {corner} {group} {check}: {difference:+.1f} ps at {port}, beyond the listed {finding['bound']:g} ps")
            else:
                status = f"finding {finding['line']}"
                finding["used"] = True
        table.append({"mode": mode, "corner": corner, "group": group, "check": check, "ports": len(row["ports"]),
                      "worst": row["worst"], "difference": difference, "port": port,
                      "extraction": row["largest"]["extraction"],
                      "model": row["largest"]["model"], "status": status})

# Write the report: every group's figures, the findings that explain them and the ports that neither session times
beyond = [row for row in table if abs(row["difference"]) > args.limit]
with open(args.out, "w") as out:
    out.write(f"# {args.level}: timing view placed as one cell against the routed level, written by scripts/view_compare.py\n")
    out.write("# Worst slack of each group in ps: routed level on sign-off's parasitics, and view with 1.0 on its cell as the\n")
    out.write("# core sets it, the view's arcs holding the sign-off derates. view_diff is the largest port difference from the\n")
    out.write("# routed level; a positive one makes the view optimistic. Inputs at ideal slew, outputs at 5 fF; late and\n")
    out.write("# early are the outputs' clock-to-output delays as setup and hold slack.\n")
    out.write("# extraction_diff is the routed level on the wires that the view was written from, against sign-off's;\n")
    out.write("# model_diff is the view against the routed level on those wires, the view's own error. Port\n")
    out.write("# budgets count from the clock pin plus the level's mean clock arrival from its latency files, or from the pin\n")
    out.write("# for a clock that the files leave out.\n")
    out.write(f"# Limit {args.limit:g} ps: {len(table)} group figures, {len(beyond)} beyond it, {len(failures)} failures.\n")
    out.write("mode\tcorner\tgroup\tcheck\tports\trouted_worst\tview_worst\tview_diff\tview_port\t"
              "extraction_diff\textraction_port\tmodel_diff\tmodel_port\tstatus\n")
    for row in table:
        worst = row["worst"]
        out.write(f"{row['mode']}\t{row['corner']}\t{row['group']}\t{row['check']}\t{row['ports']}\t{worst['routed']:.1f}\t"
                  f"{worst['view']:.1f}\t{row['difference']:+.1f}\t{row['port']}\t"
                  f"{row['extraction'][0]:+.1f}\t{row['extraction'][1]}\t"
                  f"{row['model'][0]:+.1f}\t{row['model'][1]}\t{row['status']}\n")
    out.write("\n# Accepted findings of this level\n")
    out.write("line\tmodes\tcorners\tgroup\tcheck\tbound_ps\tseen\tcause\n")
    for finding in findings:
        if finding["level"] == args.level:
            out.write(f"{finding['line']}\t{','.join(finding['modes'])}\t{','.join(finding['corners'])}\t{finding['group']}\t"
                      f"{finding['check']}\t{finding['bound']:g}\t{'yes' if finding['used'] else 'no'}\t{finding['cause']}\n")
    out.write("\n# Ports that neither session times, and in which runs\n")
    runs = {}
    for port, seen in untimed.items():
        runs.setdefault(", ".join(seen), []).append(port)
    for seen, ports in sorted(runs.items()):
        out.write(f"{seen}\t{port_list(ports)}\n")
    for failure in failures:
        out.write(f"FAIL\t{failure}\n")

for row in table:
    if row["status"].startswith("FAIL"):
        print(f"view_compare: {row['mode']} {row['corner']} {row['group']} {row['check']}: {row['difference']:+.1f} ps at {row['port']}, "
              f"(wires {row['extraction'][0]:+.1f}, "
              f"model {row['model'][0]:+.1f}), {row['status']}")
for failure in failures[:40]:
    print(f"view_compare: {failure}")
if len(failures) > 40:
    print(f"view_compare: and {len(failures) - 40} more failures")
for finding in findings:
    if finding["level"] == args.level and not finding["used"]:
        print(f"view_compare: the finding on line {finding['line']} ({finding['group']} {finding['check']}) is not beyond {args.limit:g} ps in the runs compared")
if failures:
    print(f"view_compare: FAIL, {len(failures)} failures in {args.level}, see {args.out}")
    sys.exit(1)
print(f"view_compare: PASS, {len(table)} group figures of {args.level}, {len(beyond)} beyond {args.limit:g} ps and each listed within its bound")
