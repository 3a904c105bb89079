#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER_INPUTS = {"A"}
FIRST_STAGE = re.compile(r"(^|\.)stage1((\\?\[\d+\\?\])*\$)")
NORTH_PORTS = ("clk", "rst_n", "uop_", "load_", "drain_")
SOUTH_PORTS = ("pclk", "presetn", "apb_", "scan_en", "test_mode", "scan_in", "scan_out", "bist_")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def read_settings(path):
    """Read the plain 'set name value' lines of a level's setup file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def setting_number(settings, name, path):
    value = settings.get(name)
    if value is None:
        raise SystemExit(f"check_floorplan: ERROR setting {name} missing from {path}")
    try:
        return float(value)
    except ValueError:
        raise SystemExit(f"check_floorplan: ERROR setting {name} = {value} in {path} is not a number")


def read_lef_sizes(paths):
    """Give each LEF macro's size and class, and its pins' x positions."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1] if words[0] == "MACRO" else f"site:{words[1]}"
                    macros[name] = {"size": None, "class": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif name and pin and words[0] == "RECT":
                    macros[name]["pins"][pin].append(tuple(float(word) for word in words[1:5]))
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


class Def:
    """The parts of a DEF that the check reads."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_shapes = []
        self.blockages = []
        self.via_layers = {}
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise SystemExit(f"check_floorplan: ERROR no DIEAREA in {path}")
        self.die = tuple(int(value) / self.units for value in match.groups())
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units, site))
        self._read_vias(self._section(text, "VIAS"))
        self._read_components(self._section(text, "COMPONENTS"))
        self._read_pins(self._section(text, "PINS"))
        self._read_nets(self._section(text, "NETS"))
        self._read_special(self._section(text, "SPECIALNETS"))
        self._read_blockages(self._section(text, "BLOCKAGES"))
        self._check_counts(text)

    def _check_counts(self, text):
        """Stop unless every statement of the sections read was understood."""
        read = {"COMPONENTS": len(self.components), "PINS": len(self.pins), "NETS": len(self.nets),
                "BLOCKAGES": len(self.blockage_statements)}
        for section, count in read.items():
            match = re.search(rf"^{section} (\d+) ;", text, re.M)
            declared = int(match.group(1)) if match else 0
            if declared != count:
                raise SystemExit(f"check_floorplan: ERROR {self.path}: {section} declares {declared} and {count} were read")

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _statements(section):
        for statement in section.split(";"):
            statement = " ".join(statement.split())
            if statement.startswith("- "):
                yield statement[2:]

    def _read_vias(self, section):
        for statement in self._statements(section):
            name = statement.split()[0]
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if match:
                self.via_layers[name] = match.group(1)
            else:
                layers = re.findall(r"\+ RECT (M\d+)", statement) + re.findall(r"RECT (M\d+)", statement)
                if layers:
                    self.via_layers[name] = min(layers, key=layer_number)

    def _read_components(self, section):
        for statement in self._statements(section):
            words = statement.split()
            name, master = words[0], words[1]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            else:
                location = None
            self.components[name] = {"master": master, "place": location}

    def _read_pins(self, section):
        for statement in self._statements(section):
            name = statement.split()[0]
            net = re.search(r"\+ NET (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            special = "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement)
            self.pins[name] = {
                "net": net.group(1) if net else None,
                "layer": layer.group(1) if layer else None,
                "place": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "special": bool(special),
            }

    def _read_nets(self, section):
        for statement in self._statements(section):
            name = statement.split()[0]
            head = statement.split("+")[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            self.nets[name] = connections

    def _read_special(self, section):
        for statement in self._statements(section):
            for layer, width, points, via in re.findall(
                    r"(?:ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE \S+)?((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)(?: (\S+))?",
                    statement):
                coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
                resolved = []
                for x, y in coordinates:
                    previous = resolved[-1] if resolved else (0, 0)
                    resolved.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                half = int(width) / 2
                if via and via in self.via_layers and len(resolved) == 1:
                    x, y = resolved[0]
                    self.special_shapes.append((self.via_layers[via], (x / self.units, y / self.units) * 2))
                    continue
                for start, stop in zip(resolved, resolved[1:]):
                    box = (min(start[0], stop[0]) - half, min(start[1], stop[1]) - half,
                           max(start[0], stop[0]) + half, max(start[1], stop[1]) + half)
                    self.special_shapes.append((layer, tuple(value / self.units for value in box)))

    def _read_blockages(self, section):
        self.blockage_statements = list(self._statements(section))
        for statement in self.blockage_statements:
            kind = statement.split()[0]
            layer = statement.split()[1] if kind == "LAYER" else None
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                self.blockages.append((kind, layer, tuple(int(value) / self.units for value in box)))

    def core(self, macros):
        if not self.rows:
            raise SystemExit(f"check_floorplan: ERROR no rows in {self.path}")
        site = macros.get(f"site:{self.rows[0][3]}")
        if site is None or site["size"] is None:
            raise SystemExit(f"check_floorplan: ERROR no LEF size for site {self.rows[0][3]}")
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] for row in self.rows)
        top = max(row[1] for row in self.rows) + site["size"][1]
        return left, bottom, right, top


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = 0
        self.passes = 0

    def item(self, name, ok, detail):
        state = "PASS" if ok else "FAIL"
        print(f"check_floorplan: {self.level}: {state} {name}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def component_box(component, macros):
    master = macros.get(component["master"])
    if master is None or master["size"] is None or component["place"] is None:
        return None
    x, y, orientation = component["place"]
    width, height = master["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(master, orientation):
    """Which edge of the placed macro its signal pins lie on."""
    width, _ = master["size"]
    xs = []
    for pin, rects in master["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        for rect in rects:
            xs.append((rect[0] + rect[2]) / 2)
    if not xs:
        return None
    west = sum(1 for x in xs if x < width / 2) > len(xs) / 2
    if orientation in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def netlist_maps(placed):
    """Give each net's loads and each instance pin's net."""
    loads = {}
    pin_nets = {}
    for net, connections in placed.nets.items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net
            if component != "PIN" and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((component, pin))
    return loads, pin_nets


def reaches(placed, loads, pin_nets, net, target):
    """Whether a net reaches an instance pin or port, through buffers and inverters."""
    frontier = [net]
    seen = {net}
    for _ in range(16):
        following = []
        for current in frontier:
            connections = placed.nets.get(current, [])
            if target in connections:
                return True
            for component, pin in loads.get(current, []):
                if pin in BUFFER_INPUTS and re.match(r"(BUF|HB|INV)", placed.components[component]["master"]):
                    output = pin_nets.get((component, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        following.append(output)
        frontier = following
    return False


def port_registers(placed, loads, pin_nets, net, direction):
    """The registers behind an input (through buffers, inverters and one gate) or in front of an output."""
    if direction == "OUTPUT":
        drivers = {}
        for name, connections in placed.nets.items():
            for component, pin in connections:
                if component != "PIN" and pin in OUTPUT_PINS:
                    drivers[name] = (component, pin)
        for _ in range(8):
            driver = drivers.get(net)
            if driver is None:
                return []
            master = placed.components[driver[0]]["master"]
            if master.startswith("SDF"):
                return [driver[0]]
            if not re.match(r"(BUF|HB|INV)", master):
                return []
            net = pin_nets.get((driver[0], "A"))
        return []
    found = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, gates = frontier.pop()
        for component, pin in loads.get(current, []):
            master = placed.components[component]["master"]
            if master.startswith("SDF"):
                if pin == "D":
                    found.append(component)
                continue
            passes = bool(re.match(r"(BUF|HB|INV)", master))
            if not passes and gates >= 1:
                continue
            for output in OUTPUT_PINS:
                following = pin_nets.get((component, output))
                if following and following not in seen:
                    seen.add(following)
                    frontier.append((following, gates + (0 if passes else 1)))
    return found


def utilization_share(floorplan, macros):
    left, bottom, right, top = floorplan.core(macros)
    core_area = (right - left) * (top - bottom)
    area = 0.0
    missing = set()
    for component in floorplan.components.values():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            missing.add(component["master"])
            continue
        if component["master"].startswith("TAPCELL"):
            continue
        area += master["size"][0] * master["size"][1]
    return area / core_area, missing


def utilization(check, floorplan, macros, target):
    share, missing = utilization_share(floorplan, macros)
    if missing:
        check.item("utilization", False, f"no LEF size for {', '.join(sorted(missing)[:5])}")
        return
    check.item("utilization", abs(share - target) <= 0.015,
               f"{100 * share:.1f}% of the core at the start, planned {100 * target:.0f}%")


# The layout whose chains are traced: the placed one, or a later one where the chains were ordered again
CHAINS = {}


def trace_chains(check, placed, settings, first_chain, domains):
    """Follow each chain from its scan_in port through the netlist, as the layout holds it."""
    flops = {name for name, component in placed.components.items()
             if re.match(r"(SDF|DFF)", component["master"])}
    plain = sorted(name for name in flops if placed.components[name]["master"].startswith("DFF"))
    check.item("scan flops", not plain,
               f"{len(flops) - len(plain)} scan flops, {len(plain)} plain" + (f" (first {plain[0]})" if plain else ""))
    loads = {}
    drivers = {}
    pin_nets = {}
    for net, connections in placed.nets.items():
        for component, pin in connections:
            pin_nets[(component, pin)] = net
            if component == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))

    def clock_port(net):
        for _ in range(32):
            for component, pin in placed.nets.get(net, []):
                if component == "PIN":
                    return pin
            driver = drivers.get(net)
            if driver is None:
                return None
            master = placed.components[driver[0]]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            net = pin_nets.get((driver[0], source))
            if net is None:
                return None
        return None

    limit = int(setting_number(settings, "scan_chain_limit", "settings"))
    on_chain = set()
    for index, domain in enumerate(domains):
        chain = first_chain + index
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        if port_in not in placed.pins or port_out not in placed.pins:
            check.item(f"chain {chain}", False, "scan ports missing")
            continue
        net = placed.pins[port_in]["net"]
        order = []
        problem = None
        reached = False
        visited = set()
        while net is not None and problem is None:
            if net in visited:
                problem = "loops"
                break
            visited.add(net)
            # Search the buffers and inverters that repair put behind the net for the next SI or the port
            scan_steps = []
            reaches_port = False
            frontier = [net]
            seen = {net}
            for _ in range(16):
                following = []
                for current in frontier:
                    if any(component == "PIN" and pin == port_out for component, pin in placed.nets.get(current, [])):
                        reaches_port = True
                    for component, pin in loads.get(current, []):
                        if pin == "SI":
                            scan_steps.append(component)
                        elif pin in BUFFER_INPUTS and re.match(r"(BUF|HB|INV)", placed.components[component]["master"]):
                            output = pin_nets.get((component, "Y"))
                            if output and output not in seen:
                                seen.add(output)
                                following.append(output)
                frontier = following
            if len(scan_steps) > 1:
                problem = f"net {net} feeds {len(scan_steps)} scan inputs"
            elif scan_steps:
                order.append(scan_steps[0])
                net = pin_nets.get((scan_steps[0], "QN"))
            elif reaches_port:
                reached = True
                break
            else:
                problem = f"ends at net {net} without reaching {port_out}"
        if not problem and not reached:
            problem = f"breaks after {len(order)} flops"
        if problem:
            check.item(f"chain {chain}", False, problem)
            continue
        on_chain.update(order)
        clocks = {clock_port(pin_nets.get((flop, "CLK"))) for flop in order}
        last = order[-1] if order else ""
        first_stage_end = bool(FIRST_STAGE.search(last))
        bad_pairs = [flop for position, flop in enumerate(order[:-1])
                     if FIRST_STAGE.search(flop) and order[position + 1] != FIRST_STAGE.sub(r"\1stage2\2", flop)]
        ok = 0 < len(order) <= limit and clocks == {domain} and not first_stage_end and not bad_pairs
        detail = f"{len(order)} flops on {','.join(sorted(clock or 'no clock' for clock in clocks))}"
        if first_stage_end:
            detail += f", ends on a synchronizer's first stage {last}"
        if bad_pairs:
            detail += f", {len(bad_pairs)} first stages not followed by their second (first {bad_pairs[0]})"
        if len(order) > limit:
            detail += f", over {limit}"
        check.item(f"chain {chain}", ok, detail)
    scan_flops = {name for name in flops if placed.components[name]["master"].startswith("SDF")}
    off_chain = sorted(scan_flops - on_chain)
    check.item("every flop on a chain", not off_chain and not plain,
               f"{len(off_chain)} scan flops on no chain" + (f" (first {off_chain[0]})" if off_chain else ""))


def check_partition(check, settings, floorplan, placed, macros, outline=None):
    # Settings of the plan
    check.item("utilization setting", abs(setting_number(settings, "core_utilization", "settings") - 0.52) < 1e-6,
               f"core_utilization {settings.get('core_utilization')}")
    signal_top = layer_number(settings.get("signal_layers", "").split("-")[-1])
    check.item("signal layers", signal_top is not None and signal_top <= 6, f"signal_layers {settings.get('signal_layers')}")
    power_top = layer_number(settings.get("top_power_layer", ""))
    check.item("power layers", power_top is not None and power_top <= 6, f"top_power_layer {settings.get('top_power_layer')}")
    chains = int(setting_number(settings, "scan_chains", "settings"))
    check.item("chain count setting", chains == 8, f"scan_chains {chains}")
    check.item("chain limit setting", setting_number(settings, "scan_chain_limit", "settings") <= 350,
               f"scan_chain_limit {settings.get('scan_chain_limit')}")

    # A speed grade keeps a released outline, so its utilization is only reported
    if outline is None:
        utilization(check, floorplan, macros, 0.52)
    else:
        check.item("outline", floorplan.die == outline.die,
                   f"die {floorplan.die}, released outline {outline.die}")
        share, missing = utilization_share(floorplan, macros)
        check.item("cell sizes", not missing, f"no LEF size for {', '.join(sorted(missing)[:5])}" if missing else "every cell sized")
        print(f"check_floorplan: {check.level}: utilization {100 * share:.1f}% of the core at the start, "
              f"reported and not judged, since the outline is kept")

    # Pins on the spine-facing edge, which is east in R0
    die = placed.die
    signal_pins = {name: pin for name, pin in placed.pins.items() if not pin["special"]}
    off_edge = [name for name, pin in signal_pins.items() if pin["place"] is None or abs(pin["place"][0] - die[2]) > 0.5]
    high = [name for name, pin in signal_pins.items() if (layer_number(pin["layer"] or "M99") or 99) > 6]
    check.item("pin side", not off_edge, f"{len(signal_pins) - len(off_edge)} of {len(signal_pins)} pins on the east edge"
               + (f", first off it {off_edge[0]}" if off_edge else ""))
    check.item("pin layers", not high, f"{len(high)} pins above M6")
    spread = sorted(pin["place"][1] for pin in signal_pins.values() if pin["place"])
    if spread:
        check.item("pin spread", spread[-1] - spread[0] >= 0.8 * (die[3] - die[1]),
                   f"pins span {spread[0]:.1f} to {spread[-1]:.1f} um of {die[3] - die[1]:.1f}")

    # Port registers within 15 um of their pins
    loads, pin_nets = netlist_maps(placed)
    far = []
    for name, pin in signal_pins.items():
        if name == "clk" or name.startswith(("scan_", "test_mode")) or pin["place"] is None:
            continue
        kind = "OUTPUT" if any(component != "PIN" and connection in OUTPUT_PINS
                               for component, connection in placed.nets.get(pin["net"], [])) else "INPUT"
        registers = port_registers(placed, loads, pin_nets, pin["net"], kind)
        if not registers:
            far.append((float("inf"), name))
            continue
        distances = []
        for register in registers:
            box = component_box(placed.components[register], macros)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distances.append(((centre[0] - pin["place"][0]) ** 2 + (centre[1] - pin["place"][1]) ** 2) ** 0.5)
        if max(distances) > 15.0:
            far.append((max(distances), name))
    far.sort(reverse=True)
    check.item("port registers", not far, f"{len(far)} ports without a register within 15 um"
               + (f" (worst {far[0][1]} at {far[0][0]:.1f} um)" if far else ""))

    # Accumulators against the outer edge, pins facing the lanes
    core = placed.core(macros)
    accumulators = [(name, component) for name, component in placed.components.items()
                    if component["master"] == "fakeregfile_128x64"]
    check.item("accumulator count", len(accumulators) == 2, f"{len(accumulators)} accumulator macros")
    for name, component in accumulators:
        box = component_box(component, macros)
        side = pin_side(macros[component["master"]], component["place"][2])
        ok = box is not None and box[0] - die[0] <= core[0] - die[0] + 1.0 and side == "east"
        check.item(f"macro {name}", ok, f"at x {box[0]:.2f} um, orientation {component['place'][2]}, pins face {side}")

    # Supply metal within M6
    high_supply = sorted({layer for layer, _ in placed.special_shapes if layer_number(layer) > 6})
    check.item("supply layers", not high_supply and placed.special_shapes,
               f"{len(placed.special_shapes)} supply shapes" + (f", above M6 on {high_supply}" if high_supply else ""))

    trace_chains(check, CHAINS.get("def") or placed, settings, 0, ["clk"] * chains)


def check_top(check, settings, floorplan, placed, macros):
    # Settings of the plan
    signal_top = layer_number(settings.get("signal_layers", "").split("-")[-1])
    check.item("signal layers", signal_top is not None and signal_top <= 7, f"signal_layers {settings.get('signal_layers')}")
    check.item("power layers", settings.get("top_power_layer") == "M9", f"top_power_layer {settings.get('top_power_layer')}")
    channel_setting = setting_number(settings, "partition_channel", "settings")
    check.item("channel setting", channel_setting <= 10.0, f"partition_channel {channel_setting}")
    chains = int(setting_number(settings, "scan_chains", "settings"))
    check.item("chain count setting", chains == 16, f"scan_chains {chains}")
    check.item("chain limit setting", setting_number(settings, "scan_chain_limit", "settings") <= 350,
               f"scan_chain_limit {settings.get('scan_chain_limit')}")

    die = placed.die
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    check.item("outline", 1.25 <= die_width / die_height <= 1.55, f"{die_width:.1f} x {die_height:.1f} um, {die_width / die_height:.2f} wide over tall")

    # Partitions, the east pair mirrored, channels within 10 um
    boxes = {}
    for corner, orientation in (("nw", "N"), ("sw", "N"), ("ne", "FN"), ("se", "FN")):
        name = f"u_partition_{corner}"
        component = placed.components.get(name)
        if component is None or component["place"] is None:
            check.item(f"partition {name}", False, "missing or unplaced")
            continue
        boxes[corner] = component_box(component, macros)
        side = pin_side(macros[component["master"]], component["place"][2])
        facing = "east" if corner in ("nw", "sw") else "west"
        check.item(f"partition {name}", component["place"][2] == orientation and side == facing,
                   f"orientation {component['place'][2]}, pins face {side}")
    if len(boxes) == 4:
        for upper, lower in (("nw", "sw"), ("ne", "se")):
            channel = boxes[upper][1] - boxes[lower][3]
            check.item(f"channel {upper}-{lower}", 0 <= channel <= 10.0, f"{channel:.2f} um")
        spine = (boxes["nw"][2], boxes["ne"][0])
    else:
        spine = (die[0], die[2])

    # Banks in columns, pins facing the channel, in the northern half
    for name, component in sorted(placed.components.items()):
        match = re.search(r"u_(bank_[ab][01]|scale_[ab])", name)
        if not match or component["master"] not in ("fakeram7_64x256", "fakeram7_256x32"):
            continue
        box = component_box(component, macros)
        side = pin_side(macros[component["master"]], component["place"][2])
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        west = centre_x < (spine[0] + spine[1]) / 2
        if match.group(1).startswith("bank"):
            wanted_west = match.group(1)[5] == "a"
            facing = "east" if wanted_west else "west"
        else:
            wanted_west = match.group(1)[6] == "a"
            facing = "west" if wanted_west else "east"
        ok = west == wanted_west and side == facing and centre_y > die[1] + die_height / 2 \
            and box[0] >= spine[0] and box[2] <= spine[1]
        check.item(f"macro {name}", ok, f"centre {centre_x:.1f} {centre_y:.1f} um, orientation {component['place'][2]}, pins face {side}")

    # Monitor keep-out free of cells and of M1 to M5
    size = setting_number(settings, "monitor_size", "settings") + 2 * setting_number(settings, "monitor_halo", "settings")
    placement = [box for kind, _, box in placed.blockages if kind == "PLACEMENT"
                 and abs((box[2] - box[0]) - size) < 0.1 and abs((box[3] - box[1]) - size) < 0.1]
    check.item("monitor size", size >= 21.0 - 1e-6 and len(placement) == 1,
               f"{len(placement)} placement blockage of {size:.1f} um square")
    if placement:
        keep = placement[0]
        centre_x = (keep[0] + keep[2]) / 2
        centre_y = (keep[1] + keep[3]) / 2
        check.item("monitor place", abs(centre_x - (spine[0] + spine[1]) / 2) < 1.0 and abs(centre_y - die_height / 3) < 1.0,
                   f"centre {centre_x:.1f} {centre_y:.1f} um, spine middle {(spine[0] + spine[1]) / 2:.1f}, a third up {die_height / 3:.1f}")
        blocked = {layer for kind, layer, box in placed.blockages
                   if kind == "LAYER" and box[0] <= keep[0] and box[1] <= keep[1] and box[2] >= keep[2] and box[3] >= keep[3]}
        missing = [f"M{number}" for number in range(1, 6) if f"M{number}" not in blocked]
        check.item("monitor routing blockage", not missing, "M1 to M5 blocked" if not missing else f"unblocked {missing}")
        inside = [name for name, component in placed.components.items()
                  if component_box(component, macros) and overlaps(component_box(component, macros), keep)]
        check.item("monitor cells", not inside, f"{len(inside)} cells in the keep-out" + (f" (first {inside[0]})" if inside else ""))
        metal = [layer for layer, box in placed.special_shapes if layer_number(layer) <= 5 and overlaps(box, keep)]
        check.item("monitor metal", not metal, f"{len(metal)} supply shapes on M1 to M5 in the keep-out")

    # Core ports north, test and APB ports south, within the spine
    misplaced = []
    for name, pin in placed.pins.items():
        if pin["special"]:
            continue
        if name.startswith(NORTH_PORTS) and not name.startswith(SOUTH_PORTS):
            edge = die[3]
            coordinate = 1
        elif name.startswith(SOUTH_PORTS):
            edge = die[1]
            coordinate = 1
        else:
            misplaced.append(name)
            continue
        if pin["place"] is None or abs(pin["place"][coordinate] - edge) > 0.5 or not spine[0] <= pin["place"][0] <= spine[1]:
            misplaced.append(name)
    check.item("pin sides", not misplaced, f"{len(misplaced)} ports off their planned edge" + (f" (first {misplaced[0]})" if misplaced else ""))
    high = [name for name, pin in placed.pins.items() if not pin["special"] and (layer_number(pin["layer"] or "M99") or 99) > 7]
    check.item("pin layers", not high, f"{len(high)} pins above M7")

    # Supply mesh on M8 and M9
    supply_layers = {layer for layer, _ in placed.special_shapes}
    check.item("supply layers", {"M8", "M9"} <= supply_layers, f"supply on {sorted(supply_layers, key=layer_number)}")

    # Partition chains pass through to the top's ports
    loads, pin_nets = netlist_maps(placed)
    broken = []
    for position, corner in enumerate(("nw", "ne", "sw", "se")):
        for index in range(8):
            chain = 8 * position + index
            instance = f"u_partition_{corner}"
            port_net = placed.pins.get(f"scan_in[{chain}]", {}).get("net")
            if port_net is None or not reaches(placed, loads, pin_nets, port_net, (instance, f"scan_in[{index}]")):
                broken.append(f"scan_in[{chain}]")
            partition_net = pin_nets.get((instance, f"scan_out[{index}]"))
            if partition_net is None or not reaches(placed, loads, pin_nets, partition_net, ("PIN", f"scan_out[{chain}]")):
                broken.append(f"scan_out[{chain}]")
    check.item("partition chains", not broken, f"{64 - len(broken)} of 64 partition scan ports joined" + (f" (first missing {broken[0]})" if broken else ""))

    trace_chains(check, CHAINS.get("def") or placed, settings, 32, ["clk"] * 15 + ["pclk"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["mxu_partition", "mxu_top"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--partition-lef", help="the partition's abstract, for the top")
    parser.add_argument("--chains", help="DEF whose scan chains are traced, if not the placed one")
    parser.add_argument("--outline-of", help="released DEF whose outline the partition keeps, in place of the planned utilization")
    arguments = parser.parse_args()

    for path in (arguments.settings, arguments.floorplan, arguments.placed) + ((arguments.chains,) if arguments.chains else ()):
        if not os.path.exists(path):
            raise SystemExit(f"check_floorplan: ERROR {path} is missing")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    lefs += [os.path.join(platform, f"{cell}.lef") for cell in ("fakeregfile_128x64", "fakeram7_64x256", "fakeram7_256x32")]
    if arguments.level == "mxu_top":
        if not arguments.partition_lef or not os.path.exists(arguments.partition_lef):
            raise SystemExit("check_floorplan: ERROR the top needs the partition's LEF")
        lefs.append(arguments.partition_lef)
    for path in lefs:
        if not os.path.exists(path):
            raise SystemExit(f"check_floorplan: ERROR {path} is missing")

    print(f"check_floorplan: {arguments.level}: reading {arguments.settings}, {arguments.floorplan}, {arguments.placed}")
    settings = read_settings(arguments.settings)
    macros = read_lef_sizes(lefs)
    floorplan = Def(arguments.floorplan)
    placed = floorplan if arguments.placed == arguments.floorplan else Def(arguments.placed)
    if arguments.chains:
        print(f"check_floorplan: {arguments.level}: scan chains from {arguments.chains}")
        CHAINS["def"] = Def(arguments.chains)
    check = Check(arguments.level)
    if arguments.level == "mxu_partition":
        outline = None
        if arguments.outline_of:
            if not os.path.exists(arguments.outline_of):
                raise SystemExit(f"check_floorplan: ERROR {arguments.outline_of} is missing")
            outline = Def(arguments.outline_of)
        check_partition(check, settings, floorplan, placed, macros, outline)
    else:
        check_top(check, settings, floorplan, placed, macros)
    print(f"check_floorplan: {arguments.level}: {check.passes} passed, {check.failures} failed")
    return 1 if check.failures or not check.passes else 0


if __name__ == "__main__":
    sys.exit(main())
