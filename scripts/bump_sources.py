#!/usr/bin/env python3
"""Bump feed points of the top's drop analysis"""

import argparse
import re
import sys


def strap_centres(first, pitch, limit):
    centres = []
    x = first
    while x < limit:
        centres.append(round(x, 3))
        x += pitch
    return centres


def feed_points(pads, straps, strap_width, rows, pad_size, offsets, height):
    points = []
    for pad_x in pads:
        under = [x for x in straps if abs(x - pad_x) + strap_width / 2 <= pad_size / 2 + 1e-9]
        for row in rows:
            for x in under:
                for offset in offsets:
                    y = row + offset
                    if 0 < y < height:
                        points.append((x, y))
    return points


def toml_array(name, points):
    items = [f'["M9", {x:g}, {y:g}]' for x, y in points]
    lines = ["  " + ", ".join(items[i:i + 4]) + "," for i in range(0, len(items), 4)]
    return f"sources.{name} = [\n" + "\n".join(lines) + "\n]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size, um")
    parser.add_argument("--first-row", type=float, default=25.0)
    parser.add_argument("--vdd-first", type=float, required=True, help="x of the first VDD bump column")
    parser.add_argument("--vss-first", type=float, required=True, help="x of the first VSS bump column")
    parser.add_argument("--strap-pitch", type=float, default=6.4, help="M9 pitch of each rail, um")
    parser.add_argument("--strap-width", type=float, default=1.6, help="M9 strap width, um")
    parser.add_argument("--vdd-strap", type=float, required=True, help="centre of the first VDD strap on M9")
    parser.add_argument("--vss-strap", type=float, required=True, help="centre of the first VSS strap on M9")
    parser.add_argument("--config", help="sign-off configuration whose sources are rewritten in place")
    args = parser.parse_args()

    # Feed each strap that lies wholly under a pad, at the pad's middle and 7.5 um to either side
    width, height = args.die
    rows = strap_centres(args.first_row, args.pitch, height)
    offsets = (-7.5, 0.0, 7.5)
    arrays = {}
    for name, first, strap in (("VDD", args.vdd_first, args.vdd_strap), ("VSS", args.vss_first, args.vss_strap)):
        pads = strap_centres(first, args.pitch, width)
        straps = strap_centres(strap, args.strap_pitch, width)
        points = feed_points(pads, straps, args.strap_width, rows, args.pad, offsets, height)
        print(f"bump_sources: {name} {len(pads)} bump columns, {len(points) // (len(rows) * len(offsets))} straps fed, "
              f"{len(points)} points", file=sys.stderr)
        arrays[name] = toml_array(name, points)

    if not args.config:
        print("\n".join(arrays.values()))
        return 0

    # Rewrite both arrays of the configuration
    with open(args.config) as handle:
        text = handle.read()
    for name, array in arrays.items():
        text, count = re.subn(rf"sources\.{name} = \[.*?\n\]", lambda _: array, text, flags=re.S)
        if count != 1:
            print(f"bump_sources: FAIL, {args.config} has {count} arrays sources.{name}", file=sys.stderr)
            return 1
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"bump_sources: wrote {args.config}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
