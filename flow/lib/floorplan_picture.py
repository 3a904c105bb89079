"""Floorplan picture of the top"""

import argparse
import fnmatch
import json
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
parser.add_argument("--partition-def", required=True, help="routed DEF of the partition")
parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--spares", action="store_true", help="mark the spare cell groups of both levels")
parser.add_argument("--used", help="ECO report (JSON) whose spares are marked as used")
parser.add_argument("--out", required=True)
options = parser.parse_args()
started = time.time()

# Port groups on the edges, in the order of their rows outward from the die
port_groups = {
    "north": [
        ("drain", ["drain_*"], 0x1f5fa8),
        ("load", ["load_*"], 0x2e8b3a),
        ("uop", ["uop_*"], 0x7b3fa0),
        ("clk, rst_n", ["clk", "rst_n"], 0xc0262d),
    ],
    "south": [
        ("apb, pclk, presetn", ["apb_*", "pclk", "presetn"], 0x8a5a12),
        ("scan, test_mode", ["scan_*", "test_mode"], 0x138a8a),
        ("bist", ["bist_*"], 0xc0262d),
    ],
}
keep_out_label = "monitor keep-out"

# Colours
background = "#ffffff"
die_colour = 0x404040
spine_cell_colour = 0xd4d4d4
partition_colour = 0xe3edf7
partition_frame = 0x2f5d8a
partition_cell_colour = 0xb8cde3
macro_colour = 0xf2b45c
macro_frame = 0x8a5a12
keep_out_colour = 0xc0262d
spare_colour = 0x2e8b3a
used_colour = 0xc0262d
text_colour = 0x202020


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        fail(f"the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if area is None or units is None:
        fail(f"{path} has no DIEAREA or UNITS line")
    scale = 1.0 / int(units.group(1))
    die = db.DBox(*(int(value) * scale for value in area.groups()))

    components = []
    placed = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
    for statement in section(text, "COMPONENTS"):
        match = placed.match(statement)
        if match is None:
            fail(f"{path}: unplaced or unread component: {statement[:80]}")
        name, master, x, y, orientation = match.groups()
        components.append((name, master, int(x) * scale, int(y) * scale, orientation))

    pins = []
    pin_shape = re.compile(r"^- (\S+) .*\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                           r".*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", re.S)
    for statement in section(text, "PINS") if "\nPINS " in text else []:
        if re.search(r"\+ USE (POWER|GROUND)\b", statement):
            continue
        match = pin_shape.match(statement)
        if match is None:
            fail(f"{path}: unplaced or unread pin: {statement[:80]}")
        name, *numbers = match.groups()
        left, bottom, right, top, x, y = (int(value) * scale for value in numbers)
        pins.append((name, db.DBox(x + left, y + bottom, x + right, y + top)))

    blockages = []
    if "\nBLOCKAGES " in text:
        for statement in section(text, "BLOCKAGES"):
            match = re.match(r"^- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", statement)
            if match:
                blockages.append(db.DBox(*(int(value) * scale for value in match.groups())))
    return die, components, pins, blockages


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return macros


def placed_box(master, x, y, orientation):
    if master not in macros or macros[master]["size"] is None:
        fail(f"no LEF gives the size of {master}")
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def placement(outline, orientation):
    turns = {"N": (db.Trans.R0, "left", "bottom"), "FN": (db.Trans.M90, "right", "bottom"),
             "S": (db.Trans.R180, "right", "top"), "FS": (db.Trans.M0, "left", "top")}
    if orientation not in turns:
        fail(f"a partition in orientation {orientation} cannot be drawn")
    code, x, y = turns[orientation]
    origin = db.Vector(round(getattr(outline, x) / layout.dbu), round(getattr(outline, y) / layout.dbu))
    return db.Trans(origin) * code


def short_name(instance):
    return re.sub(r"\.u_sram$", "", instance).removeprefix("u_")


# Read the LEFs and both DEFs
macros = read_lefs(options.lef)
print(f"floorplan_picture: {len(macros)} cells in the LEFs")
die, components, pins, blockages = read_def(options.def_file)
print(f"floorplan_picture: top {die.width():.2f} x {die.height():.2f} um, {len(components)} components, "
      f"{len(pins)} pins, {len(blockages)} placement blockages")
partition_die, partition_components, _, _ = read_def(options.partition_def)
print(f"floorplan_picture: partition {partition_die.width():.2f} x {partition_die.height():.2f} um, "
      f"{len(partition_components)} components")

# Sort the components into partitions, macros and logic cells
# Fillers and taps are left out, so that the fill shows where the logic is.
physical_only = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
partitions = []
spine_macros = []
spine_cells = []
partition_macros = []
partition_cells = []
spare_group = re.compile(r"^spare_(\d+)_")
spine_spares = {}
partition_spares = {}
spare_places = {}
for name, master, x, y, orientation in components:
    box = placed_box(master, x, y, orientation)
    kind = macros[master]["class"]
    group = spare_group.match(name)
    if group:
        spine_spares.setdefault(group.group(1), []).append(box)
        spare_places[name] = box
    if master == "mxu_partition":
        partitions.append((name, box, orientation))
    elif kind.startswith("BLOCK"):
        spine_macros.append((name, box))
    elif not kind.startswith(physical_only):
        spine_cells.append(box)
for name, master, x, y, orientation in partition_components:
    box = placed_box(master, x, y, orientation)
    kind = macros[master]["class"]
    group = spare_group.match(name)
    if group:
        partition_spares.setdefault(group.group(1), []).append(box)
    if kind.startswith("BLOCK"):
        partition_macros.append((name, box))
    elif not kind.startswith(physical_only):
        partition_cells.append(box)
if len(partitions) != 4:
    fail(f"{len(partitions)} partitions in the top, 4 expected")
print(f"floorplan_picture: {len(spine_macros)} macros and {len(spine_cells)} cells in the spine, "
      f"{len(partition_macros)} macros and {len(partition_cells)} cells in each partition")
if options.spares:
    if not spine_spares or not partition_spares:
        fail(f"spares asked for, but the spine has {len(spine_spares)} groups and the partition {len(partition_spares)}")
    print(f"floorplan_picture: {len(spine_spares)} spare groups in the spine, {len(partition_spares)} in each partition")
used_spares = []
if options.used:
    with open(options.used) as stream:
        report = json.load(stream)
    if not report.get("spares"):
        fail(f"{options.used} names no spares")
    for change, entry in sorted(report["spares"].items()):
        if entry["spare"] not in spare_places:
            fail(f"{options.used}: {change} takes {entry['spare']}, which is not a spare of the top")
        used_spares.append((change, spare_places[entry["spare"]]))
    print(f"floorplan_picture: {len(used_spares)} spares used by the change")

# Build the picture's layout, one layer a kind of object
layout = db.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("floorplan")
drawn = []


def layer(name, fill, frame, pattern=0, width=1):
    index = layout.layer(len(drawn) + 1, 0)
    drawn.append((name, len(drawn) + 1, fill, frame, pattern, width))
    return top_cell.shapes(index)


def label(shapes, text, x, y, horizontal=db.HAlign.HAlignCenter, vertical=db.VAlign.VAlignCenter):
    item = db.DText(text, x, y)
    item.halign = horizontal
    item.valign = vertical
    shapes.insert(item)


def merged(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box.to_itype(layout.dbu))
    return region.merged()


partition_shapes = layer("partitions", partition_colour, partition_frame, width=2)
partition_cell_shapes = layer("partition cells", partition_cell_colour, partition_cell_colour)
spine_cell_shapes = layer("spine cells", spine_cell_colour, spine_cell_colour)
macro_shapes = layer("SRAM macros", macro_colour, macro_frame, width=2)
keep_out_shapes = layer("keep-out", keep_out_colour, keep_out_colour, pattern=5, width=2)
spare_shapes = layer("spare groups", spare_colour, spare_colour, pattern=1, width=2) if options.spares else None
used_shapes = layer("used spares", used_colour, used_colour, width=2) if options.used else None
die_shapes = layer("die", die_colour, die_colour, pattern=1, width=2)
text_shapes = layer("labels", text_colour, text_colour, pattern=1, width=0)

# Draw the die, the spine's cells and the keep-out
die_shapes.insert(die)
spine_cell_shapes.insert(merged(spine_cells))
if len(blockages) != 1:
    fail(f"{len(blockages)} placement blockages, the monitor keep-out alone expected")
keep_out = blockages[0]
keep_out_shapes.insert(keep_out)
label(text_shapes, keep_out_label, keep_out.center().x, keep_out.bottom - 1.0, vertical=db.VAlign.VAlignTop)

# Draw the partitions, each with its own cells and accumulators
partition_cell_region = merged(partition_cells)
for name, outline, orientation in sorted(partitions):
    partition_shapes.insert(outline)
    moving = placement(outline, orientation)
    partition_cell_shapes.insert(partition_cell_region.transformed(moving))
    label(text_shapes, name, outline.center().x, outline.center().y)
    for macro, box in partition_macros:
        placed = box.to_itype(layout.dbu).transformed(moving).to_dtype(layout.dbu)
        macro_shapes.insert(placed)
        beside_east = placed.center().x < outline.center().x
        label(text_shapes, short_name(macro), placed.right + 1.5 if beside_east else placed.left - 1.5,
              placed.center().y, db.HAlign.HAlignLeft if beside_east else db.HAlign.HAlignRight)

# Draw the spine's banks
# A scale bank is too narrow for its whole name, so it holds the last letter and the pair's common name stands below.
narrow = {}
for name, box in spine_macros:
    macro_shapes.insert(box)
    prefix, _, suffix = short_name(name).rpartition("_")
    if box.width() > 20:
        label(text_shapes, short_name(name), box.center().x, box.center().y)
    else:
        label(text_shapes, suffix, box.center().x, box.center().y)
        narrow.setdefault(prefix, db.DBox())
        narrow[prefix] += box
for prefix, box in narrow.items():
    label(text_shapes, prefix, box.center().x, box.bottom - 1.0, vertical=db.VAlign.VAlignTop)

# Mark each spare group by a frame around its cells, widened to be seen, and each used spare by a filled square
if options.spares:
    grow = 1.0
    for group, boxes in sorted(spine_spares.items()):
        frame = merged(boxes).bbox().to_dtype(layout.dbu).enlarged(grow, grow)
        spare_shapes.insert(frame)
    for name, outline, orientation in sorted(partitions):
        moving = placement(outline, orientation)
        for group, boxes in sorted(partition_spares.items()):
            frame = merged(boxes).bbox().transformed(moving).to_dtype(layout.dbu).enlarged(grow, grow)
            spare_shapes.insert(frame)
for change, box in used_spares:
    centre = box.center()
    used_shapes.insert(db.DBox(centre.x - 0.8, centre.y - 0.8, centre.x + 0.8, centre.y + 0.8))

# Draw each port group as a row of ticks beyond its edge
# The ticks are widened to a pixel, because a pin is far narrower than one.
row_pitch = 5.6
row_depth = 3.2
tick = 0.3
spans = []
pin_edges = {}
for name, box in pins:
    edge = "north" if box.center().y > die.center().y else "south"
    pin_edges.setdefault(edge, []).append((name, box))
grouped = set()
for edge, groups in port_groups.items():
    edge_pins = pin_edges.get(edge, [])
    if not edge_pins:
        fail(f"no pins on the {edge} edge")
    label_x = min(box.center().x for name, box in edge_pins) - 2.0
    for row, (group, patterns, colour) in enumerate(groups):
        members = [(name, box) for name, box in edge_pins
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not members:
            fail(f"no {edge} pin matches the group {group}")
        grouped.update(name for name, box in members)
        shapes = layer(f"{edge} {group}", colour, colour)
        offset = 1.5 + row * row_pitch
        bottom = die.top + offset if edge == "north" else die.bottom - offset - row_depth
        for name, box in members:
            middle = box.center().x
            shapes.insert(db.DBox(middle - tick / 2, bottom, middle + tick / 2, bottom + row_depth))
        left = min(box.center().x for name, box in members)
        right = max(box.center().x for name, box in members)
        spans.append((edge, group, len(members), left, right))
        text = layer(f"{edge} {group} label", colour, colour, pattern=1, width=0)
        label(text, f"{group} ({len(members)})", label_x, bottom + row_depth / 2, db.HAlign.HAlignRight)
    rows_middle = die.top + 1.5 + (len(groups) * row_pitch - 2.4) / 2
    if edge == "south":
        rows_middle = die.bottom - 1.5 - (len(groups) * row_pitch - 2.4) / 2
    edge_right = max(box.center().x for name, box in edge_pins) + 4.0
    label(text_shapes, f"{edge} edge, {len(edge_pins)} pins", edge_right, rows_middle, db.HAlign.HAlignLeft)
ungrouped = sorted(name for name, box in pins if name not in grouped)
if ungrouped:
    fail(f"{len(ungrouped)} pins in no group, first {ungrouped[0]}")
for edge, group, count, left, right in spans:
    print(f"floorplan_picture: {edge} {group}: {count} pins from {left:.2f} to {right:.2f} um")

# Render the layers, each over the ones before it
view = lay.LayoutView()
view.set_config("background-color", background)
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("default-font-size", "2")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, number, fill, frame, pattern, width in drawn:
    properties = lay.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
rows = max(len(groups) for groups in port_groups.values())
margin_y = 1.5 + rows * row_pitch + 1.0
frame_box = db.DBox(die.left - 3.0, die.bottom - margin_y, die.right + 3.0, die.top + margin_y)
height = round(options.width * frame_box.height() / frame_box.width())
view.save_image_with_options(options.out, options.width, height, 0, 1, 0, frame_box, False)
print(f"floorplan_picture: wrote {options.out}, {options.width} x {height} px, in {time.time() - started:.0f} s")
