#!/usr/bin/env python3
"""Mutant draws table"""
import argparse
import json
import re
import sys
from pathlib import Path

ITEM = re.compile(r"(?P<caught>\d+) of (?P<drawn>\d+) caught \((?P<proved>\d+) others proved equivalent"
                  r"(?:, (?P<aside>\d+) set aside)?\)")
SURVIVOR = re.compile(r"survivor (?P<number>\d+) \((?P<draw>all|control)\): (?P<text>.*)")


def read_run(folder):
    """Return the draw figures and survivors of one mutant run, or raise on anything unread"""
    report = Path(folder) / "report.json"
    if not report.exists():
        raise ValueError(f"{report}: missing")
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("mutants")
    if not check:
        raise ValueError(f"{report}: no mutants check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{report}: mutants check {check.get('status')}")
    draws = {}
    for item in check.get("items", []):
        match = ITEM.search(item.get("text", ""))
        if item.get("name") not in ("all", "control") or not match:
            raise ValueError(f"{report}: unread item {item}")
        figures = {key: int(value or 0) for key, value in match.groupdict().items()}
        figures["status"] = item["status"]
        draws[item["name"]] = figures
    if set(draws) != {"all", "control"}:
        raise ValueError(f"{report}: draws {sorted(draws)}")
    survivors = []
    for note in check.get("notes", []):
        match = SURVIVOR.match(note)
        if match:
            survivors.append((match["draw"], int(match["number"]), match["text"]))
        elif not note.startswith(("all: set aside", "control: set aside")):
            raise ValueError(f"{report}: unread note {note[:80]}")
    for name, figures in draws.items():
        listed = sum(1 for draw, _, _ in survivors if draw == name)
        if figures["drawn"] - figures["caught"] != listed:
            raise ValueError(f"{report}: {name} has {figures['drawn'] - figures['caught']} not caught, "
                             f"{listed} survivors named")
    return draws, survivors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LEVEL:SEED=FOLDER, one for each mutant run")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    # Read every run
    lines = ["| Level | Seed | Drawn | Caught | Proved | Set aside | Survivors | Bar |",
             "|---|---|---|---|---|---|---|---|"]
    details = []
    errors = 0
    for entry in args.runs:
        label, _, folder = entry.partition("=")
        level, _, seed = label.partition(":")
        if not folder or not seed:
            print(f"mutant-table: FAIL, cannot read the argument {entry}")
            errors += 1
            continue
        try:
            draws, survivors = read_run(folder)
        except (ValueError, json.JSONDecodeError) as error:
            print(f"mutant-table: FAIL, {level} seed {seed}: {error}")
            errors += 1
            continue
        for name in ("all", "control"):
            figures = draws[name]
            numbers = ", ".join(str(number) for draw, number, _ in survivors if draw == name) or "none"
            lines.append(f"| {level} | {seed} ({name}) | {figures['drawn']} | {figures['caught']} | "
                         f"{figures['proved']} | {figures['aside']} | {numbers} | {figures['status']} |")
        details += [f"{level} seed {seed} survivor {number} ({draw}): {text}" for draw, number, text in survivors]
        print(f"mutant-table: {level} seed {seed}: all {draws['all']['caught']} of {draws['all']['drawn']}, "
              f"control {draws['control']['caught']} of {draws['control']['drawn']}")

    # Print and keep the table
    text = "\n".join(lines + [""] + details) + "\n"
    print(text)
    if args.out:
        Path(args.out).write_text(text)
    if errors:
        print(f"mutant-table: FAIL, {errors} runs unread")
        return 1
    print(f"mutant-table: PASS, {len(args.runs)} runs read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
