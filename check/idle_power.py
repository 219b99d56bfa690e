#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells used by a netlist, from TT Liberty."""

import argparse
import gzip
import re
import sys
from pathlib import Path

CELL_NAME = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s+\S")
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = CELL_NAME.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def read_groups(lines):
    """Nested groups as (kind, argument, attributes, children), one attribute per line."""
    root = ("root", "", {}, [])
    stack = [root]
    continued = False
    for line in lines:
        if continued:
            continued = line.rstrip().endswith("\\")
            if not continued and line.rstrip().endswith("}"):
                stack.pop()
            continue
        match = GROUP_OPEN.match(line)
        if match:
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            continue
        if line.strip().startswith("}"):
            stack.pop()
            continue
        match = ATTRIBUTE.match(line)
        if match:
            stack[-1][2][match.group(1)] = match.group(2).strip()
        elif line.rstrip().endswith("\\"):
            continued = True
    return root


def cell_texts(library, wanted):
    """Lines of each wanted cell in one Liberty file."""
    opener = gzip.open if library.suffix == ".gz" else open
    texts = {}
    current = None
    depth = 0
    with opener(library, "rt") as handle:
        for line in handle:
            if current is None:
                match = re.match(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and match.group(1) in wanted:
                    current = match.group(1)
                    texts[current] = []
                    depth = 0
                else:
                    continue
            texts[current].append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                current = None
    return texts


def verilog_expression(function):
    """Liberty boolean function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s", "", function):
        raise ValueError(f"unsupported function '{function}'")
    text = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token)
        operand_end = previous is not None and (re.match(r"[A-Za-z_0-9]", previous) or previous == ")")
        if operand_start and operand_end:
            text.append("&")
        if token == "!":
            text.append("~")
        elif token in "*&":
            text.append("&")
        elif token in "+|":
            text.append("|")
        elif token == "0":
            text.append("1'b0")
        elif token == "1":
            text.append("1'b1")
        else:
            text.append(token)
        previous = token
    return " ".join(text)


def cell_model(name, cell):
    _, _, attributes, children = cell
    pins = [child for child in children if child[0] == "pin"]
    ports = [pin for pin in pins if pin[2].get("direction") in ("input", "output")]
    inputs = [pin[1] for pin in ports if pin[2]["direction"] == "input"]
    outputs = [pin for pin in ports if pin[2]["direction"] == "output"]
    registers = [child for child in children if child[0] in ("ff", "latch")]
    body = []

    # Clock gates
    if attributes.get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        body += ["    reg enabled;",
                 "    always_latch if (!CLK) enabled = ENA | SE;",
                 "    assign GCLK = CLK & enabled;"]
        return module_text(name, inputs, [pin[1] for pin in outputs], body)
    if any(child[0] == "statetable" for child in children):
        raise ValueError(f"{name}: statetable without a known clock gating style")

    # Flops and latches
    for kind, argument, group, _ in registers:
        state, inverse = [word.strip() for word in argument.split(",")]
        body.append(f"    reg {state};")
        body.append(f"    wire {inverse} = ~{state};")
        if kind == "ff":
            events = ["posedge clocked_on"]
            body.append(f"    wire clocked_on = {verilog_expression(group['clocked_on'])};")
            next_value = verilog_expression(group["next_state"])
            assignments = []
            if "clear" in group:
                body.append(f"    wire clear = {verilog_expression(group['clear'])};")
                events.append("posedge clear")
            if "preset" in group:
                body.append(f"    wire preset = {verilog_expression(group['preset'])};")
                events.append("posedge preset")
            if "clear" in group and "preset" in group:
                both = {"L": "1'b0", "H": "1'b1"}[group.get("clear_preset_var1", "L")]
                assignments.append(f"if (clear && preset) {state} <= {both};")
            if "clear" in group:
                assignments.append(f"if (clear) {state} <= 1'b0;")
            if "preset" in group:
                assignments.append(f"if (preset) {state} <= 1'b1;")
            assignments.append(f"{state} <= {next_value};")
            body.append(f"    always @({' or '.join(events)})")
            body.append("        " + "\n        else ".join(assignments))
        else:
            if "clear" in group or "preset" in group:
                raise ValueError(f"{name}: latch with clear or preset")
            body.append(f"    always_latch if ({verilog_expression(group['enable'])}) "
                        f"{state} = {verilog_expression(group['data_in'])};")

    # Outputs
    for pin in outputs:
        function = pin[2].get("function") or pin[2].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin[1]} has no function")
        body.append(f"    assign {pin[1]} = {verilog_expression(function)};")
    return module_text(name, inputs, [pin[1] for pin in outputs], body)


def module_text(name, inputs, outputs, body):
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"    output {', '.join(outputs)};")
    if inputs:
        lines.append(f"    input {', '.join(inputs)};")

    # Only the ports carry activity for power, so the state and its helpers stay out of the trace.
    lines.append("    /* verilator tracing_off */")
    lines += body
    lines.append("    /* verilator tracing_on */")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    wanted = used_cells(options.netlists)
    if not wanted:
        sys.exit("no standard cells found in " + " ".join(options.netlists))

    texts = {}
    for library in sorted(Path(options.lib_dir).glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
        if "SRAM" in library.name or "FAKE" in library.name:
            continue
        texts.update(cell_texts(library, wanted - set(texts)))
    missing = sorted(wanted - set(texts))
    if missing:
        sys.exit("no TT Liberty for " + " ".join(missing))

    models = ["// Generated by check/idle_power.py from the TT Liberty files, do not edit\n",
              "/* verilator lint_off UNOPTFLAT */\n", "/* verilator lint_off LATCH */\n"]
    for name in sorted(wanted):
        root = read_groups(texts[name])
        try:
            models.append(cell_model(name, root[3][0]))
        except (KeyError, ValueError) as error:
            sys.exit(f"cannot model {name}: {error}")
    Path(options.output).write_text("".join(models))
    print(f"{len(wanted)} cell models written to {options.output}")


if __name__ == "__main__":
    main()
