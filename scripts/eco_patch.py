#!/usr/bin/env python3
"""Functional ECO patch for a routed database"""

import argparse
import collections
import gzip
import json
import random
import re

VECTOR_BITS = 16384
MASK = (1 << VECTOR_BITS) - 1


def log(message):
    print(f"eco_patch: {message}", flush=True)


# Liberty functions

def read_liberty_functions(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            base = name.split("_ASAP7")[0]
            if base in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk.split("timing ()")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[base] = pins
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            node = ("pin", take())
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Netlists

def unescape(name):
    return name[1:] if name.startswith("\\") else name


def expand_bits(item):
    item = item.strip()
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)$", item)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return [f"CONST{(value >> bit) & 1}" for bit in reversed(range(width))]
    if item.startswith("\\"):
        return [unescape(item)]
    ranged = re.match(r"(\S+)\[(\d+):(\d+)\]$", item)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    return [item]


def read_verilog(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = {}
    ports = {}
    header_end = text.index(";")
    for statement in text[header_end + 1:].split(";"):
        statement = statement.replace("endmodule", "").strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            if kind in ("input", "output"):
                for name in (n.strip() for n in declaration.group(5).split(",")):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for index in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{index}]"] = kind
                    else:
                        ports[name] = kind
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"eco_patch: FAIL, assign statements are not read: {statement[:80]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise SystemExit(f"eco_patch: FAIL, unparsed statement: {statement[:100]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
            content = pin.group(2).strip()
            if not content:
                continue
            if content.startswith("{"):
                items = [item.strip() for item in re.findall(r"\\\S+\s|[^,{}\s]+", content[1:-1])]
                bits = []
                for item in items:
                    bits.extend(expand_bits(item))
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = net
            else:
                bits = expand_bits(content)
                if len(bits) == 1 and not re.search(r"\[\d+:\d+\]$", content):
                    pins[pin.group(1)] = bits[0]
                else:
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = net
        instances[unescape(instance.group(2))] = (instance.group(1), pins)
    return instances, ports


def read_def(path):
    components = {}
    nets = {}
    clock_nets = set()
    section = None
    current = None
    units = 1000
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            if stripped.startswith("NETS"):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                placed = re.search(r"\+ (PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", stripped)
                location = (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None
                components[fields[1]] = (fields[2], location)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    connections = stripped
                    in_connections = True
                elif current is not None:
                    connections = stripped
                else:
                    continue
                if "+ USE CLOCK" in stripped:
                    clock_nets.add(current)
                if current is not None and in_connections:
                    head = connections.split("+")[0]
                    for pair in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[current].append((pair.group(1), pair.group(2)))
                    if "+" in connections or connections.endswith(";"):
                        in_connections = False
    return components, nets, clock_nets, units


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)[ \t]*$(.*?)^END\s+\1[ \t]*$", text, re.S | re.M):
            pins = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1[ \t]*$", macro.group(2), re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    pins.add(pin.group(1))
            outputs[macro.group(1)] = pins
    return outputs


def def_name(verilog_name):
    return verilog_name.replace("[", "\\[").replace("]", "\\]")


def port_def_name(port):
    return port


# Cone model of a synthesized netlist

class Netlist:
    def __init__(self, path, functions, macro_outputs):
        self.instances, self.ports = read_verilog(path)
        self.functions = functions
        self.macro_outputs = macro_outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = self.outputs_of(cell)
            for pin, net in pins.items():
                if pin in outputs:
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
            raise SystemExit(f"eco_patch: FAIL, no Liberty cell for {cell}")
        return {pin for pin, (direction, _) in pins.items() if direction == "output"}

    def is_leaf_cell(self, cell):
        base = self.base(cell)
        return cell in self.macro_outputs or base.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))

    def endpoints(self):
        ends = {}
        for name, (cell, pins) in self.instances.items():
            base = self.base(cell)
            if base.startswith("DFF"):
                ends[(name, "D")] = pins.get("D")
            elif base.startswith("ICG"):
                ends[(name, "ENA")] = pins.get("ENA")
                ends[(name, "SE")] = pins.get("SE")
            elif cell in self.macro_outputs:
                for pin, net in pins.items():
                    if pin not in self.macro_outputs[cell]:
                        ends[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                ends[("PORT", port)] = port
        return ends

    def support(self):
        memo = {}

        def leaves(net):
            if net in memo:
                return memo[net]
            memo[net] = frozenset()
            if net in ("CONST0", "CONST1"):
                result = frozenset()
            elif self.ports.get(net) == "input":
                result = frozenset([("PORT", net)])
            else:
                name, pin = self.driver[net]
                cell, pins = self.instances[name]
                if self.is_leaf_cell(cell):
                    result = frozenset([(name, pin)])
                else:
                    result = frozenset()
                    for p, n in pins.items():
                        if p not in self.outputs_of(cell):
                            result |= leaves(n)
            memo[net] = result
            return result

        return leaves

    def simulate(self, seed_values):
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            if net in ("CONST0", "CONST1"):
                result = MASK if net == "CONST1" else 0
            elif self.ports.get(net) == "input":
                result = seed_values(("PORT", net))
            elif net not in self.driver:
                raise SystemExit(f"eco_patch: FAIL, undriven net {net}")
            else:
                name, pin = self.driver[net]
                cell, pins = self.instances[name]
                base = self.base(cell)
                if self.is_leaf_cell(cell):
                    result = seed_values((name, pin))
                elif base.startswith("TIEHI"):
                    result = MASK
                elif base.startswith("TIELO"):
                    result = 0
                else:
                    function = self.functions[base][pin][1]
                    tree = parse_function(function)
                    inputs = {p: value(n) for p, n in pins.items() if p != pin and p not in self.outputs_of(cell)}
                    result = evaluate(tree, inputs)
            memo[net] = result
            return result

        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chain-limit", type=int, default=350)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--new-chains", required=True)
    parser.add_argument("--prefix", default="eco1")
    args = parser.parse_args()

    # Read the libraries and both synthesized netlists
    functions = read_liberty_functions(args.liberty)
    macro_outputs = read_lef_outputs(args.lef)
    base = Netlist(args.base_synth, functions, macro_outputs)
    patched = Netlist(args.patched_synth, functions, macro_outputs)
    log(f"base netlist {len(base.instances)} cells, patched {len(patched.instances)} cells")

    # Compare every endpoint by random simulation with the same leaf values
    generator = random.Random(1)
    leaf_values = {}

    # A quarter of the vectors lean to 0 and a quarter to 1, so that wide conditions are also met
    quarter = VECTOR_BITS // 4

    def seed(key):
        if key not in leaf_values:
            words = [generator.getrandbits(quarter) for _ in range(6)]
            leaning_low = words[2] & words[3] & words[4]
            leaning_high = words[2] | words[3] | words[5]
            leaf_values[key] = words[0] | (words[1] << quarter) | (leaning_low << 2 * quarter) | (leaning_high << 3 * quarter)
        return leaf_values[key]

    base_value = base.simulate(seed)
    patched_value = patched.simulate(seed)
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    added = sorted(k for k in patched_ends if k not in base_ends)
    removed_ends = sorted(k for k in base_ends if k not in patched_ends)
    # An endpoint whose cone reads other leaves counts as changed even where the vectors agree
    base_support = base.support()
    patched_support = patched.support()
    changed = sorted(k for k in patched_ends if k in base_ends and patched_ends[k] is not None
                     and (base_value(base_ends[k]) != patched_value(patched_ends[k])
                          or base_support(base_ends[k]) != patched_support(patched_ends[k])))
    log(f"{len(patched_ends)} endpoints: {len(changed)} changed, {len(added)} added, {len(removed_ends)} removed")

    # Read the routed database
    components, nets, clock_nets, units = read_def(args.routed_def)
    pin_net = {}
    port_net = {}
    instance_pins = collections.defaultdict(dict)
    net_loads = collections.defaultdict(list)
    net_driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            instance_pins[inst][pin] = net
            if inst == "PIN":
                port_net[pin] = net
    routed_outputs = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if patched.ports.get(pin) == "input":
                    net_driver[net] = ("PIN", pin)
                else:
                    net_loads[net].append(("PIN", pin))
                continue
            master = components[inst][0]
            if master not in routed_outputs:
                routed_outputs[master] = patched.outputs_of(master) if (master in macro_outputs or master.split("_ASAP7")[0] in functions) else set()
            if pin in routed_outputs[master]:
                net_driver[net] = (inst, pin)
            else:
                net_loads[net].append((inst, pin))
    log(f"routed database {len(components)} components, {len(nets)} nets")

    chains = []
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("chain"):
                fields = line.split()
                chains.append({"index": int(fields[1]), "domain": fields[3], "flops": []})
            elif line.strip():
                chains[-1]["flops"].append(line.strip())
    chain_of = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            chain_of[flop] = chain

    def location(inst):
        return components[inst][1]

    commands = []
    new_cells = {}
    new_nets = []
    counter = collections.Counter()

    def new_net(hint):
        counter["net"] += 1
        name = f"{args.prefix}_n{counter['net']}"
        new_nets.append(name)
        commands.append(f"eco_net {{{name}}}")
        return name

    # Map the patched netlist's leaves onto the routed database
    new_registers = {}
    for key in added:
        name = key[0]
        cell = patched.instances[name][0]
        if patched.base(cell).startswith(("DFF", "ICG")):
            new_registers[name] = cell

    leaf_net = {}

    def routed_leaf(name, pin):
        key = (name, pin)
        if key in leaf_net:
            return leaf_net[key]
        if name in new_registers:
            net = new_net(name)
        else:
            routed = def_name(name)
            if routed not in components:
                raise SystemExit(f"eco_patch: FAIL, leaf {name} is not in the routed database")
            net = pin_net.get((routed, pin))
            if net is None:
                net = new_net(name)
                commands.append(f"eco_connect {{{routed}}} {pin} {{{net}}}")
        leaf_net[key] = net
        return net

    gate_net = {}
    placement_links = collections.defaultdict(set)

    # Read each input port behind its input buffer, as the rest of the logic does
    # Repair can stand a buffer of its own (rebuffer*) in the input buffer's place.
    def port_leaf(port):
        net = port_net[port]
        loads = net_loads[net]
        if len(loads) == 1 and components[loads[0][0]][0].startswith("BUF") and \
                loads[0][0].startswith(("input", "rebuffer")):
            return instance_pins[loads[0][0]]["Y"]
        raise SystemExit(f"eco_patch: FAIL, input port {port} has no single input buffer")

    def build(net):
        if net in gate_net:
            return gate_net[net]
        if net in ("CONST0", "CONST1"):
            counter["gate"] += 1
            tie = f"{args.prefix}_g{counter['gate']}"
            output = new_net(tie)
            master = "TIEHIx1_ASAP7_75t_R" if net == "CONST1" else "TIELOx1_ASAP7_75t_R"
            new_cells[tie] = master
            commands.append(f"eco_cell {{{tie}}} {master}")
            commands.append(f"eco_connect {{{tie}}} {'H' if net == 'CONST1' else 'L'} {{{output}}}")
            gate_net[net] = output
            return output
        if patched.ports.get(net) == "input":
            if net not in port_net:
                raise SystemExit(f"eco_patch: FAIL, input port {net} has no net")
            gate_net[net] = port_leaf(net)
            return gate_net[net]
        name, pin = patched.driver[net]
        cell, pins = patched.instances[name]
        if patched.is_leaf_cell(cell):
            result = routed_leaf(name, pin)
            gate_net[net] = result
            return result
        counter["gate"] += 1
        gate = f"{args.prefix}_g{counter['gate']}"
        output = new_net(gate)
        gate_net[net] = output
        new_cells[gate] = cell
        commands.append(f"eco_cell {{{gate}}} {cell}")
        commands.append(f"eco_connect {{{gate}}} {pin} {{{output}}}")
        for input_pin, input_net in sorted(pins.items()):
            if input_pin in patched.outputs_of(cell):
                continue
            source = build(input_net)
            commands.append(f"eco_connect {{{gate}}} {input_pin} {{{source}}}")
            placement_links[gate].add(source)
        placement_links[gate].add(output)
        return output

    # Create the new registers and clock gates
    twin = {}
    for name, cell in sorted(new_registers.items()):
        candidates = []
        first = re.search(r"\[(\d+)\]", name)
        if first:
            index = int(first.group(1))
            for step in (4, 1):
                candidates.append(name[:first.start()] + f"[{index - step}]" + name[first.end():])
        last = list(re.finditer(r"\[(\d+)\]", name))
        if last:
            match = last[-1]
            candidates.append(name[:match.start()] + f"[{int(match.group(1)) - 1}]" + name[match.end():])
        chosen = next((c for c in candidates if def_name(c) in components), None)
        if chosen is None:
            raise SystemExit(f"eco_patch: FAIL, no existing twin beside new register {name}")
        twin[name] = def_name(chosen)
        routed = def_name(name)
        base_cell = patched.base(cell)
        if base_cell.startswith("DFF"):
            drive = re.search(r"x(\d+)", base_cell).group(1)
            flavor = cell.rsplit("_", 1)[1]
            master = f"SDFHx{drive}_ASAP7_75t_{flavor}"
        else:
            master = cell
        new_cells[routed] = master
        commands.append(f"eco_cell {{{routed}}} {master}")
    log(f"{len(new_registers)} new registers and clock gates")

    # Rebuild the changed and added endpoints from the patched netlist
    reconnected = []
    for key in changed + added:
        name, pin = key
        if name == "PORT":
            raise SystemExit(f"eco_patch: FAIL, output port {pin} changed, which this script does not rebuild")
        net = patched_ends[key]
        if net is None:
            continue
        if name in new_registers and pin == "SE":
            continue
        source = build(net)
        routed = def_name(name)
        if name in new_registers:
            commands.append(f"eco_connect {{{routed}}} {pin} {{{source}}}")
            placement_links[routed].add(source)
        else:
            commands.append(f"eco_disconnect {{{routed}}} {pin}")
            commands.append(f"eco_connect {{{routed}}} {pin} {{{source}}}")
            reconnected.append((routed, pin))
    log(f"{counter['gate']} new gates")

    # Connect the outputs, clocks and scan enables of the new registers
    for name, cell in sorted(new_registers.items()):
        routed = def_name(name)
        pins = patched.instances[name][1]
        base_cell = patched.base(cell)
        output_pin = "QN" if base_cell.startswith("DFF") else "GCLK"
        if (name, output_pin) in leaf_net:
            commands.append(f"eco_connect {{{routed}}} {output_pin} {{{leaf_net[(name, output_pin)]}}}")
        elif base_cell.startswith("DFF"):
            net = new_net(name)
            leaf_net[(name, output_pin)] = net
            commands.append(f"eco_connect {{{routed}}} {output_pin} {{{net}}}")
        twin_se = pin_net.get((twin[name], "SE"))
        if twin_se is None:
            raise SystemExit(f"eco_patch: FAIL, twin {twin[name]} has no scan enable")
        commands.append(f"eco_connect {{{routed}}} SE {{{twin_se}}}")

    # Clock each new register from its twin's leaf, or from its new clock gate, whose tree the stage builds
    for name, cell in sorted(new_registers.items()):
        routed = def_name(name)
        clock = patched.instances[name][1]["CLK"]
        driver = patched.driver.get(clock)
        if driver and driver[0] in new_registers:
            continue
        # Take the twin's leaf only where the patched netlist gives both the same clock
        twin_name = twin[name].replace("\\", "")
        if patched.instances.get(twin_name, (None, {}))[1].get("CLK") != clock:
            raise SystemExit(f"eco_patch: FAIL, {name} and its twin {twin_name} have different clocks in the patched netlist")
        twin_clock = pin_net.get((twin[name], "CLK"))
        commands.append(f"eco_connect {{{routed}}} CLK {{{twin_clock}}}")
    for gate, cell in sorted(new_registers.items()):
        if not patched.base(cell).startswith("ICG"):
            continue
        gclk = leaf_net.get((gate, "GCLK")) or new_net(gate)
        commands.append(f"eco_connect {{{def_name(gate)}}} GCLK {{{gclk}}}")
        for name, cell in sorted(new_registers.items()):
            clock = patched.instances[name][1]["CLK"]
            driver = patched.driver.get(clock)
            if not driver or driver[0] != gate:
                continue
            commands.append(f"eco_connect {{{def_name(name)}}} CLK {{{gclk}}}")
        twin_name = twin[gate].replace("\\", "")
        if patched.instances[twin_name][1].get("CLK") != patched.instances[gate][1].get("CLK"):
            raise SystemExit(f"eco_patch: FAIL, clock gate {gate} and its twin {twin_name} have different clocks")
        commands.append(f"eco_connect {{{def_name(gate)}}} CLK {{{pin_net[(twin[gate], 'CLK')]}}}")

    # Work out what is dead once the changed endpoints take their new cones
    detached = set(reconnected)
    loads_left = {net: [p for p in loads if p not in detached] for net, loads in net_loads.items()}
    removed_registers = [def_name(k[0]) for k in removed_ends if k[0] != "PORT"]
    dead = set(removed_registers)
    queue = list(pin_net[p] for p in reconnected if p in pin_net)
    for register in removed_registers:
        for pin, net in instance_pins[register].items():
            if pin not in ("QN", "Q", "SI", "SE", "CLK"):
                queue.append(net)
    while queue:
        net = queue.pop()
        driver = net_driver.get(net)
        if driver is None or driver[0] == "PIN" or driver[0] in dead:
            continue
        inst = driver[0]
        master = components[inst][0]
        base_cell = master.split("_ASAP7")[0]
        if master in macro_outputs or base_cell.startswith(("SDF", "DFF", "ICG", "TAP", "FILL", "DECAP")):
            continue
        outputs = [n for p, n in instance_pins[inst].items() if p in routed_outputs.get(master, set())]
        if all(not [l for l in loads_left.get(n, []) if l[0] not in dead] for n in outputs):
            dead.add(inst)
            for p, n in instance_pins[inst].items():
                if p not in routed_outputs.get(master, set()):
                    queue.append(n)
    log(f"{len(dead)} cells dead after the change, {len(removed_registers)} of them registers")

    # Keep each scan chain whole: take removed flops out, and stitch new flops in after their twins
    new_flops = [n for n, c in new_registers.items() if patched.base(c).startswith("DFF")]
    insert_after = collections.defaultdict(list)
    for chain in chains:
        chain["count"] = len(chain["flops"]) - sum(1 for f in chain["flops"] if f in dead)
    for name in sorted(new_flops, key=lambda n: (twin[n], n)):
        anchor = twin[name]
        chain = chain_of.get(anchor)
        if chain is None or chain["count"] >= args.chain_limit or chain["domain"] != "clk":
            anchor_location = location(anchor)
            best = None
            for candidate in chains:
                if candidate["domain"] != "clk" or candidate["count"] >= args.chain_limit:
                    continue
                for flop in candidate["flops"][:-1]:
                    if flop in dead:
                        continue
                    x, y = location(flop)
                    distance = abs(x - anchor_location[0]) + abs(y - anchor_location[1])
                    if best is None or distance < best[0]:
                        best = (distance, flop, candidate)
            if best is None:
                raise SystemExit("eco_patch: FAIL, no scan chain has room for the new flops")
            anchor, chain = best[1], best[2]
        if chain["flops"][-1] == anchor:
            anchor = chain["flops"][-2]
        insert_after[anchor].append(def_name(name))
        chain["count"] += 1
    # Keep each chain's new flops together after its first anchor, entry by entry in their twins' order
    # Stitched one by one after their twins, every new flop took two steps between the old tree and its entry's new
    # one, and 226 of those steps took a hold buffer (run E1d).
    def entry_of(name):
        match = re.search(r"g_entry\\\[(\d+)\\\]", name)
        return int(match.group(1)) if match else -1

    for chain in chains:
        segment = []
        first_anchor = None
        for flop in chain["flops"]:
            if flop in insert_after:
                if first_anchor is None:
                    first_anchor = flop
                segment.extend(insert_after.pop(flop))
        if segment:
            insert_after[first_anchor] = sorted(segment, key=entry_of)
    for chain in chains:
        order = []
        for flop in chain["flops"]:
            if flop in dead:
                continue
            order.append(flop)
            order.extend(insert_after.get(flop, []))
        chain["new"] = order
        if len(order) > args.chain_limit:
            raise SystemExit(f"eco_patch: FAIL, chain {chain['index']} would hold {len(order)} flops")

    for chain in chains:
        old = [f for f in chain["flops"]]
        for position, flop in enumerate(old):
            if flop not in dead:
                continue
            successor = next((f for f in old[position + 1:] if f not in dead), None)
            if successor is None:
                raise SystemExit(f"eco_patch: FAIL, {flop} ends chain {chain['index']} and is removed")
            commands.append(f"eco_disconnect {{{successor}}} SI")
            commands.append(f"eco_connect {{{successor}}} SI {{{pin_net[(flop, 'SI')]}}}")
        for anchor, inserted in insert_after.items():
            if chain_of.get(anchor) is not chain:
                continue
            position = chain["flops"].index(anchor)
            successor = next(f for f in chain["flops"][position + 1:] if f not in dead)
            scan_net = pin_net[(successor, "SI")]
            commands.append(f"eco_disconnect {{{successor}}} SI")
            previous = scan_net
            for flop in inserted:
                commands.append(f"eco_connect {{{flop}}} SI {{{previous}}}")
                previous = leaf_net[(flop.replace("\\", ""), "QN")]
            commands.append(f"eco_connect {{{successor}}} SI {{{previous}}}")

    # Give the new loads of a kept net a buffer of their own
    # A register's output that keeps its old loads otherwise takes the new cones' pins and wire as well, and in the
    # crosstalk bound the load port's address register then drove its old forwarding path 16.8 ps short (run E1c).
    kept_leaves = set()
    anchored = {}
    for (name, pin), net in leaf_net.items():
        if name in new_registers:
            continue
        kept = [load for load in loads_left.get(net, []) if load[0] not in dead and load[1] != "SI"]
        if kept:
            kept_leaves.add(net)
    for port, net in gate_net.items():
        if patched.ports.get(port) == "input":
            kept = [load for load in loads_left.get(net, []) if load[0] not in dead and load[1] != "SI"]
            if kept:
                kept_leaves.add(net)
    leaf_buffer = {}
    for net in sorted(kept_leaves):
        counter["leaf"] += 1
        buffer = f"{args.prefix}_leaf{counter['leaf']}"
        output = f"{args.prefix}_leaf_n{counter['leaf']}"
        leaf_buffer[net] = (buffer, output)
        new_cells[buffer] = "BUFx2_ASAP7_75t_R"
        anchored[buffer] = location(net_driver[net][0])
    rewritten = []
    for command in commands:
        fields = command.split()
        if fields[0] == "eco_connect":
            cell = fields[1].strip("{}")
            net = fields[3].strip("{}")
            if net in leaf_buffer and cell in new_cells and cell not in leaf_buffer.values():
                command = f"eco_connect {fields[1]} {fields[2]} {{{leaf_buffer[net][1]}}}"
        rewritten.append(command)
    commands = []
    for net, (buffer, output) in sorted(leaf_buffer.items()):
        commands.append(f"eco_net {{{output}}}")
        commands.append(f"eco_cell {{{buffer}}} BUFx2_ASAP7_75t_R")
        commands.append(f"eco_connect {{{buffer}}} A {{{net}}}")
        commands.append(f"eco_connect {{{buffer}}} Y {{{output}}}")
    commands.extend(rewritten)
    log(f"{len(leaf_buffer)} kept nets give their new loads a buffer")

    for inst in sorted(dead):
        commands.append(f"eco_remove {{{inst}}}")

    # Place each new cell at the centre of what it connects to
    # Registers stand on their twins, for the stage's placer to spread.
    cell_nets = collections.defaultdict(set)
    net_cells = collections.defaultdict(set)
    for command in commands:
        fields = command.split()
        if fields[0] == "eco_connect":
            cell = fields[1].strip("{}")
            if cell in new_cells:
                net = fields[3].strip("{}")
                cell_nets[cell].add(net)
                net_cells[net].add(cell)
    position = dict(anchored)
    for name in new_cells:
        if name in position:
            continue
        if name.replace("\\", "") in twin:
            position[name] = location(twin[name.replace("\\", "")])
    fixed_points = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and inst not in dead and components[inst][1]:
                fixed_points[net].append(components[inst][1])
    gates = [name for name in new_cells if name not in position]
    for _ in range(8):
        for gate in gates:
            points = []
            for net in cell_nets[gate]:
                points.extend(fixed_points.get(net, []))
                points.extend(position[c] for c in net_cells[net] if c != gate and c in position)
            if points:
                position[gate] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name in new_cells:
        if name not in position:
            raise SystemExit(f"eco_patch: FAIL, no place for {name}")
        x, y = position[name]
        commands.append(f"eco_place {{{name}}} {x:.3f} {y:.3f}")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the two synthesized netlists and the routed DEF\n")
        handle.write("\n".join(commands) + "\n")
    with open(args.new_chains, "w") as handle:
        for chain in chains:
            order = chain["new"]
            handle.write(f"chain {chain['index']} domain {chain['domain']} flops {len(order)} first {order[0]} last {order[-1]}\n")
            for flop in order:
                handle.write(f"  {flop}\n")
    report = {
        "endpoints": len(patched_ends),
        "changed_endpoints": len(changed),
        "added_endpoints": len(added),
        "removed_endpoints": len(removed_ends),
        "new_registers": sum(1 for c in new_registers.values() if patched.base(c).startswith("DFF")),
        "new_clock_gates": sum(1 for c in new_registers.values() if patched.base(c).startswith("ICG")),
        "new_gates": counter["gate"],
        "removed_cells": sorted(dead),
        "changed": [f"{k[0]}/{k[1]}" for k in changed],
        "chain_flops": {chain["index"]: len(chain["new"]) for chain in chains},
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    log(f"wrote {len(commands)} edits to {args.tcl}")


if __name__ == "__main__":
    main()
