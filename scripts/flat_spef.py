#!/usr/bin/env python3
# Flat SPEF of the top and its partitions

import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


def fail(message):
    print(f"flat_spef: FAIL, {message}")
    sys.exit(1)


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.resistors = []


# Read the header and the nets of one SPEF
def read_spef(path, coupling_scale=1.0):
    header = {"ports": [], "lines": []}
    nets = []
    names = {}

    # Replace a name map index with its name
    def resolve(token):
        match = re.match(r"(\*\d+)(.*)$", token)
        if not match:
            return token
        if match.group(1) not in names:
            fail(f"{path} uses {match.group(1)}, which its name map lacks")
        return names[match.group(1)] + match.group(2)

    section = None
    net = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if net is None and section == "*NAME_MAP" and len(words) == 2 and re.fullmatch(r"\*\d+", keyword):
                names[keyword] = words[1]
                continue
            if net is None:
                if keyword == "*D_NET":
                    net = Net(resolve(words[1]), float(words[2]))
                    nets.append(net)
                    section = None
                elif keyword in UNITS:
                    header[keyword] = " ".join(words[1:])
                    header["lines"].append(line.strip())
                elif keyword.startswith("*"):
                    section = keyword
                    if keyword not in ("*PORTS", "*NAME_MAP") and not header["ports"]:
                        header["lines"].append(line.strip())
                elif section == "*PORTS":
                    header["ports"].append(" ".join([resolve(words[0])] + words[1:]))
                else:
                    fail(f"unparsed line {number} of {path}: {line.strip()}")
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                net = None
            elif section == "*CONN" and keyword in ("*I", "*P", "*N"):
                net.conns.append([keyword, resolve(words[1])] + words[2:])
            elif section == "*CAP" and len(words) == 3:
                net.caps.append([resolve(words[1]), words[2]])
            elif section == "*CAP" and len(words) == 4:
                # Ground a coupling capacitor at this net's node, as the timer does by default, so that no node
                # names a net that is joined and renamed here. The extractor writes either node first.
                first = resolve(words[1])
                second = resolve(words[2])
                pins = {conn[1] for conn in net.conns}
                own = first if first.rpartition(":")[0] == net.name or first in pins else second
                if coupling_scale == 1.0:
                    net.caps.append([own, words[3]])
                else:
                    # Scale the grounded coupling to bound crosstalk, and keep the net's total in step with it
                    value = float(words[3])
                    net.total += (coupling_scale - 1.0) * value
                    if coupling_scale > 0.0:
                        net.caps.append([own, f"{coupling_scale * value:g}"])
            elif section == "*RES" and len(words) == 4:
                net.resistors.append([resolve(word) for word in words[1:3]] + words[3:])
            else:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
    if net is not None:
        fail(f"{path} ends inside net {net.name}")
    return header, nets


# Rename the nodes of a partition net into the instance
# Inner nodes of a net that joins a top net are numbered afresh under the top net's name, since a SPEF node
# belongs to the net that it is written in. The port node becomes the given junction.
def rename_node(node, net_name, instance, junction, inner_nodes, top_name=None):
    if ":" not in node:
        return junction
    owner = node.rpartition(":")[0]
    if owner != net_name:
        return f"{instance}/{node}"
    if top_name is None:
        return f"{instance}/{node}"
    if node not in inner_nodes:
        inner_nodes[node] = f"{top_name}:{1000000 + len(inner_nodes)}"
    return inner_nodes[node]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--coupling-scale", type=float, default=1.0,
                        help="factor on each coupling capacitor as it is grounded (2 and 0 bound crosstalk)")
    options = parser.parse_args()
    if options.coupling_scale < 0.0:
        fail(f"coupling scale {options.coupling_scale:g} is negative")

    top_header, top_nets = read_spef(options.top, options.coupling_scale)
    partition_header, partition_nets = read_spef(options.partition, options.coupling_scale)
    for key in UNITS:
        if top_header.get(key) != partition_header.get(key):
            fail(f"{key} differs: {top_header.get(key)} at the top, {partition_header.get(key)} in the partition")
    print(f"flat_spef: {len(top_nets)} top nets, {len(partition_nets)} partition nets, {len(options.instances)} instances")
    if options.coupling_scale != 1.0:
        print(f"flat_spef: coupling capacitors grounded at {options.coupling_scale:g} times their value")

    # Find the partition net behind each port
    port_nets = {}
    for net in partition_nets:
        ports = [conn[1] for conn in net.conns if conn[0] == "*P"]
        if len(ports) > 1:
            fail(f"partition net {net.name} joins ports {', '.join(ports)}")
        for port in ports:
            port_nets[port] = net

    # Join each top net with the partition nets behind the instance pins that it reaches
    instances = set(options.instances)
    joined = {instance: set() for instance in instances}
    out_nets = []
    junctions = 0
    for net in top_nets:
        conns = []
        caps = list(net.caps)
        resistors = list(net.resistors)
        total = net.total
        renames = {}
        inner_nodes = {}
        for conn in net.conns:
            instance, _, pin = conn[1].partition(":")
            if conn[0] != "*I" or instance not in instances:
                conns.append(conn)
                continue
            junctions += 1
            junction = f"{net.name}:{900000 + junctions}"
            renames[conn[1]] = junction
            inner = port_nets.get(pin)
            if inner is None:
                continue
            joined[instance].add(inner.name)
            total += inner.total
            for inner_conn in inner.conns:
                if inner_conn[0] == "*I":
                    conns.append([inner_conn[0], f"{instance}/{inner_conn[1]}"] + inner_conn[2:])
            for cap in inner.caps:
                caps.append([rename_node(node, inner.name, instance, junction, inner_nodes, net.name)
                             for node in cap[:-1]] + cap[-1:])
            for resistor in inner.resistors:
                resistors.append([rename_node(node, inner.name, instance, junction, inner_nodes, net.name)
                                  for node in resistor[:2]] + resistor[2:])
        caps = [[renames.get(node, node) for node in cap[:-1]] + cap[-1:] for cap in caps]
        resistors = [[renames.get(node, node) for node in resistor[:2]] + resistor[2:] for resistor in resistors]
        out_nets.append((net.name, total, conns, caps, resistors))

    # Add each partition net that no top net took, under every instance
    for instance in options.instances:
        for net in partition_nets:
            if net.name in joined[instance]:
                continue
            name = f"{instance}/{net.name}"
            conns = [[conn[0], f"{instance}/{conn[1]}"] + conn[2:] for conn in net.conns if conn[0] in ("*I", "*N")]
            port_node = f"{name}:999999"
            caps = [[rename_node(node, net.name, instance, port_node, None) for node in cap[:-1]] + cap[-1:]
                    for cap in net.caps]
            resistors = [[rename_node(node, net.name, instance, port_node, None) for node in resistor[:2]] + resistor[2:]
                         for resistor in net.resistors]
            out_nets.append((name, net.total, conns, caps, resistors))

    with open(options.out, "w") as stream:
        stream.writelines(line + "\n" for line in top_header["lines"])
        stream.write("\n*PORTS\n")
        stream.writelines(port + "\n" for port in top_header["ports"])
        for name, total, conns, caps, resistors in out_nets:
            stream.write(f"\n*D_NET {name} {total:g}\n*CONN\n")
            stream.writelines(" ".join(conn) + "\n" for conn in conns)
            stream.write("*CAP\n")
            stream.writelines(f"{index} {' '.join(cap)}\n" for index, cap in enumerate(caps, 1))
            stream.write("*RES\n")
            stream.writelines(f"{index} {' '.join(resistor)}\n" for index, resistor in enumerate(resistors, 1))
            stream.write("*END\n")
    print(f"flat_spef: {junctions} instance pins joined, {len(out_nets)} nets written to {options.out}")


if __name__ == "__main__":
    main()
