#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC draws have judged, from the window layouts that each run keeps."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

VIAS = {(25, 0), (35, 0), (45, 0)}


# A window's layout keeps long wires and the cells that overlap it whole, but cuts the vias at its edges
# with a small halo, so the centre of the vias' extent names its place on the grid.
def window_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in VIAS:
            box += db.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        raise ValueError("no vias on V2 to V4")
    box = box.to_dtype(layout.dbu)
    return box.center().x, box.center().y


# Macro outlines from the DEF's components, for the masters given with their LEF sizes; no turn by
# 90 degrees is expected, and one is refused.
def macro_boxes(def_path, sizes):
    text = Path(def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    boxes = []
    pattern = r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        if orient not in ("N", "S", "FN", "FS"):
            raise ValueError(f"{master} turned {orient}")
        width, height = sizes[master]
        left, bottom = int(x) / units, int(y) / units
        boxes.append(db.DBox(left, bottom, left + width, bottom + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--def", dest="def_path", help="DEF whose macros split the windows into two sets")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER=WIDTHxHEIGHT")
    parser.add_argument("folders", nargs="+", type=Path)
    options = parser.parse_args()
    width, height = options.die
    columns, rows = options.grid
    pitch_x, pitch_y = width / columns, height / rows
    macro_windows = set()
    if options.def_path:
        sizes = {}
        for item in options.macro:
            master, size = item.split("=")
            sizes[master] = tuple(float(value) for value in size.split("x"))
        boxes = macro_boxes(options.def_path, sizes)
        if not boxes:
            print(f"{options.def_path}: no macros of {', '.join(sizes)} FAIL")
            return 1
        # A window counts as a macro window when macros cover more than half of it.
        for column in range(columns):
            for row in range(rows):
                window = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
                covered = sum((box & window).area() for box in boxes)
                if covered > 0.5 * window.area():
                    macro_windows.add((column, row))
    seen = set()
    for folder in options.folders:
        windows = sorted(folder.glob("window*.gds"))
        if not windows:
            print(f"{folder}: no window layouts FAIL")
            return 1
        places = set()
        for path in windows:
            try:
                x, y = window_centre(path)
            except (OSError, RuntimeError, ValueError) as error:
                print(f"{folder}: cannot read {path.name}: {error} FAIL")
                return 1
            column, row = int(x / pitch_x), int(y / pitch_y)
            if not (0 <= column < columns and 0 <= row < rows):
                print(f"{folder}: {path.name} lies off the grid at ({x:.1f}, {y:.1f}) FAIL")
                return 1
            places.add((column, row))
        if len(places) != len(windows):
            print(f"{folder}: {len(windows)} windows on only {len(places)} places of the grid FAIL")
            return 1
        new = len(places - seen)
        seen |= places
        print(f"{folder}: {len(windows)} windows, {new} not judged before, {len(seen)} in all")
    total = columns * rows
    print(f"judged {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%)")
    if macro_windows:
        cells = total - len(macro_windows)
        judged = len(seen - macro_windows)
        print(f"windows mostly over macros: {len(seen & macro_windows)} of {len(macro_windows)} judged; "
              f"the others: {judged} of {cells} ({100.0 * judged / cells:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
