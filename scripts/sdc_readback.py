#!/usr/bin/env python3
# Read-back of stand-alone constraints against sign-off

import argparse
import json
import os
import re
import sys

CHECKS = ("setup", "hold")
FIELDS = ["level", "mode", "corner", "verdict",
          "setup_ps", "signoff_setup_ps", "setup_endpoint", "signoff_setup_endpoint",
          "hold_ps", "signoff_hold_ps", "hold_endpoint", "signoff_hold_endpoint",
          "endpoints", "largest_endpoint_difference_ps", "reference_gaps"]


def fail(message):
    print(f"sdc_readback: FAIL, {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: unparsed line: {line}")


# Path blocks of a timing report: (group, endpoint, slack in ns)
def read_report(path):
    paths = []
    block = None
    for line in read_lines(path):
        if line.startswith("Startpoint:"):
            if block is not None:
                paths.append(finish_block(block, path))
            block = {}
        elif block is None:
            continue
        elif match := re.match(r"Endpoint: (\S+)", line):
            block["endpoint"] = match.group(1)
        elif match := re.match(r"Path Group: (.+)$", line):
            block["group"] = match.group(1).strip()
        elif match := re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line):
            block["slack"] = number(match.group(1), path, line)
    if block is not None:
        paths.append(finish_block(block, path))
    if not paths:
        fail(f"{path} holds no path")
    return paths


def finish_block(block, path):
    missing = [key for key in ("endpoint", "group", "slack") if key not in block]
    if missing:
        fail(f"{path}: a path without {' or '.join(missing)}")
    return block["group"], block["endpoint"], block["slack"]


def group_worst(paths):
    worst = {}
    for group, endpoint, slack in paths:
        if group not in worst or slack < worst[group][1]:
            worst[group] = (endpoint, slack)
    return worst


def overall_worst(paths):
    return min(paths, key=lambda path: path[2])


# The read-back session's table
def read_readback(path):
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        fail(f"{path} is cut short, the session did not finish")
    worst, endpoints, references = {}, {}, []
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] in CHECKS:
            worst[fields[1]] = number(fields[2], path, line)
        elif fields[0] == "endpoint" and len(fields) == 4 and fields[1] in CHECKS:
            key = (fields[1], fields[3])
            slack = number(fields[2], path, line)
            endpoints[key] = min(slack, endpoints.get(key, slack))
        elif fields[0] == "reference" and len(fields) == 6 and fields[2] in ("written", "signoff"):
            times = None if "missing" in fields[4:] else (number(fields[4], path, line), number(fields[5], path, line))
            references.append((fields[1], fields[2], fields[3], times))
        else:
            fail(f"{path}: unparsed line: {line}")
    for check in CHECKS:
        if check not in worst:
            fail(f"{path} has no worst {check} slack")
        if not any(key[0] == check for key in endpoints):
            fail(f"{path} has no {check} endpoint")
    return worst, endpoints, references


# Sign-off's slack at every endpoint, from its session's table
def read_signoff_endpoints(path):
    endpoints = {}
    sides = {"max": "setup", "min": "hold"}
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in sides:
            fail(f"{path}: unparsed line: {line}")
        key = (sides[fields[1]], fields[5])
        slack = number(fields[4], path, line)
        endpoints[key] = min(slack, endpoints.get(key, slack))
    for check in CHECKS:
        if not any(key[0] == check for key in endpoints):
            fail(f"{path} has no {check} slack")
    return endpoints


def signoff_figures(path, mode, corner):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    found = {}
    for check in CHECKS:
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            fail(f"{path} has no figure {key}")
        found[check] = float(figures[key])
    return found


def picoseconds(nanoseconds):
    return nanoseconds * 1000.0


def compare(args):
    label = f"{args.level} {args.mode} {args.corner}"
    limit = args.limit
    misses = []
    lines = [f"# Read-back of {args.level} in mode {args.mode} at {args.corner}, written by scripts/sdc_readback.py",
             f"# limit {limit} ps against sign-off's run in {args.signoff}"]

    def miss(text):
        misses.append(text)
        lines.append(f"FAIL {text}")

    worst, endpoints, references = read_readback(os.path.join(args.readback, "readback.tsv"))
    figures = signoff_figures(args.report, args.mode, args.corner)
    row = {"level": args.level, "mode": args.mode, "corner": args.corner}

    # Worst slack and its endpoint, then the worst path of each group
    for check in CHECKS:
        ours = read_report(os.path.join(args.readback, f"{check}.rpt"))
        theirs = read_report(os.path.join(args.signoff, f"{check}.rpt"))
        ours_ps, theirs_ps = picoseconds(worst[check]), picoseconds(figures[check])
        ours_end, theirs_end = overall_worst(ours)[1], overall_worst(theirs)[1]
        row.update({f"{check}_ps": f"{ours_ps:+.3f}", f"signoff_{check}_ps": f"{theirs_ps:+.3f}",
                    f"{check}_endpoint": ours_end, f"signoff_{check}_endpoint": theirs_end})
        lines.append(f"worst {check} {ours_ps:+.3f} ps at {ours_end}, sign-off {theirs_ps:+.3f} ps at {theirs_end}")
        if abs(ours_ps - theirs_ps) > limit:
            miss(f"worst {check} {ours_ps:+.3f} ps against sign-off's {theirs_ps:+.3f} ps, {abs(ours_ps - theirs_ps):.3f} ps apart")
        if ours_end != theirs_end:
            miss(f"worst {check} at {ours_end}, sign-off's at {theirs_end}")
        ours_groups, theirs_groups = group_worst(ours), group_worst(theirs)
        for group in sorted(set(ours_groups) | set(theirs_groups)):
            if group not in ours_groups or group not in theirs_groups:
                miss(f"{check} path group {group} only in {'sign-off' if group in theirs_groups else 'the read-back'}")
                continue
            (ours_end, ours_slack), (theirs_end, theirs_slack) = ours_groups[group], theirs_groups[group]
            apart = abs(picoseconds(ours_slack - theirs_slack))
            lines.append(f"  group {group}: {picoseconds(ours_slack):+.3f} ps at {ours_end}, "
                         f"sign-off {picoseconds(theirs_slack):+.3f} ps at {theirs_end}")
            if apart > limit or ours_end != theirs_end:
                miss(f"{check} group {group} {picoseconds(ours_slack):+.3f} ps at {ours_end}, "
                     f"sign-off's {picoseconds(theirs_slack):+.3f} ps at {theirs_end}")

    # Every endpoint's slack
    signoff_ends = read_signoff_endpoints(os.path.join(args.signoff, "sta.tsv"))
    only_ours = sorted(set(endpoints) - set(signoff_ends))
    only_theirs = sorted(set(signoff_ends) - set(endpoints))
    for check, name in only_ours[:5]:
        miss(f"endpoint {name} {check} is timed only in the read-back")
    for check, name in only_theirs[:5]:
        miss(f"endpoint {name} {check} is timed only by sign-off")
    if len(only_ours) + len(only_theirs) > 10:
        miss(f"{len(only_ours)} endpoints only in the read-back and {len(only_theirs)} only in sign-off")
    shared = sorted(set(endpoints) & set(signoff_ends))
    differences = sorted(((abs(picoseconds(endpoints[key] - signoff_ends[key])), key) for key in shared), reverse=True)
    largest = differences[0][0] if differences else 0.0
    beyond = [(apart, key) for apart, key in differences if apart > limit]
    for apart, (check, name) in beyond[:5]:
        miss(f"endpoint {name} {check} {picoseconds(endpoints[(check, name)]):+.3f} ps against sign-off's "
             f"{picoseconds(signoff_ends[(check, name)]):+.3f} ps")
    if len(beyond) > 5:
        miss(f"{len(beyond)} endpoints beyond {limit} ps in all")
    row["endpoints"] = str(len(shared))
    row["largest_endpoint_difference_ps"] = f"{largest:.3f}"
    lines.append(f"{len(shared)} endpoints timed by both, largest difference {largest:.3f} ps")

    # Clock arrival at the written file's reference register against sign-off's
    gaps = []
    clocks = sorted({clock for clock, source, pin, times in references if source == "signoff"})
    if not clocks:
        miss("sign-off's constraints name no reference register")
    for clock in clocks:
        written = [(pin, times) for name, source, pin, times in references if name == clock and source == "written"]
        chosen = [(pin, times) for name, source, pin, times in references if name == clock and source == "signoff"]
        if not written:
            miss(f"{clock} has no reference register in the written file, sign-off's is {chosen[0][0]}")
            continue
        for pin, times in written + chosen:
            if times is None:
                miss(f"reference {pin} of {clock} has no arrival in the read-back")
        for pin, times in written:
            for signoff_pin, signoff_times in chosen:
                if times is None or signoff_times is None:
                    continue
                late = picoseconds(times[0] - signoff_times[0])
                early = picoseconds(times[1] - signoff_times[1])
                gaps.append(f"{clock} {late:+.3f}/{early:+.3f}")
                lines.append(f"reference of {clock}: {pin}, sign-off's {signoff_pin}, "
                             f"arrival {late:+.3f} ps late and {early:+.3f} ps early against it")
                if max(abs(late), abs(early)) > limit:
                    miss(f"reference of {clock} {pin} arrives {late:+.3f} ps late and {early:+.3f} ps early "
                         f"against sign-off's {signoff_pin}")
    row["reference_gaps"] = ", ".join(gaps) or "-"

    verdict = "FAIL" if misses else "PASS"
    row["verdict"] = verdict
    lines.append(f"verdict {verdict}")
    with open(os.path.join(args.readback, "compare.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    for text in misses:
        print(f"sdc_readback: FAIL, {label}: {text}")
    print(f"sdc_readback: {label}: setup {row['setup_ps']} ps (sign-off {row['signoff_setup_ps']}), "
          f"hold {row['hold_ps']} ps (sign-off {row['signoff_hold_ps']}), {row['endpoints']} endpoints within "
          f"{row['largest_endpoint_difference_ps']} ps, reference gaps {row['reference_gaps']}: {verdict}")
    with open(args.out, "w") as out:
        out.write("\t".join(FIELDS) + "\n")
        out.write("\t".join(row[field] for field in FIELDS) + "\n")
    if misses:
        sys.exit(1)


def summary(args):
    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {args.report}: {error}")
    timed = set()
    for key in figures:
        if match := re.fullmatch(r"setup_slack_(.+)_([A-Z]{2})_ns", key):
            timed.add((match.group(1), match.group(2)))
    if not timed:
        fail(f"{args.report} names no mode and corner")
    rows = {}
    for path in args.results:
        lines = read_lines(path)
        if len(lines) != 2 or lines[0].split("\t") != FIELDS:
            fail(f"{path}: unparsed result")
        row = dict(zip(FIELDS, lines[1].split("\t")))
        if row["level"] != args.level:
            fail(f"{path} is of {row['level']}, not {args.level}")
        rows[(row["mode"], row["corner"])] = row
    misses = [f"{mode} at {corner} was timed by sign-off and not read back" for mode, corner in sorted(timed - set(rows))]
    misses += [f"{mode} at {corner} has no sign-off figure" for mode, corner in sorted(set(rows) - timed)]
    misses += [f"{mode} at {corner} failed" for (mode, corner), row in sorted(rows.items()) if row["verdict"] != "PASS"]

    order = {"SS": 0, "TT": 1, "FF": 2}
    with open(args.out, "w") as out:
        out.write(f"# Read-back of the stand-alone constraints of {args.level} against sign-off, "
                  f"written by scripts/sdc_readback.py\n")
        out.write(f"# sign-off run {args.report}\n")
        out.write("\t".join(FIELDS) + "\n")
        for key in sorted(rows, key=lambda key: (key[0], order.get(key[1], 9))):
            out.write("\t".join(rows[key][field] for field in FIELDS) + "\n")
    for text in misses:
        print(f"sdc_readback: FAIL, {args.level}: {text}")
    if misses:
        sys.exit(1)
    print(f"sdc_readback: {args.level}: {len(rows)} modes and corners read back within the limit, listed in {args.out}")


# A bad case: one port budget moved
def move_budget(args):
    lines = read_lines(args.source)
    pattern = re.compile(r"^(set_(?:input|output)_delay) (-?[0-9.]+) (.*-clock \[get_clocks \{(\S+)\}\].* -(min|max) .*)"
                         r"\[get_ports \{(\S+)\}\]$")
    moved = 0
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match and match.group(6) == args.port and match.group(5) == args.side:
            value = float(match.group(2)) + args.by
            lines[index] = f"{match.group(1)} {value:.6f} {match.group(3)}[get_ports {{{args.port}}}]"
            print(f"sdc_readback: moved the {args.side} budget of {args.port} on {match.group(4)} "
                  f"from {match.group(2)} to {value:.6f}")
            moved += 1
    if moved != 1:
        fail(f"{args.source} has {moved} {args.side} budgets of {args.port}, not one")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


parser = argparse.ArgumentParser(description="Compare the read-back of stand-alone constraints with sign-off's timing.")
commands = parser.add_subparsers(dest="command", required=True)

one = commands.add_parser("compare", help="one mode and corner")
one.add_argument("--level", required=True)
one.add_argument("--mode", required=True)
one.add_argument("--corner", required=True)
one.add_argument("--readback", required=True, help="folder of the read-back session")
one.add_argument("--signoff", required=True, help="sign-off's timing folder of the mode and corner")
one.add_argument("--report", required=True, help="sign-off's report.json")
one.add_argument("--limit", type=float, default=1.0, help="ps")
one.add_argument("--out", required=True)

every = commands.add_parser("summary", help="every mode and corner of a level")
every.add_argument("--level", required=True)
every.add_argument("--report", required=True)
every.add_argument("--out", required=True)
every.add_argument("results", nargs="+")

bad = commands.add_parser("move-budget", help="write a copy with one port budget moved")
bad.add_argument("--port", required=True)
bad.add_argument("--side", choices=("min", "max"), required=True)
bad.add_argument("--by", type=float, required=True, help="in the file's time unit")
bad.add_argument("source")
bad.add_argument("out")

args = parser.parse_args()
{"compare": compare, "summary": summary, "move-budget": move_budget}[args.command](args)
