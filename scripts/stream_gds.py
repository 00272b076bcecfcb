import argparse
import fnmatch
import re
import sys

import klayout.db as kdb


def layer_map_from_tech(path):
    # The LEF/DEF layer map of a KLayout technology file, read at run time.
    text = open(path).read()
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not block:
        sys.exit(f"{path}: no LEF/DEF layer map")
    entries = re.findall(r"'([^']+)'", block.group(1))
    if not entries:
        sys.exit(f"{path}: empty LEF/DEF layer map")
    layer_map = kdb.LayerMap()
    for index, entry in enumerate(entries):
        layer_map.map(entry, index)
    return layer_map, len(entries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tech_file")
    parser.add_argument("gds_out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[],
                        help="cells that may stay without a layout (black boxes)")
    args = parser.parse_args()

    layer_map, count = layer_map_from_tech(args.tech_file)

    # A layout read into another takes the newer database unit without scaling what it holds,
    # so the DEF is read in the unit of the cell layouts (0.25 nm for the kit, 1 nm in the DEF).
    units = set()
    for path in args.gds:
        probe = kdb.Layout()
        probe.read(path)
        units.add(round(probe.dbu, 9))
    if len(units) != 1:
        sys.exit(f"cell layouts differ in database unit: {sorted(units)}")
    database_unit = units.pop()

    # DESIGN
    # Cells come in as empty shells that the layouts below fill; the design's own wiring,
    # vias and pins come from the DEF.
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.layer_map = layer_map
    lefdef.create_other_layers = False
    lefdef.dbu = database_unit
    lefdef.produce_cell_outlines = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"{args.def_file}: {len(top_cells)} top cells")
    top = top_cells[0]
    shells = {layout.cell(index).name for index in top.each_child_cell()}

    # CELL LAYOUTS
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    missing = []
    for name in sorted(shells):
        cell = layout.cell(name)
        if cell is None or (cell.is_empty() and cell.child_cells() == 0):
            if not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
                missing.append(name)
    if missing:
        sys.exit("cells without a layout: " + ", ".join(missing))

    # Cells of the libraries that the design does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit("more than one top cell after the merge")

    if round(layout.dbu, 9) != database_unit:
        sys.exit(f"the merged layout has a unit of {layout.dbu} um, not {database_unit}")
    die = top.dbbox()

    # The file carries no time stamps, so that the same DEF always streams to the same bytes and
    # a rebuilt base keeps the checksum of the release.
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.gds_out, save)
    print(f"{args.gds_out}: {die.width():.3f} x {die.height():.3f} um")
    print(f"{args.gds_out}: top cell {top.name}, {len(shells)} cell masters, {count} mapped layers")


if __name__ == "__main__":
    main()
