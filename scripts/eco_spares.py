#!/usr/bin/env python3
"""Metal-only ECO onto spare cells"""

import argparse
import collections
import itertools
import json
import math
import os
import random
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import (MASK, VECTOR_BITS, evaluate, parse_function, read_def, read_lef_outputs,  # noqa: E402
                       read_liberty_functions, read_verilog)

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
KIND_PINS = {
    "inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "ao21": ["A1", "A2", "B"],
    "ao22": ["A1", "A2", "B1", "B2"], "oa21": ["A1", "A2", "B"], "xor2": ["A", "B"],
}


def log(message):
    print(f"eco_spares: {message}", flush=True)


def fail(message):
    raise SystemExit(f"eco_spares: FAIL, {message}")


# Gate-level model with random simulation

class Design:
    def __init__(self, instances, ports, functions, macro_outputs):
        self.instances = instances
        self.ports = ports
        self.functions = functions
        self.macro_outputs = macro_outputs
        self.trees = {}
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if not pins:
                continue
            outputs = self.outputs_of(cell)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def base(self, cell):
        return cell.split("_ASAP7")[0]

    def outputs_of(self, cell):
        if cell in self.macro_outputs:
            return self.macro_outputs[cell]
        pins = self.functions.get(self.base(cell))
        if pins is None:
            fail(f"no Liberty cell for {cell}")
        return {pin for pin, (direction, _) in pins.items() if direction == "output"}

    def is_register(self, cell):
        return self.base(cell).startswith(("DFF", "SDF"))

    def is_leaf(self, cell):
        return cell in self.macro_outputs or self.base(cell).startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))

    def registers(self):
        return {name: pins for name, (cell, pins) in self.instances.items() if self.is_register(cell)}

    def simulate(self, leaf_value, register_key, constants):
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            if net in ("CONST0", "CONST1"):
                result = MASK if net == "CONST1" else 0
            elif self.ports.get(net) == "input" and net not in self.driver:
                result = constants[net] if net in constants else leaf_value(("PORT", net))
            elif net not in self.driver:
                fail(f"undriven net {net}")
            else:
                name, pin = self.driver[net]
                cell, pins = self.instances[name]
                base = self.base(cell)
                if self.is_register(cell):
                    state = leaf_value(("REG", register_key(name)))
                    result = state if pin == "Q" else state ^ MASK
                elif self.is_leaf(cell):
                    result = leaf_value(("LEAF", name, pin))
                elif base.startswith("TIEHI"):
                    result = MASK
                elif base.startswith("TIELO"):
                    result = 0
                else:
                    key = (base, pin)
                    if key not in self.trees:
                        self.trees[key] = parse_function(self.functions[base][pin][1])
                    inputs = {p: value(n) for p, n in pins.items() if p != pin and p not in self.outputs_of(cell)}
                    result = evaluate(self.trees[key], inputs)
            memo[net] = result
            return result

        return value

    def endpoints(self):
        ends = {}
        for name, (cell, pins) in self.instances.items():
            base = self.base(cell)
            if self.is_register(cell):
                ends[("D", name)] = pins.get("D")
            elif base.startswith("ICG"):
                ends[("ENA", name)] = pins.get("ENA")
            elif cell in self.macro_outputs:
                for pin, net in pins.items():
                    if pin not in self.macro_outputs[cell]:
                        ends[(pin, name)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                ends[("PORT", port)] = port
        return ends


def find_register(design, name):
    matches = [inst for inst in design.registers() if inst == name or inst.startswith(name + "$")]
    if len(matches) != 1:
        fail(f"register {name} matches {len(matches)} flops")
    return matches[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--routed-verilog", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--signoff", help="sign-off entries for the spares that the change uses")
    parser.add_argument("--chains", required=True, help="scan order of the routed top")
    parser.add_argument("--reach", type=float, required=True, help="farthest a spare may stand from its pins, um")
    args = parser.parse_args()

    with open(args.change, "rb") as handle:
        change = tomllib.load(handle)
    for section in ("leaves", "signals", "flops", "moves", "gates"):
        if section not in change:
            fail(f"the change has no [{section}]")

    # Read the libraries, the routed top and the synthesized patched netlist
    functions = read_liberty_functions(args.liberty)
    macro_outputs = read_lef_outputs(args.lef)
    instances, ports = read_verilog(args.routed_verilog)
    routed = Design(instances, ports, functions, macro_outputs)
    synth_instances, synth_ports = read_verilog(args.patched_synth)
    synth = Design(synth_instances, synth_ports, functions, macro_outputs)
    components, def_nets, clock_nets, units = read_def(args.routed_def)
    log(f"routed top {len(instances)} cells, {len(def_nets)} nets; patched netlist {len(synth_instances)} cells")

    # Map the netlist's names onto the database's, which escape brackets in cell names
    def_instance = {}
    for name in components:
        def_instance[name.replace("\\", "")] = name
    def_net = {}
    for net, pins in def_nets.items():
        for inst, pin in pins:
            def_net[("PIN", pin) if inst == "PIN" else (inst.replace("\\", ""), pin)] = net
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if (name, pin) in def_net:
                def_net[net] = def_net[(name, pin)]
    for port in ports:
        if ("PIN", port) in def_net:
            def_net[port] = def_net[("PIN", port)]

    # Read where each port's pin stands
    pin_places = {}
    with open(args.routed_def) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        fail("the routed top has no PINS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            pin_places[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)

    def position(inst):
        entry = components.get(def_instance.get(inst, ""))
        if entry is None or entry[1] is None:
            fail(f"no placed component {inst}")
        return entry[1]

    def placed(inst):
        entry = components.get(def_instance.get(inst, ""))
        return entry is not None and entry[1] is not None

    # Find the free spares, each with every input on its group's tie net
    spares = collections.defaultdict(list)
    spare_count = 0
    for name, (cell, pins) in instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        group, kind, number = match.groups()
        if kind == "tie" or not pins:
            continue
        spare_count += 1
        tie = f"spare_{group}_tie_low"
        outputs = routed.outputs_of(cell)
        inputs = [p for p in pins if p not in outputs and p not in ("CLK", "SE", "SI")]
        if kind in ("ff", "pff"):
            free = pins.get("D") == tie
        else:
            free = all(pins[p] == tie for p in inputs) and all(p not in pins for p in outputs)
        if free:
            spares[kind].append(name)
    if spare_count == 0:
        fail("the routed top has no spare cells")
    log(f"{spare_count} spare cells, free: " + ", ".join(f"{k} {len(v)}" for k, v in sorted(spares.items())))

    # Simulate the routed top with random values on its ports and register states, scan_en at 0
    # An eighth of the vectors lean to 0 and an eighth to 1. In the last half every input bus takes a value from 0 to
    # 15, so that decodes of an address and the strobes around them are met too.
    generator = random.Random(2)
    eighth = VECTOR_BITS // 8
    half = VECTOR_BITS // 2
    leaf_values = {}
    bus_values = {}

    def leaf_value(key):
        if key not in leaf_values:
            words = [generator.getrandbits(eighth) for _ in range(6)]
            leaning_low = words[2] & words[3] & words[4]
            leaning_high = words[2] | words[3] | words[5]
            value = words[0] | (words[1] << eighth) | (leaning_low << 2 * eighth) | (leaning_high << 3 * eighth)
            bus = re.match(r"(.+)\[(\d+)\]$", key[1]) if key[0] == "PORT" else None
            if bus:
                if bus.group(1) not in bus_values:
                    bus_values[bus.group(1)] = [generator.randrange(16) for _ in range(half)]
                bit = int(bus.group(2))
                high = sum(1 << index for index, word in enumerate(bus_values[bus.group(1)]) if (word >> bit) & 1)
            else:
                high = generator.getrandbits(half)
            leaf_values[key] = value | (high << half)
        return leaf_values[key]

    constants = {"scan_en": 0}
    routed_value = routed.simulate(leaf_value, lambda name: name, constants)

    # Evaluate each leaf and signal of the change
    leaves = {}
    for alias, text in change["leaves"].items():
        kind, name = text.split(None, 1)
        if kind == "port":
            if ports.get(name) != "input":
                fail(f"leaf {alias}: no input port {name}")
            leaves[alias] = leaf_value(("PORT", name)) if name not in constants else constants[name]
        elif kind == "register":
            leaves[alias] = leaf_value(("REG", find_register(routed, name)))
        else:
            fail(f"leaf {alias}: unknown kind {kind}")
    targets = {}
    values = dict(leaves)
    for name, text in change["signals"].items():
        try:
            targets[name] = evaluate(parse_function(text), values)
        except KeyError as error:
            fail(f"signal {name} reads {error}, which is neither a leaf nor an earlier signal")
        values[name] = targets[name]

    # Find the net of the routed top that carries each signal
    by_value = collections.defaultdict(list)
    for net, (driver, pin) in routed.driver.items():
        cell = instances[driver][0]
        if net in clock_nets or SPARE.match(driver) or routed.base(cell).startswith(("TIE", "ICG")):
            continue
        by_value[routed_value(net)].append(net)
    log(f"{sum(len(v) for v in by_value.values())} nets simulated with {VECTOR_BITS} vectors")
    reference = [find_register(routed, move.get("pin", move.get("cone_of", "")).rsplit("/", 1)[0])
                 for move in change["moves"].values()]
    center = [sum(position(inst)[axis] for inst in reference) / len(reference) for axis in (0, 1)]
    signal_nets = {}
    port_nets = {}
    for name, target in targets.items():
        text = change["signals"][name]
        if text in change["leaves"] and change["leaves"][text].startswith("port "):
            port = change["leaves"][text].split(None, 1)[1]

            # Read a port behind its input buffer where it has one, so that the buffer stays its only load
            loads = routed.loads.get(port, [])
            if len(loads) == 1 and routed.base(instances[loads[0][0]][0]).startswith("BUF"):
                buffer = loads[0][0]
                output = next(iter(routed.outputs_of(instances[buffer][0])))
                signal_nets[name] = instances[buffer][1][output]
                log(f"signal {name} on net {signal_nets[name]}, behind the input buffer {buffer}")
                continue
            signal_nets[name] = port
            port_nets[port] = port
            continue
        if target in (0, MASK):
            fail(f"signal {name} is constant over the vectors")
        candidates = by_value.get(target, [])
        if not candidates:
            complements = by_value.get(target ^ MASK, [])
            fail(f"no net carries signal {name}" + (f"; its complement is on {complements[:4]}" if complements else ""))

        def distance(net):
            driver = routed.driver[net][0]
            x, y = position(driver) if placed(driver) else center
            return math.hypot(x - center[0], y - center[1])

        signal_nets[name] = min(sorted(candidates), key=distance)
        log(f"signal {name} on net {signal_nets[name]} ({len(candidates)} nets carry it)")

    # Take the moved pins off their nets
    pin_net = {}
    moves = {}
    for name, move in change["moves"].items():
        if "pin" in move:
            inst, pin = move["pin"].rsplit("/", 1)
            inst = find_register(routed, inst)
        else:
            register, register_pin = move["cone_of"].rsplit("/", 1)
            register = find_register(routed, register)
            want = evaluate(parse_function(move["function"]), values)
            found = None
            frontier = [(register, register_pin)]
            for depth in range(4):
                following = []
                for cell_name, cell_pin in frontier:
                    net = instances[cell_name][1].get(cell_pin)
                    if net is None:
                        continue
                    if depth > 0 and routed_value(net) == want and found is None:
                        found = (cell_name, cell_pin)
                    if net in routed.driver:
                        driver, _ = routed.driver[net]
                        cell, pins = instances[driver]
                        if not routed.is_leaf(cell):
                            following += [(driver, p) for p in pins if p not in routed.outputs_of(cell)]
                if found:
                    break
                frontier = following
            if found is None:
                fail(f"move {name}: no pin in the cone of {move['cone_of']} carries {move['function']}")
            inst, pin = found
        old = instances[inst][1].get(pin)
        if old is None:
            fail(f"move {name}: {inst}/{pin} has no net")
        moves[name] = (inst, pin, old)
        signal_nets[name] = old
        log(f"move {name}: {inst}/{pin} leaves net {old}")

    # Sources of the change's nets
    flops = change["flops"]
    gates = change["gates"]
    for name, gate in gates.items():
        if gate["kind"] not in KIND_PINS:
            fail(f"gate {name}: unknown kind {gate['kind']}")
        for pin in gate["pins"]:
            if pin not in KIND_PINS[gate["kind"]]:
                fail(f"gate {name}: a {gate['kind']} has no pin {pin}")

    def source(text):
        if text in gates:
            return ("gate", text)
        if text.endswith(".QN") and text[:-3] in flops:
            return ("flop", text[:-3])
        if text in signal_nets:
            return ("net", signal_nets[text])
        fail(f"unknown source {text}")

    def sink(text):
        if text.endswith(".D") and text[:-2] in flops:
            return ("flop", text[:-2])
        if text in moves:
            return ("move", text)
        fail(f"unknown sink {text}")

    # Put each flop and gate on the free spare of its kind nearest the pins it joins
    chosen = {}
    used = set()

    def references(name):
        refs = []
        if name in gates:
            gate = gates[name]
            refs += [("source",) + source(text) for text in gate["pins"].values()]
            refs += [("sink",) + sink(text) for text in gate.get("drives", [])]
        for gate_name, gate in gates.items():
            if name in gate["pins"].values() or f"{name}.QN" in gate["pins"].values() \
                    or f"{name}.D" in gate.get("drives", []):
                refs.append(("user", "gate", gate_name))
        return refs

    def place_of(reference, estimates):
        role, kind, value = reference
        if kind == "net":
            if value in port_nets:
                return pin_places.get(value)
            driver = routed.driver.get(value, (None,))[0]
            return position(driver) if driver and placed(driver) else None
        if kind == "move":
            return position(moves[value][0])
        if value in chosen:
            return position(chosen[value])
        return estimates.get(value)

    def centroid(name, estimates):
        places = [p for p in (place_of(r, estimates) for r in references(name)) if p is not None]
        if not places:
            return None
        return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    # Estimate every place from the base's pins first, then from the estimates of the neighbours
    estimates = {}
    for round_number in range(len(gates) + len(flops)):
        for name in list(gates) + list(flops):
            point = centroid(name, estimates)
            if point is not None:
                estimates[name] = point
        if len(estimates) == len(gates) + len(flops):
            break
    missing = [name for name in list(gates) + list(flops) if name not in estimates]
    if missing:
        fail(f"no place for {missing}")

    def distance_to(spare, point):
        return math.hypot(position(spare)[0] - point[0], position(spare)[1] - point[1])

    def nearest(kind, point):
        free = [s for s in spares[kind] if s not in used]
        if not free:
            fail(f"no free {kind} spare left")
        return min(free, key=lambda s: (distance_to(s, point), s))

    def assign(pair_picks):
        """Map every flop and gate onto spares, the synchronizer pairs onto the groups that pair_picks names."""
        chosen.clear()
        used.clear()
        for name, flop in flops.items():
            if flop.get("pair") == "first":
                second = next(n for n, f in flops.items() if f.get("pair") == "second" and f["clock"] == flop["clock"])
                chosen[name] = pair_picks[name]
                chosen[second] = chosen[name][:-1] + "1"
                used.update([chosen[name], chosen[second]])
        for name, flop in flops.items():
            if flop.get("pair") not in ("first", "second"):
                chosen[name] = nearest("ff" if flop["clock"] == "clk" else "pff", estimates[name])
                used.add(chosen[name])
        for name, gate in gates.items():
            chosen[name] = nearest(gate["kind"], centroid(name, estimates))
            used.add(chosen[name])
        return {name: distance_to(chosen[name], centroid(name, estimates) or estimates[name]) for name in chosen}

    # Try every free pair for each synchronizer, and keep the mapping whose farthest spare is nearest its pins
    # A pair chosen on the estimates alone left stage 2 35.3 um from its pins once the gates around it were mapped.
    pair_firsts = {}
    for name, flop in flops.items():
        if flop.get("pair") == "first":
            kind = "ff" if flop["clock"] == "clk" else "pff"
            firsts = [s for s in spares[kind] if s.endswith("_0") and s[:-1] + "1" in spares[kind]]
            if not firsts:
                fail(f"no free pair of {kind} spares")
            pair_firsts[name] = firsts
    best = None
    for picks in itertools.product(*pair_firsts.values()):
        if len(set(picks)) < len(picks):
            continue
        pair_picks = dict(zip(pair_firsts, picks))
        try_distances = assign(pair_picks)
        cost = (max(try_distances.values()), sum(try_distances.values()), picks)
        if best is None or cost < best[0]:
            best = (cost, pair_picks)
    if best is None:
        fail("no mapping of the synchronizer pairs")
    distances = assign(best[1])
    log("spares taken: " + ", ".join(f"{name} {chosen[name]} ({distances[name]:.1f} um)" for name in chosen))
    far = [f"{name} {distances[name]:.1f} um" for name in chosen if distances[name] > args.reach]
    if far:
        fail(f"spares farther than {args.reach} um from the pins they join: {', '.join(far)}")

    # Check that each synchronizer's first stage feeds only its second on the chain
    order = {}
    with open(args.chains) as handle:
        previous = None
        for line in handle:
            if line.startswith("chain"):
                previous = None
            elif line.strip():
                name = line.strip().replace("\\", "")
                if previous is not None:
                    order[previous] = name
                previous = name
    for name, flop in flops.items():
        if flop.get("pair") == "first":
            second = next(n for n, f in flops.items() if f.get("pair") == "second" and f["clock"] == flop["clock"])
            if order.get(chosen[name]) != chosen[second]:
                fail(f"{chosen[second]} does not follow {chosen[name]} on its scan chain")
            log(f"{chosen[name]} feeds {chosen[second]} on its scan chain")

    # Build the patched netlist
    edits = []
    net_of = {}
    for name in gates:
        net_of[("gate", name)] = f"{args.prefix}_{name}"
    for name in flops:
        net = instances[chosen[name]][1].get("QN")
        if net is None:
            fail(f"flop {chosen[name]} has no QN net")
        net_of[("flop", name)] = net
    patched = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}
    new_nets = sorted(set(net_of[("gate", name)] for name in gates))
    touched = set(new_nets)
    for port in port_nets:
        if port not in def_net:
            fail(f"port {port} has no net in the routed top")
    for net in new_nets:
        edits.append(f"eco_net {net}")

    def connect(inst, pin, net):
        old = patched[inst][1].get(pin)
        if old is not None:
            touched.add(def_net.get(old, old))
        patched[inst][1][pin] = net
        target = def_net.get(net, net)
        touched.add(target)
        edits.append(f"eco_connect {{{def_instance[inst]}}} {pin} {{{target}}}")

    for name, gate in gates.items():
        spare = chosen[name]
        kind, value = ("gate", name)
        for pin, text in gate["pins"].items():
            kind, value = source(text)
            connect(spare, pin, value if kind == "net" else net_of[(kind, value)])
        output = routed.outputs_of(instances[spare][0])
        connect(spare, next(iter(output)), net_of[("gate", name)])
        for text in gate.get("drives", []):
            kind, value = sink(text)
            if kind == "flop":
                connect(chosen[value], "D", net_of[("gate", name)])
            else:
                inst, pin, _ = moves[value]
                connect(inst, pin, net_of[("gate", name)])
    for name in flops:
        if patched[chosen[name]][1].get("D", "").endswith("_tie_low"):
            fail(f"flop {name} has no driver for its D")
    for name, (inst, pin, old) in moves.items():
        if patched[inst][1][pin] == old:
            fail(f"move {name}: no gate drives {inst}/{pin}")

    # Compare every register's next state and every output with the patched RTL's netlist
    eco = Design(patched, ports, functions, macro_outputs)
    register_names = {}
    for name, flop in flops.items():
        register_names[chosen[name]] = find_register(synth, flop["register"])
    eco_value = eco.simulate(leaf_value, lambda name: register_names.get(name, name), constants)
    synth_value = synth.simulate(leaf_value, lambda name: name, constants)
    reverse = {v: k for k, v in register_names.items()}
    compared = 0
    differences = []
    for key, net in sorted(synth.endpoints().items()):
        if net is None:
            continue
        kind, name = key
        eco_name = reverse.get(name, name) if kind == "D" else name
        if kind == "PORT":
            eco_net = name
        elif eco_name in patched:
            eco_net = patched[eco_name][1].get(kind)
        else:
            fail(f"the patched netlist's {name} has no counterpart in the routed top")
        if eco_net is None:
            differences.append(f"{name}/{kind} unconnected")
            continue
        compared += 1
        if eco_value(eco_net) != synth_value(net):
            differences.append(f"{name}/{kind}")
    log(f"{compared} endpoints compared with the patched netlist, {len(differences)} differ")
    if differences:
        fail("the change differs from the patched netlist at " + ", ".join(differences[:10]))

    # Write the edits and the report
    with open(args.tcl, "w") as handle:
        handle.write("# Edits of the metal-only ECO, written by scripts/eco_spares.py from " + args.change + "\n")
        handle.write(f"eco_release {{{' '.join(def_instance[name] for name in sorted(used))}}}\n")
        handle.write("\n".join(edits) + "\n")
    report = {
        "signals": {name: def_net.get(signal_nets[name], signal_nets[name]) for name in targets},
        "moves": {name: {"pin": f"{inst}/{pin}", "old_net": old} for name, (inst, pin, old) in moves.items()},
        "spares": {name: {"spare": chosen[name], "master": instances[chosen[name]][0], "at": position(chosen[name]),
                          "from_need_um": round(distances[name], 1)} for name in list(flops) + list(gates)},
        "spares_used": len(used),
        "spares_free_after": {kind: len([s for s in names if s not in used]) for kind, names in spares.items()},
        "nets_touched": sorted(touched),
        "endpoints_compared": compared,
        "vectors": VECTOR_BITS,
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    if args.signoff:
        with open(args.signoff, "w") as handle:
            handle.write(f"# Crossings of the spares that {args.change} uses, written by scripts/eco_spares.py\n")
            for name, flop in flops.items():
                if "crossing" in flop:
                    handle.write(f'\n[[crossing]]\nscheme = "synchroniser"\nfrom = ["{chosen[name]}"]\n'
                                 f'reason = "{flop["crossing"]}"\n')
    log(f"{len(used)} spares used, {len(touched)} nets touched; edits in {args.tcl}")


if __name__ == "__main__":
    main()
