#!/usr/bin/env python3
"""Delay ratio of each RVT cell against its LVT twin at one corner, from the Liberty."""

import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


def fail(message):
    print(f"vt ratios: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def middle(values):
    rows = [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    if not rows or not rows[0]:
        raise ValueError("empty table")
    row = rows[len(rows) // 2]
    return row[len(row) // 2]


def finish_table(arc, name, text, path, cell, pin):
    try:
        arc.setdefault("tables", {})[name] = middle(text)
    except ValueError as error:
        fail(f"{path.name}: {cell} {pin} {name}: {error}")


def cell_arcs(path):
    """Middle values of every delay and setup table, by cell and arc."""
    cells = {}
    stack = []
    cell = pin = None
    arc = {}
    collecting = None
    buffer = ""
    for line in read_text(path).splitlines():
        if collecting is not None:
            buffer += line
            if ");" in line:
                finish_table(arc, collecting, buffer, path, cell, pin)
                collecting = None
            continue
        match = GROUP.match(line)
        if match:
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = name
                cells[cell] = {}
            elif kind == "pin" and stack[-2:-1] == ["cell"]:
                pin = name
            elif kind == "timing":
                arc = {"pin": pin}
            if line.rstrip().endswith("}"):
                stack.pop()
            continue
        if re.match(r"^\s*values\s*\(", line) and stack and stack[-1] in DELAY_TABLES + CONSTRAINT_TABLES:
            if ");" in line:
                finish_table(arc, stack[-1], line, path, cell, pin)
            else:
                collecting = stack[-1]
                buffer = line
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack and stack[-1] == "timing":
            arc[attribute.group(1)] = attribute.group(2)
            continue
        for _ in range(line.count("}")):
            if not stack:
                fail(f"{path.name}: unbalanced braces")
            kind = stack.pop()
            if kind == "timing" and cell is not None:
                key = (arc.get("pin"), arc.get("related_pin"), arc.get("timing_type", "combinational"),
                       arc.get("timing_sense", ""), arc.get("when", ""))
                cells[cell][key] = arc.get("tables", {})
    return cells


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lvt", nargs="+", required=True, type=Path)
    parser.add_argument("--rvt", nargs="+", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    flavours = {}
    for label, paths in (("L", args.lvt), ("R", args.rvt)):
        flavours[label] = {}
        for path in paths:
            if not path.is_file():
                fail(f"no Liberty file {path}")
            for cell, arcs in cell_arcs(path).items():
                flavours[label][base_name(cell)] = arcs
    if not flavours["L"] or not flavours["R"]:
        fail("no cells read")

    lines = ["# cell delay_ratio setup_growth_ps arcs, at the corner of the files read",
             f"# lvt: {' '.join(path.name for path in args.lvt)}",
             f"# rvt: {' '.join(path.name for path in args.rvt)}"]
    rows = 0
    for base in sorted(flavours["L"]):
        if base not in flavours["R"]:
            continue
        lvt, rvt = flavours["L"][base], flavours["R"][base]
        ratios, growth = [], []
        for key, tables in lvt.items():
            if key not in rvt:
                continue
            for name, value in tables.items():
                other = rvt[key].get(name)
                if other is None:
                    continue
                if name in DELAY_TABLES and value > 0:
                    ratios.append(other / value)
                elif name in CONSTRAINT_TABLES and key[2].startswith("setup"):
                    growth.append(other - value)
        if not ratios:
            continue
        setup = max(growth) if growth else 0.0
        lines.append(f"{base} {max(ratios):.4f} {setup:.2f} {len(ratios)} mean {statistics.mean(ratios):.4f}")
        rows += 1
    if rows < 100:
        fail(f"only {rows} cells have both flavours")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"vt ratios: {rows} cells written to {args.output}")


if __name__ == "__main__":
    main()
