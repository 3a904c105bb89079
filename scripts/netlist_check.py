#!/usr/bin/env python3
# Routed netlist cells and supply pins

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


def fail(message):
    print(f"netlist_check: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Read each macro's pins and their use from the LEF files
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in read(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {}
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[macro][pin] = "SIGNAL"
            elif macro and pin and words[0] == "USE" and len(words) > 1:
                masters[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    if not masters:
        fail(f"no macro in {' '.join(paths)}")
    return masters


class Netlist:
    """One flat module: its ports, and each instance with its master and named connections."""

    def __init__(self, path):
        self.path = path
        self.text = read(path)
        self.tokens = [(match.group(), match.start()) for match in TOKEN.finditer(self.text)
                       if not match.group().startswith(("//", "/*"))]
        self.position = 0
        self.ports = {}
        self.instances = []
        self.parse()

    def line(self):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        return self.text.count("\n", 0, offset) + 1

    def refuse(self, message):
        fail(f"{self.path}:{self.line()}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.refuse("the file ends inside a module")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            self.refuse(f"expected '{wanted}', found '{token}'")

    # Read up to the bracket that closes the one just read
    def group(self):
        depth, words = 1, []
        while True:
            token = self.next()
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth == 0:
                return words
            words.append(token)

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            self.expect("module")
            modules += 1
            if modules > 1:
                self.refuse("a second module, where a flat netlist has one")
            self.name = self.next()
            self.expect("(")
            self.group()
            self.expect(";")
            self.body()
        if not modules:
            fail(f"{self.path} holds no module")

    def body(self):
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                words = []
                while (word := self.next()) != ";":
                    words.append(word)
                if token in {"input", "output", "inout"}:
                    for word in words:
                        if word not in {",", "wire", "[", "]", ":"} and not word.isdigit():
                            self.ports[word] = token
                continue
            self.instance(token)

    def instance(self, master):
        name = self.next()
        if name == "#":
            self.refuse(f"parameters on an instance of {master}")
        self.expect("(")
        pins = {}
        words = self.group()
        index = 0
        while index < len(words):
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or index + 2 >= len(words) or words[index + 2] != "(":
                self.refuse(f"instance {name} of {master} has a connection by position")
            pin = words[index + 1]
            depth, index = 1, index + 3
            net = []
            while depth:
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                if depth:
                    net.append(words[index])
                index += 1
            pins[pin] = net
        self.expect(";")
        self.instances.append((master, name, pins))


def masters_used(netlist, masters):
    used = sorted({master for master, _, _ in netlist.instances})
    unknown = [master for master in used if master not in masters]
    if unknown:
        more = f" and {len(unknown) - 10} more" if len(unknown) > 10 else ""
        fail(f"{netlist.path}: {len(unknown)} masters without LEF: {' '.join(unknown[:10])}{more}")
    return used


# List the masters that have no signal pin, which sign-off's export leaves out of its netlist
def physical(args):
    masters = read_lef(args.lef)
    netlist = Netlist(args.netlist)
    cells = [master for master in masters_used(netlist, masters)
             if all(use in {"POWER", "GROUND"} for use in masters[master].values())]
    with open(args.out, "w") as out:
        out.write("".join(f"{master}\n" for master in cells))
    count = sum(1 for master, _, _ in netlist.instances if master in cells)
    print(f"netlist_check: {len(cells)} masters without signal pins, {count} of {len(netlist.instances)} instances")


# Write one module's ports as a black box
def box(args):
    netlist = Netlist(args.netlist)
    if netlist.name != args.module:
        fail(f"{args.netlist} holds {netlist.name}, not {args.module}")
    text = read(args.netlist)
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.module), text, re.S | re.M)
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", text, re.M)
    if not header or not declarations:
        fail(f"no port list of {args.module} in {args.netlist}")
    ports = ", ".join(word.strip() for word in header.group(1).split(","))
    with open(args.out, "w") as out:
        out.write(f"// Ports of {args.module}, written by scripts/netlist_check.py from {args.netlist}\n")
        out.write(f"(* blackbox *)\nmodule {args.module}({ports});\n")
        out.write("".join(f"  {line}\n" for line in declarations))
        out.write("endmodule\n")
    print(f"netlist_check: box {args.module} with {len(netlist.ports)} ports")


# Check that every supply pin of every instance is on its own rail
def supply(args):
    masters = read_lef(args.lef)
    netlist = Netlist(args.netlist)
    masters_used(netlist, masters)
    rails = {"POWER": args.power, "GROUND": args.ground}
    faults = []
    for rail in rails.values():
        if netlist.ports.get(rail) not in {"inout", "input"}:
            faults.append(f"{netlist.name} has no supply port {rail}")
    pins_checked = 0
    for master, name, pins in netlist.instances:
        supplies = {pin: rails[use] for pin, use in masters[master].items() if use in rails}
        if not supplies:
            faults.append(f"{name} ({master}) has no supply pin in its LEF")
        for pin, rail in sorted(supplies.items()):
            pins_checked += 1
            net = pins.get(pin)
            if not net:
                faults.append(f"{name} ({master}) {pin} floats")
            elif net != [rail]:
                faults.append(f"{name} ({master}) {pin} is on {' '.join(net)}, not {rail}")
    summary = f"{len(netlist.instances)} instances, {pins_checked} supply pins"
    with open(args.out, "w") as out:
        out.write("".join(f"{fault}\n" for fault in faults))
        out.write(f"supply {'FAIL' if faults else 'PASS'}, {summary}, {len(faults)} faults\n")
    for fault in faults[:20]:
        print(f"netlist_check: {fault}")
    if faults:
        fail(f"{len(faults)} supply faults in {args.netlist}, {summary}")
    print(f"netlist_check: supply PASS, {summary} on {args.power} and {args.ground}")


parser = argparse.ArgumentParser(description="Cells and supply pins of a flat routed netlist.")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("physical", help="list the masters in the netlist that have no signal pin")
command.add_argument("--lef", nargs="+", required=True)
command.add_argument("--netlist", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=physical)
command = commands.add_parser("box", help="write the ports of a netlist's module as a black box")
command.add_argument("--netlist", required=True)
command.add_argument("--module", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=box)
command = commands.add_parser("supply", help="check the supply pins of every instance")
command.add_argument("--lef", nargs="+", required=True)
command.add_argument("--netlist", required=True)
command.add_argument("--power", default="VDD")
command.add_argument("--ground", default="VSS")
command.add_argument("--out", required=True)
command.set_defaults(run=supply)
args = parser.parse_args()
args.run(args)
