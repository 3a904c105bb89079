#!/usr/bin/env python3
# Pin order of a level from its DEF

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="List each signal pin of a DEF with its edge, layer and place, in order along each edge.")
parser.add_argument("def_file")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the die and the pins
text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
pins_section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
if not units or not die or not pins_section:
    sys.exit("pin_order: FAIL, the DEF has no units, die area or pin section")
scale = int(units.group(1))
x_low, y_low, x_high, y_high = (int(value) / scale for value in die.groups())

pins = []
for entry in pins_section.group(2).split("\n    - ")[1:]:
    name = entry.split()[0]
    if "USE POWER" in entry or "USE GROUND" in entry:
        continue
    layer = re.search(r"\+ LAYER (\S+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not layer or not place:
        sys.exit(f"pin_order: FAIL, pin {name} has no layer or place")
    x = int(place.group(1)) / scale
    y = int(place.group(2)) / scale
    distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
    edge = min(distances, key=distances.get)
    along = y if edge in ("west", "east") else x
    pins.append((edge, along, name.replace("\\", ""), layer.group(1), x, y))

# Write them edge by edge, south to north or west to east
with open(args.out, "w") as out:
    out.write("# Pin order written by scripts/pin_order.py from the routed DEF\n")
    out.write("# edge  position_um  pin  layer  x_um  y_um\n")
    for pin in sorted(pins):
        out.write(f"{pin[0]} {pin[1]:.3f} {pin[2]} {pin[3]} {pin[4]:.3f} {pin[5]:.3f}\n")
print(f"pin_order: {len(pins)} signal pins written to {args.out}")
