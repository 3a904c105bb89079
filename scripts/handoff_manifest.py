#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    print(f"handoff_manifest: FAIL, {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    try:
        return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(arguments)} failed: {error}")


parser = argparse.ArgumentParser(description="List every file of the hand-off folder with its size and SHA-256, the commit and the sign-off runs.")
parser.add_argument("--folder", required=True)
parser.add_argument("--run", action="append", required=True, metavar="LEVEL=REPORT")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the commit and whether the tree differs from it
commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
tree = f"dirty, {len(changes)} tracked files changed" if changes else "clean"

# Read each level's sign-off verdict and the inputs it judged
runs = []
judged = {}
for entry in args.run:
    level, _, report_path = entry.partition("=")
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail(f"cannot read sign-off report {report_path}: {error}")
    if "verdict" not in report or "inputs" not in report:
        fail(f"{report_path} has no verdict or no inputs")
    written = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
    runs.append(f"# run {level}: sign-off verdict {report['verdict']}, {report_path}, written {written:%Y-%m-%d %H:%M} UTC")
    for path, value in report["inputs"].items():
        judged.setdefault(value, f"{level}:{path}")

# List the files, each with the sign-off input it equals
manifest = os.path.abspath(args.out)
rows = []
for root, folders, files in os.walk(args.folder):
    folders.sort()
    for name in sorted(files):
        path = os.path.join(root, name)
        if os.path.abspath(path) == manifest:
            continue
        value = digest(path)
        rows.append((os.path.relpath(path, args.folder), os.path.getsize(path), value, judged.get(value, "-")))
if not rows:
    fail(f"no files in {args.folder}")

with open(args.out, "w") as out:
    out.write("# Ilorin-MXU hand-off, written by scripts/handoff_manifest.py\n")
    out.write(f"# commit {commit}, tree {tree}\n")
    out.write("\n".join(runs) + "\n")
    out.write("file\tbytes\tsha256\tsignoff_input\n")
    for row in rows:
        out.write("\t".join(str(field) for field in row) + "\n")
print(f"handoff_manifest: {len(rows)} files at commit {commit[:12]} ({tree}), written to {args.out}")
