#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

# Update flops 10 ps after the clock edge, because clocks through gates and buffers arrive some deltas
# later than others in a simulation without delays, and the data would race them
FLOP_DELAY = "0.01"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"cell_models: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# Netlist scan

def netlist_cells(paths):
    defined = set()
    used = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for path in paths:
        try:
            text = read_text(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in text.splitlines():
            if line.startswith("module "):
                defined.add(line.split()[1].split("(")[0])
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                used.add(match.group(1))
    return used - defined


# Liberty groups

BRACE = re.compile(r"[{}]")


def group_end(text, brace):
    depth = 0
    for match in BRACE.finditer(text, brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    fail("unbalanced braces in a Liberty file")


def children(text, start, end):
    """Direct subgroups and simple attributes of the group body text[start:end]."""
    groups = []
    attributes = {}
    position = start
    head = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s*(\(([^)]*)\))?\s*([{:;])", re.S)
    while position < end:
        match = head.match(text, position)
        if not match:
            stripped = text[position:end].strip()
            if not stripped:
                break
            if stripped.startswith("\\"):
                position = text.index("\n", position) + 1
                continue
            fail(f"unparsed Liberty text near: {text[max(start, position - 200):position + 60]!r}")
        name, arguments, delimiter = match.group(1), match.group(3), match.group(4)
        if delimiter == "{":
            brace = match.end() - 1
            close = group_end(text, brace)
            groups.append((name, (arguments or "").strip(), brace + 1, close))
            position = close + 1
        elif delimiter == ":":
            # A simple attribute ends at a semicolon or, where that is left out, at the end of the line
            value = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[^;\n]*)\s*;?', re.S).match(text, match.end())
            attributes[name] = value.group(1).strip().strip('"')
            position = value.end()
        else:
            position = match.end()
    return groups, attributes


def find_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = found.group(1)
            if name in wanted and name not in cells:
                brace = found.end() - 1
                cells[name] = (text, brace + 1, group_end(text, brace))
    return cells


# Boolean functions

def verilog_expression(function, names):
    tokens = re.findall(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']|\S)", function)
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token in ("!", "(") or token in names or token in ("0", "1")
        if previous_operand and operand_start:
            out.append("&")
        if token in names:
            out.append(token)
            previous_operand = True
        elif token in ("0", "1"):
            out.append("1'b" + token)
            previous_operand = True
        elif token == "!":
            out.append("~")
            previous_operand = False
        elif token in ("*", "&"):
            out.append("&")
            previous_operand = False
        elif token in ("+", "|"):
            out.append("|")
            previous_operand = False
        elif token == "^":
            out.append("^")
            previous_operand = False
        elif token == "(":
            out.append("(")
            previous_operand = False
        elif token == ")":
            out.append(")")
            previous_operand = True
        else:
            fail(f"cannot translate '{token}' in function \"{function}\"")
    return " ".join(out)


# Model of one cell

def cell_model(name, text, start, end):
    groups, attributes = children(text, start, end)
    pins = []
    for kind, arguments, body_start, body_end in groups:
        if kind == "pin":
            _, pin_attributes = children(text, body_start, body_end)
            pins.append((arguments.strip('"'), pin_attributes))
        elif kind == "bus":
            fail(f"{name} has a bus, which this model writer does not handle")
    inputs = [pin for pin, values in pins if values.get("direction") == "input"]
    outputs = [(pin, values) for pin, values in pins if values.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + [pin for pin, _ in outputs])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]
    names = set(inputs)

    # State of flops, latches and clock gates
    sequential = [group for group in groups if group[0] in ("ff", "latch", "statetable")]
    gating = attributes.get("clock_gating_integrated_cell", "")
    if gating:
        if gating not in ("latch_posedge_precontrol", "latch_posedge"):
            fail(f"{name}: clock gate style {gating} is not handled")
        roles = {}
        for pin, values in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if values.get(role) == "true":
                    roles[role] = pin
        if not {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"} <= set(roles):
            fail(f"{name}: clock gate pins not found")
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            enable += " | " + roles["clock_gate_test_pin"]
        lines += ["  reg enable_latch;",
                  f"  always @({' or '.join(inputs)})",
                  f"    if (!{clock})",
                  f"      enable_latch = {enable};",
                  f"  assign {roles['clock_gate_out_pin']} = {clock} & enable_latch;",
                  "endmodule", ""]
        return "\n".join(lines)
    for kind, arguments, body_start, body_end in sequential:
        if kind != "ff":
            fail(f"{name}: {kind} groups are not handled")
        state, complement = [word.strip() for word in arguments.split(",")]
        _, ff = children(text, body_start, body_end)
        if "next_state" not in ff or "clocked_on" not in ff:
            fail(f"{name}: ff group without next_state or clocked_on")
        clocked_on = ff["clocked_on"].replace(" ", "")
        if re.fullmatch(r"[A-Za-z_]\w*", clocked_on):
            edge = f"posedge {clocked_on}"
        elif re.fullmatch(r"!\(?[A-Za-z_]\w*\)?", clocked_on):
            edge = f"negedge {clocked_on.strip('!()')}"
        else:
            fail(f"{name}: clock \"{ff['clocked_on']}\" is not handled")
        next_state = verilog_expression(ff["next_state"], names)
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
        events = [edge]
        body = [f"    {state} <= #{FLOP_DELAY} {next_state};"]
        if "clear" in ff or "preset" in ff:
            body = []
            if "clear" in ff:
                lines.append(f"  wire clear_active = {verilog_expression(ff['clear'], names)};")
                events.append("posedge clear_active")
                body.append(f"    if (clear_active) {state} <= #{FLOP_DELAY} 1'b0;")
            if "preset" in ff:
                lines.append(f"  wire preset_active = {verilog_expression(ff['preset'], names)};")
                events.append("posedge preset_active")
                body.append(f"    {'else ' if body else ''}if (preset_active) {state} <= #{FLOP_DELAY} 1'b1;")
            body.append(f"    else {state} <= #{FLOP_DELAY} {next_state};")
        lines += [f"  always @({' or '.join(events)})"] + body
        names |= {state, complement}
    for pin, values in outputs:
        function = values.get("function") or values.get("state_function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--cells", nargs="*", default=[], help="cells named outright, as the RTL instantiates them")
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have models of their own")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    used = (netlist_cells(options.netlist) | set(options.cells)) - set(options.skip)
    if not used:
        fail("no cells to model")
    physical = {cell for cell in used if PHYSICAL_ONLY.match(cell)}
    logical = used - physical
    print(f"cell_models: {len(logical)} cell types in {len(options.netlist)} netlists, {len(physical)} physical only")
    cells = find_cells(options.liberty, logical)
    missing = sorted(logical - set(cells))
    if missing:
        fail(f"no Liberty view for {', '.join(missing)}")

    models = ["// Cell models written by scripts/cell_models.py from the kit's Liberty views", "`timescale 1ns / 1ps", ""]
    for name in sorted(physical):
        models += [f"module {name} ();", "endmodule", ""]
    for name in sorted(cells):
        models.append(cell_model(name, *cells[name]))
    with open(options.out, "w") as stream:
        stream.write("\n".join(models))
    print(f"cell_models: wrote {options.out}")


if __name__ == "__main__":
    main()
