#!/usr/bin/env python3
"""Verilog models, written from Liberty, of the standard cells that netlists use"""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def group_body(text, start):
    """Text between the brace at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def top_level(body):
    """The body with every nested group removed."""
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def attribute(text, name):
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()'])")


def expression(text, cell):
    """Liberty Boolean function as a Verilog expression."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{cell}: cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    words = []
    for index, token in enumerate(tokens):
        operand = token[0].isalnum() or token[0] == "_" or token == "("
        if index and operand:
            before = tokens[index - 1]
            if before[0].isalnum() or before[0] == "_" or before in (")", "'"):
                words.append("&")
        if token == "'":
            raise ValueError(f"{cell}: postfix negation in '{text}' is not supported")
        words.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return " ".join(words)


def cell_model(name, body):
    own = top_level(body)
    if re.search(r"\b(bus|bundle)\s*\(", body):
        raise ValueError(f"{name}: buses are not supported")
    inputs, outputs, functions = [], [], {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = top_level(group_body(body, match.end()))
        direction = attribute(pin_body, "direction")
        if direction == "input":
            inputs.append(match.group(1))
        elif direction == "output":
            outputs.append(match.group(1))
            function = attribute(pin_body, "function")
            if function is None and "clock_gating_integrated_cell" not in own:
                raise ValueError(f"{name}: output {match.group(1)} has no function")
            functions[match.group(1)] = function
        elif direction != "internal":
            raise ValueError(f"{name}: pin {match.group(1)} has direction {direction}")

    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # Flops
    # State updates are nonblocking, so every flop on a clock and on the gated
    # clocks derived from it samples before any of them changes.
    if re.search(r"\blatch\s*\(", body):
        raise ValueError(f"{name}: latches are not supported")
    for match in re.finditer(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body):
        state, inverse = match.group(1), match.group(2)
        group = group_body(body, match.end())
        clear = attribute(group, "clear")
        preset = attribute(group, "preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire {state}_clock = {expression(attribute(group, 'clocked_on'), name)};")
        events = [f"posedge {state}_clock"]
        if clear:
            lines.append(f"  wire {state}_clear = {expression(clear, name)};")
            events.append(f"posedge {state}_clear")
        if preset:
            lines.append(f"  wire {state}_preset = {expression(preset, name)};")
            events.append(f"posedge {state}_preset")
        lines.append(f"  always @({' or '.join(events)})")
        update = f"{state} <= {expression(attribute(group, 'next_state'), name)};"
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(attribute(group, "clear_preset_var1"), "1'bx")
            lines.append(f"    if ({state}_clear && {state}_preset) {state} <= {both};")
            lines.append(f"    else if ({state}_clear) {state} <= 1'b0;")
            lines.append(f"    else if ({state}_preset) {state} <= 1'b1;")
            lines.append(f"    else {update}")
        elif clear or preset:
            which, value = (f"{state}_clear", "1'b0") if clear else (f"{state}_preset", "1'b1")
            lines.append(f"    if ({which}) {state} <= {value};")
            lines.append(f"    else {update}")
        else:
            lines.append(f"    {update}")

    # Clock gate
    # The kit's gates give their latch as a state table, which is read from
    # the gate's declared type instead.
    gating = attribute(own, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol" or sorted(inputs) != ["CLK", "ENA", "SE"] or outputs != ["GCLK"]:
            raise ValueError(f"{name}: clock gate {gating} with pins {inputs} {outputs} is not supported")
        lines.append("  reg enabled;")
        lines.append("  always @*")
        lines.append("    if (!CLK) enabled <= ENA | SE;")
        lines.append("  assign GCLK = CLK & enabled;")
    elif re.search(r"\bstatetable\s*\(", body):
        raise ValueError(f"{name}: state tables are not supported")
    else:
        for pin in outputs:
            lines.append(f"  assign {pin} = {expression(functions[pin], name)};")

    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--defined", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    # Cells in use
    defined = set()
    used = {}
    for path in arguments.netlist + arguments.defined:
        text = read_text(path)
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        if path in arguments.netlist:
            for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((\s*\))?", text, re.M):
                if match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                    continue
                connected = match.group(3) is None
                used[match.group(1)] = used.get(match.group(1), False) or connected
    wanted = {cell: connected for cell, connected in used.items() if cell not in defined}

    # Liberty cells
    models = {}
    for path in arguments.liberty:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            if cell in wanted and cell not in models:
                try:
                    models[cell] = cell_model(cell, group_body(text, match.end()))
                except ValueError as problem:
                    sys.exit(f"cell_models: {problem}")

    # Physical cells
    # Tap and filler cells have no signal pins and no Liberty entry.
    missing = []
    for cell, connected in sorted(wanted.items()):
        if cell not in models:
            if connected:
                missing.append(cell)
            else:
                models[cell] = f"module {cell} ();\nendmodule\n"
    if missing:
        sys.exit(f"cell_models: no Liberty model of {' '.join(missing)}")

    with open(arguments.output, "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        for cell in sorted(models):
            stream.write(models[cell])
    print(f"cell_models: {len(models)} cells modelled in {arguments.output}")


if __name__ == "__main__":
    main()
