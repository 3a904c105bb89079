#!/usr/bin/env python3
"""Copy a flat Verilog netlist, turning the named output ports of its top module into plain wires."""
import re
import sys


def strip(text, ports):
    for port in ports:
        # Drop the port from the header list
        text = re.sub(r"(\(\s*|,\s*)\\?%s\b\s*(?=[,)])" % re.escape(port), lambda m: "" if m.group(1).startswith(",") else m.group(1), text, count=1)
        # Keep its declaration as a wire, so that the driver stays connected
        text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?%s\b)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: output {port} not found")
    return text.replace("(,", "(")


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))
    print(f"strip_ports: {target} written" + (f" without {', '.join(ports)}" if ports else ""))


if __name__ == "__main__":
    main()
