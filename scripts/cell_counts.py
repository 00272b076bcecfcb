#!/usr/bin/env python3
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
VT = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_counts.py NETLIST")
    counts = {1: collections.Counter(), 2: collections.Counter()}
    flops = collections.Counter()
    vts = collections.Counter()
    macros = 0
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) == "module":
                continue
            cell, name = match.groups()
            if cell.startswith("fakeram"):
                macros += 1
                continue
            vt = VT.search(cell)
            if not vt:
                sys.exit(f"unknown cell {cell} ({name})")
            vts[vt.group(1)] += 1
            for depth in counts:
                counts[depth][unit_of(name, depth)] += 1
            if cell.startswith(("DFF", "SDF")):
                flops[unit_of(name, 1)] += 1
    total = sum(counts[1].values())
    if total == 0:
        sys.exit("no cells found")
    print(f"{'unit':48} {'cells':>8} {'flops':>7} {'share':>7}")
    for unit, cells in sorted(counts[1].items(), key=lambda item: -item[1]):
        print(f"{unit:48} {cells:8d} {flops[unit]:7d} {100 * cells / total:6.1f}%")
        inner = {name: value for name, value in counts[2].items() if name.startswith(unit + ".")}
        for name, cells in sorted(inner.items(), key=lambda item: -item[1]):
            print(f"  {name:46} {cells:8d}")
    print(f"{'total':48} {total:8d} {sum(flops.values()):7d}")
    print(f"macros {macros}")
    print("threshold voltage: " + ", ".join(f"{vt} {count} ({100 * count / total:.1f}%)" for vt, count in sorted(vts.items())))


main()
