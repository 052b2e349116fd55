#!/usr/bin/env python3
# Cell models from Liberty

import gzip
import re
import sys
from pathlib import Path

liberty = Path(sys.argv[1])
extra = Path(sys.argv[2])
target = Path(sys.argv[3])

thresholds = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
statement = re.compile(
    r'\b(cell|pin|ff|latch|statetable|bundle|bus)\s*\(\s*"?([\w, ]*?)"?\s*\)\s*\{'
    r'|\b(direction|function|next_state|clocked_on|clear|preset|clear_preset_var1|enable|data_in)\s*:\s*"?([^";]*)"?\s*;')


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def read_cells(path):
    cells = {}
    cell = group = None
    for match in statement.finditer(read_text(path)):
        kind, name, key, value = match.groups()
        if kind == "cell":
            cell = cells.setdefault(name, {"pins": {}, "state": None, "unsupported": False})
            group = None
        elif cell is None:
            continue
        elif kind == "pin":
            group = cell["pins"].setdefault(name, {})
        elif kind in ("ff", "latch"):
            variables = [part.strip() for part in name.split(",")]
            group = {"kind": kind, "variables": variables}
            cell["state"] = group
        elif kind in ("statetable", "bundle", "bus"):
            cell["unsupported"] = True
            group = None
        elif group is not None:
            group[key] = value.strip()
    return cells


# Convert a Liberty expression, where a space between two operands also means and
def expression(text):
    tokens = re.findall(r"\w+|[!*&+|^()']", text)
    if "'" in tokens:
        sys.exit(f"cells: FAIL: postfix complement in {text}")
    result = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.fullmatch(r"\w+", token)
        if operand_start and previous is not None and (previous == ")" or re.fullmatch(r"\w+", previous)):
            result.append("&")
        if token == "!":
            result.append("~")
        elif token in ("*", "&"):
            result.append("&")
        elif token in ("+", "|"):
            result.append("|")
        elif token in ("0", "1"):
            result.append(f"1'b{token}")
        else:
            result.append(token)
        previous = token
    return " ".join(result).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


# Turn a trigger expression into an edge, through a wire where it is more than a pin or its inverse
def edge(text, name, wires):
    match = re.fullmatch(r"\s*(!)?\s*(\w+)\s*", text)
    if match:
        return f"{'negedge' if match.group(1) else 'posedge'} {match.group(2)}"
    wires.append(f"    wire {name} = {expression(text)};")
    return f"posedge {name}"


def module(name, cell):
    # Ports from the pin directions
    inputs = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "output")
    if not outputs or any("function" not in cell["pins"][pin] for pin in outputs):
        return None
    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    # State of a flop or latch
    state = cell["state"]
    if state:
        variable, complement = state["variables"]
        clear = state.get("clear")
        preset = state.get("preset")
        clear_and_preset = {"L": "1'b0", "H": "1'b1", "N": variable, "T": f"~{variable}"}.get(state.get("clear_preset_var1"), "1'b0")
        wires = []
        lines.append(f"    reg {variable};")
        lines.append(f"    wire {complement} = ~{variable};")
        if state["kind"] == "ff":
            events = [edge(state["clocked_on"], "clock", wires)]
            if clear:
                events.append(edge(clear, "clear", wires))
            if preset:
                events.append(edge(preset, "preset", wires))
            update = f"{variable} <= {expression(state['next_state'])};"
            assign = "<="
            lines += wires
            lines.append(f"    always @({' or '.join(events)}) begin")
        else:
            update = f"if ({expression(state['enable'])}) {variable} = {expression(state['data_in'])};"
            assign = "="
            lines.append("    always @(*) begin")
        if clear and preset:
            lines.append(f"        if (({expression(clear)}) && ({expression(preset)})) {variable} {assign} {clear_and_preset};")
            lines.append(f"        else if ({expression(clear)}) {variable} {assign} 1'b0;")
        elif clear:
            lines.append(f"        if ({expression(clear)}) {variable} {assign} 1'b0;")
        if preset:
            lines.append(f"        {'else ' if clear else ''}if ({expression(preset)}) {variable} {assign} 1'b1;")
        lines.append(f"        {'else ' if clear or preset else ''}{update}")
        lines.append("    end")

    # Outputs from their functions
    for pin in outputs:
        lines.append(f"    assign {pin} = {expression(cell['pins'][pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


# Write every cell of the three thresholds from its own Liberty
written = {}
skipped = set()
for threshold, suffix in thresholds.items():
    paths = sorted(liberty.glob(f"asap7sc7p5t_*_{threshold}_TT_nldm_*.lib*"))
    if not paths:
        sys.exit(f"cells: FAIL: no {threshold} Liberty in {liberty}")
    for path in paths:
        for name, cell in read_cells(path).items():
            if name in written or not name.endswith(f"_ASAP7_75t_{suffix}"):
                continue
            text = None if cell["unsupported"] else module(name, cell)
            if text is None:
                skipped.add(name)
            else:
                written[name] = text

# Copy each cell that the Liberty leaves out from its own model, once per threshold
for path in sorted(extra.glob("*_ASAP7_75t_R.v")):
    body = path.read_text()
    for suffix in thresholds.values():
        name = path.stem[:-1] + suffix
        written[name] = re.sub(r"\b\w+_ASAP7_75t_R\b", name, body)
        skipped.discard(name)
if not written:
    sys.exit(f"cells: FAIL: no models from {liberty}")

with target.open("w") as out:
    for text in written.values():
        out.write(text + "\n\n")
print(f"cells: {len(written)} models written to {target}, {len(skipped)} cells left out")
