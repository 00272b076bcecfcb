#!/usr/bin/env python3
"""Routed wires across vertical cuts of each half band, against the tracks that a cut offers."""
import argparse
import re
from pathlib import Path
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*- (\S+) (fakeram7_256x256) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;")
TRACKS = re.compile(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;")
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
LAYER_START = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\b")
MACRO_HEIGHT_UM = 84.0
# Horizontal signal layers; the flow made M6's tracks without the reserved ones already.
HORIZONTAL = ("M2", "M4", "M6")


def fail(message):
    print(f"cut usage: FAIL ({message})")
    sys.exit(1)


def read_def(path, read_nets):
    macros = []
    tracks = defaultdict(set)
    segments = []
    units = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            match = TRACKS.match(line)
            if match:
                start, count, step, layer = (int(match.group(1)), int(match.group(2)), int(match.group(3)),
                                             match.group(4))
                tracks[layer].update(start + index * step for index in range(count))
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    macros.append((match.group(1), int(match.group(3)), int(match.group(4))))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                layer_match = LAYER_START.search(stripped)
                if not layer_match or net is None:
                    continue
                layer = layer_match.group(1)
                body = stripped[layer_match.end():]
                x = y = None
                for point in POINT.finditer(body):
                    new_x = x if point.group(1) == "*" else int(point.group(1))
                    new_y = y if point.group(2) == "*" else int(point.group(2))
                    if x is not None and new_y == y and new_x != x:
                        segments.append((layer, y, min(x, new_x), max(x, new_x), net in read_nets))
                    x, y = new_x, new_y
    if units is None:
        fail("no UNITS in the DEF")
    return units, macros, tracks, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--read-nets", required=True, help="names of the read nets, one a line")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    settings = (Path(__file__).resolve().parent.parent / "flow" / "settings" / "floorplan.tcl").read_text()
    match = re.search(r"^set read_wire_limit (\d+)", settings, re.M)
    if not match:
        fail("the floorplan settings have no read_wire_limit")
    limit = int(match.group(1))
    read_nets = {line.strip() for line in open(options.read_nets) if line.strip()}
    if not read_nets:
        fail("no read nets listed")
    units, macros, tracks, segments = read_def(options.def_file, read_nets)
    if len(macros) != 12:
        fail(f"{len(macros)} weight macros found, not 12")
    if not segments:
        fail("no routed wires in the DEF")
    if not any(segment[4] for segment in segments):
        fail("no routed wire of a listed read net in the DEF")

    # The band lies between the top of the south row and the bottom of the north row.
    south_top = max(y for _, _, y in macros if y < 100 * units) + int(MACRO_HEIGHT_UM * units)
    north_bottom = min(y for _, _, y in macros if y > 100 * units)
    middle = (south_top + north_bottom) // 2
    halves = {"north": (middle, north_bottom), "south": (south_top, middle)}
    width = max(x2 for _, _, _, x2, _ in segments)

    lines = []
    failed = False
    for half, (low, high) in halves.items():
        offered = {}
        for layer in HORIZONTAL:
            offered[layer] = sum(1 for place in tracks.get(layer, ()) if low <= place < high)
        if not all(offered.values()):
            fail(f"no tracks found on some horizontal layer of the {half} half band: {offered}")
        inside = [segment for segment in segments if low <= segment[1] < high]
        worst = None
        for cut in range(0, width, units):
            read = sum(1 for _, _, x1, x2, is_read in inside if is_read and x1 < cut < x2)
            if worst is None or read > worst[1]:
                worst = (cut, read)
        cut, read = worst
        used = defaultdict(int)
        for layer, _, x1, x2, _ in inside:
            if x1 < cut < x2:
                used[layer] += 1
        total_used = sum(used.values())
        total_offered = sum(offered.values())
        lines.append(f"{half} half band: {(high - low) / units:.1f} um high, worst cut at x = {cut / units:.1f} um")
        lines.append(f"  read wires routed across it: {read}, limit {limit} {'PASS' if read <= limit else 'FAIL'}")
        failed = failed or read > limit
        lines.append(f"  all wires across it: {total_used} of {total_offered} horizontal tracks "
                     f"({100.0 * total_used / total_offered:.1f} %)")
        for layer in sorted(set(offered) | set(used)):
            lines.append(f"  {layer}: {used.get(layer, 0)} wires, {offered.get(layer, 0)} tracks")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
