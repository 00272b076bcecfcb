#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r"\b(\w+)\s*\(([^)]*)\)\s*\{")
BRACE = re.compile(r"[{}]")
ATTRIBUTE = re.compile(r"\b(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
# Clock buffers and gates switch in zero time but in later delta cycles, so a flop without
# a clock-to-output delay can pass its new state to a flop whose clock is still on its way.
CLOCK_TO_Q = 0.05

LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 1
    position = start
    while depth:
        brace = BRACE.search(text, position)
        if not brace:
            raise ValueError("unbalanced braces")
        depth += 1 if brace.group(0) == "{" else -1
        position = brace.end()
    return position


def children(text):
    """Top-level groups and attributes of one group body."""
    groups = []
    attributes = {}
    position = 0
    while True:
        match = GROUP.search(text, position)
        flat_end = match.start() if match else len(text)
        for attribute in ATTRIBUTE.finditer(text, position, flat_end):
            attributes.setdefault(attribute.group(1), attribute.group(2).strip())
        if not match:
            return groups, attributes
        end = group_end(text, match.end())
        groups.append((match.group(1), match.group(2).strip(), text[match.end():end - 1]))
        position = end


def expression(liberty):
    """A Liberty function in Verilog operators."""
    text = liberty.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"unsupported function {liberty!r}")
    return re.sub(r"\b([A-Za-z_]\w*)\s+(?=[A-Za-z_(~])", r"\1 & ", text).strip()


def cell_model(name, body):
    groups, attributes = children(body)
    inputs = []
    outputs = []
    assigns = []
    state = []
    for kind, label, content in groups:
        if kind != "pin":
            continue
        _, pin = children(content)
        direction = pin.get("direction")
        if direction == "input":
            inputs.append(label)
        elif direction == "output":
            outputs.append(label)
            function = pin.get("function") or pin.get("state_function")
            if function is None:
                raise ValueError(f"{name}: output {label} has no function")
            assigns.append(f"  assign {label} = {expression(function)};")
        elif direction == "internal":
            state.append(("internal", label, pin))

    for kind, label, content in groups:
        if kind == "ff":
            true_var, false_var = [v.strip() for v in label.split(",")]
            _, ff = children(content)
            clock = ff["clocked_on"].replace(" ", "")
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!")
            lines = [f"  reg {true_var};", f"  wire {false_var} = ~{true_var};"]
            events = [f"{edge} {clock}"]
            resets = []
            for attribute, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if attribute in ff:
                    lines.append(f"  wire {attribute}_active = {expression(ff[attribute])};")
                    events.append(f"posedge {attribute}_active")
                    resets.append((f"{attribute}_active", value))
            lines.append(f"  always @({' or '.join(events)})")
            keyword = "if"
            for signal, value in resets:
                lines.append(f"    {keyword} ({signal}) {true_var} <= #{CLOCK_TO_Q} {value};")
                keyword = "else if"
            prefix = "    else " if resets else "    "
            lines.append(f"{prefix}{true_var} <= #{CLOCK_TO_Q} {expression(ff['next_state'])};")
            state.append(("code", lines))
        elif kind == "latch":
            true_var, false_var = [v.strip() for v in label.split(",")]
            _, latch = children(content)
            state.append(("code", [
                f"  reg {true_var};",
                f"  wire {false_var} = ~{true_var};",
                "  always @*",
                f"    if ({expression(latch['enable'])}) {true_var} = {expression(latch['data_in'])};",
            ]))

    # The kit describes its clock gates by a state table. The gating attribute says what
    # the table holds: a latch open while the clock is low, on the enable ORed with the test pin.
    gating = attributes.get("clock_gating_integrated_cell")
    for entry in state:
        if entry[0] != "internal":
            continue
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: internal pin {entry[1]} without a known gating type")
        enable = test = clock = None
        for kind, label, content in groups:
            if kind != "pin":
                continue
            _, pin = children(content)
            if pin.get("clock_gate_enable_pin") == "true":
                enable = label
            if pin.get("clock_gate_test_pin") == "true":
                test = label
            if pin.get("clock_gate_clock_pin") == "true":
                clock = label
        state.append(("code", [
            f"  reg {entry[1]};",
            "  always @*",
            f"    if (!{clock}) {entry[1]} = {enable} | {test};",
        ]))

    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    for entry in state:
        if entry[0] == "code":
            lines += entry[1]
    lines += assigns
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for cells without logic")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    models = {}
    for path in options.liberty:
        text = read_text(path)
        for match in GROUP.finditer(text):
            if match.group(1) != "cell":
                continue
            name = match.group(2).strip()
            if name in models:
                continue
            body = text[match.end():group_end(text, match.end()) - 1]
            models[name] = cell_model(name, body)

    # Taps, fillers and decaps have only supply pins and instantiate with no ports.
    for path in options.lef:
        for match in LEF_MACRO.finditer(read_text(path)):
            name, body = match.groups()
            signal_pins = [pin for pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S)
                           if not re.search(r"USE\s+(POWER|GROUND)", pin[1])]
            if name not in models and not signal_pins:
                models[name] = f"module {name} ();\nendmodule"

    with open(options.output, "w") as out:
        out.write("// Generated by scripts/sim_cell_models.py from the kit's Liberty functions; do not edit.\n")
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            out.write(models[name] + "\n\n")
    print(f"{len(models)} cell models written to {options.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
