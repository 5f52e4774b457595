#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that a netlist uses, built from the Liberty functions."""

import argparse
import fnmatch
import gzip
import json
import re
import sys

LIBERTY_OPERATORS = {"!", "'", "*", "&", "+", "|", "^", "(", ")"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def cells_of_netlist(path):
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    masters = set()
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
    return masters


# Only the cells asked for are read, and of them the pins, the ff and latch
# groups and the clock gate attribute. The kit keeps one attribute a line.
def read_liberty(paths, wanted):
    cells = {}
    attribute = re.compile(r'^\s*([\w]+)\s*:\s*"?([^";]*)"?\s*;')
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    for path in paths:
        with open_text(path) as stream:
            depth = 0
            cell = None
            stack = []
            for line in stream:
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    if depth == 1 and kind == "cell":
                        cell = None
                        if name in wanted and name not in cells:
                            cell = {"name": name, "pins": {}, "ff": None, "latch": None, "gate": None,
                                    "statetable": False, "pin_order": []}
                            cells[name] = cell
                    elif cell is not None and depth == 2:
                        if kind == "pin":
                            cell["pins"][name] = {}
                            cell["pin_order"].append(name)
                            stack = ["pin", name]
                        elif kind in ("ff", "latch"):
                            cell[kind] = {"states": [part.strip() for part in name.split(",")]}
                            stack = [kind]
                        elif kind == "statetable":
                            cell["statetable"] = True
                            stack = ["other"]
                        else:
                            stack = ["other"]
                    depth += line.count("{") - line.count("}")
                    continue
                if cell is not None:
                    found = attribute.match(line)
                    if found:
                        key, value = found.group(1), found.group(2).strip()
                        if depth == 2 and key == "clock_gating_integrated_cell":
                            cell["gate"] = value
                        elif depth == 3 and stack and stack[0] == "pin":
                            cell["pins"][stack[1]][key] = value
                        elif depth == 3 and stack and stack[0] in ("ff", "latch"):
                            cell[stack[0]][key] = value
                depth += line.count("{") - line.count("}")
                if depth <= 1:
                    cell = None
                    stack = []
                elif depth == 2:
                    stack = []
    return cells


# In Liberty, ' and ! bind first, then ^, then AND (*, & or a blank), then
# OR (+, |).
def tokens_of(text):
    result = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
            continue
        if char in LIBERTY_OPERATORS:
            result.append(char)
            position += 1
            continue
        match = re.match(r"[A-Za-z_][\w]*|[01]", text[position:])
        if not match:
            raise ValueError(f"cannot read '{text}' at {position}")
        result.append(match.group(0))
        position += len(match.group(0))
    return result


def to_verilog(text, names):
    items = tokens_of(text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        item = items[position[0]]
        position[0] += 1
        return item

    def operand():
        item = peek()
        if item == "!":
            take()
            value = f"~{operand()}"
        elif item == "(":
            take()
            value = f"({disjunction()})"
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif item in ("0", "1"):
            take()
            value = f"1'b{item}"
        elif item is not None and item not in LIBERTY_OPERATORS:
            take()
            if item not in names:
                raise ValueError(f"unknown name {item} in '{text}'")
            value = item
        else:
            raise ValueError(f"cannot read '{text}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value = f"({value} ^ {operand()})"
        return value

    def conjunction():
        value = exclusive()
        while True:
            item = peek()
            if item in ("*", "&"):
                take()
            elif item is None or item in (")", "+", "|"):
                break
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    value = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing text in '{text}'")
    return value


def edge_of(expression, inputs):
    expression = expression.strip()
    if expression in inputs:
        return f"posedge {expression}"
    match = re.fullmatch(r"!\s*(\w+)|(\w+)\s*'", expression)
    if match:
        pin = match.group(1) or match.group(2)
        if pin in inputs:
            return f"negedge {pin}"
    raise ValueError(f"clock '{expression}' is not a single pin")


def model_of(cell):
    name = cell["name"]
    inputs = [pin for pin in cell["pin_order"] if cell["pins"][pin].get("direction") == "input"]
    outputs = [pin for pin in cell["pin_order"] if cell["pins"][pin].get("direction") == "output"]
    internal = [pin for pin in cell["pin_order"] if cell["pins"][pin].get("direction") == "internal"]
    lines = [f"module {name} ("]
    ports = [f"  input  wire {pin}" for pin in inputs] + [f"  output wire {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    names = set(inputs)
    body = []

    # Flip-flop, latch or clock gate state
    if cell["ff"] is not None:
        state, complement = cell["ff"]["states"]
        names |= {state, complement}
        next_state = to_verilog(cell["ff"]["next_state"], set(inputs))
        events = [edge_of(cell["ff"]["clocked_on"], inputs)]
        body.append(f"  reg {state};")
        body.append(f"  wire {complement} = ~{state};")
        clear = cell["ff"].get("clear")
        preset = cell["ff"].get("preset")
        if clear:
            body.append(f"  wire clear_active = {to_verilog(clear, set(inputs))};")
            events.append("posedge clear_active")
        if preset:
            body.append(f"  wire preset_active = {to_verilog(preset, set(inputs))};")
            events.append("posedge preset_active")
        body.append(f"  always @({' or '.join(events)})")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state, "T": f"~{state}"}
            value = both.get(cell["ff"].get("clear_preset_var1", "X"), "1'bx")
            body.append(f"    if (clear_active && preset_active) {state} <= {value};")
            body.append(f"    else if (clear_active) {state} <= 1'b0;")
            body.append(f"    else if (preset_active) {state} <= 1'b1;")
            body.append(f"    else {state} <= {next_state};")
        elif clear:
            body.append(f"    if (clear_active) {state} <= 1'b0;")
            body.append(f"    else {state} <= {next_state};")
        elif preset:
            body.append(f"    if (preset_active) {state} <= 1'b1;")
            body.append(f"    else {state} <= {next_state};")
        else:
            body.append(f"    {state} <= {next_state};")
    elif cell["latch"] is not None:
        state, complement = cell["latch"]["states"]
        names |= {state, complement}
        if cell["latch"].get("clear") or cell["latch"].get("preset"):
            raise ValueError(f"{name}: latch with clear or preset")
        enable = to_verilog(cell["latch"]["enable"], set(inputs))
        data = to_verilog(cell["latch"]["data_in"], set(inputs))
        body.append(f"  reg {state};")
        body.append(f"  wire {complement} = ~{state};")
        body.append("  always @*")
        body.append(f"    if ({enable}) {state} = {data};")
    elif cell["gate"] is not None:
        if cell["gate"] != "latch_posedge_precontrol" or len(internal) != 1:
            raise ValueError(f"{name}: clock gate {cell['gate']} not modelled")
        clock = [pin for pin in inputs if cell["pins"][pin].get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin in inputs if cell["pins"][pin].get("clock_gate_enable_pin") == "true"
                   or cell["pins"][pin].get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or not enables:
            raise ValueError(f"{name}: clock gate pins not found")
        state = internal[0]
        names.add(state)
        body.append(f"  reg {state};")
        body.append("  always @*")
        body.append(f"    if (!{clock[0]}) {state} = {' | '.join(enables)};")
    elif cell["statetable"]:
        raise ValueError(f"{name}: state table not modelled")

    # Outputs
    for pin in outputs:
        attributes = cell["pins"][pin]
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {to_verilog(function, names)};")

    lines.extend(body)
    lines.append("endmodule")
    pins = {pin: cell["pins"][pin]["direction"] for pin in inputs + outputs}
    return "\n".join(lines) + "\n", pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="netlist whose cells are needed")
    parser.add_argument("--cell", action="append", default=[], help="a cell that is needed")
    parser.add_argument("--skip", action="append", default=[], help="a cell that has a model elsewhere")
    parser.add_argument("--empty", action="append", default=[],
                        help="pattern of physical-only cells (fill, decap, tap) that get an empty model")
    parser.add_argument("--verilog", required=True, help="models written here")
    parser.add_argument("--pins", help="pin directions and functions written here (JSON)")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    wanted = set(options.cell)
    for netlist in options.netlist:
        wanted |= cells_of_netlist(netlist)
    wanted -= set(options.skip)
    empty = sorted(name for name in wanted if any(fnmatch.fnmatch(name, pattern) for pattern in options.empty))
    wanted -= set(empty)
    cells = read_liberty(options.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {', '.join(missing)}")

    table = {}
    with open(options.verilog, "w") as stream:
        stream.write("// Generated by scripts/cell_models.py from the kit's Liberty functions\n")
        stream.write("`timescale 1ns/1ps\n")
        for name in empty:
            stream.write(f"module {name} ();\nendmodule\n")
        for name in sorted(cells):
            try:
                text, pins = model_of(cells[name])
            except ValueError as error:
                sys.exit(f"cell_models: {error}")
            stream.write(text)
            cell = cells[name]
            functions = {pin: cell["pins"][pin].get("function", "") for pin in pins if pins[pin] == "output"}
            table[name] = {"pins": pins, "functions": functions,
                           "sequential": cell["ff"] is not None or cell["latch"] is not None,
                           "clock_gate": cell["gate"] is not None}
    if options.pins:
        with open(options.pins, "w") as stream:
            json.dump(table, stream, indent=1, sort_keys=True)
    print(f"cell_models: {len(cells)} cells written to {options.verilog}")


if __name__ == "__main__":
    main()
