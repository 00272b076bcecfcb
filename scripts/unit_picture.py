#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Units with their instance prefixes and colours. An instance that no prefix claims (repair
# buffers, clock gates, reset synchronizers, glue between the units) is drawn grey.
UNITS = [
    ('lanes', ('u_datapath.u_lane_array',), '#0a62b0'),
    ('score unit', ('u_datapath.u_score_softmax',), '#c8331a'),
    ('gate unit', ('u_datapath.u_gate_unit',), '#108a5a'),
    ('sequencer', ('u_datapath.u_sequencer',), '#b05aa0'),
    ('stores, SRAMs', ('u_datapath.u_weight_store', 'u_datapath.u_activation_store', 'u_datapath.u_kv_store'), '#e07b00'),
    ('interfaces', ('u_feature_in', 'u_weight_load', 'u_mask_out', 'u_apb_regs', 'u_register_sync'), '#d2b000'),
    ('spares', (), '#000000'),
]
OTHER = ('no unit, buffers', '#b4b4b4')
SPARE_PREFIX = 'spare_'
PHYSICAL_ONLY = re.compile(r'^(FILLER|DECAP|TAPCELL)')

# Spare cells are one row high, so each is drawn grown by this much (um) on every side to stay
# visible at 600 pixels.
SPARE_GROWTH = 0.6

# Sizes in um. The default font's capitals stand 0.7 of the text height.
TEXT_HEIGHT = 9.0
LABEL_GAP = 3.0
SWATCH = 1.3 * TEXT_HEIGHT
ROW_PITCH = 1.8 * TEXT_HEIGHT
TEXT_COLOUR = '#303030'


def unit_of(name):
    if name.startswith(SPARE_PREFIX):
        return 'spares'
    for unit, prefixes, _ in UNITS:
        if any(name.startswith(prefix + '.') for prefix in prefixes):
            return unit
    return OTHER[0]


# LEF AND DEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif macro and words[:1] == ['SIZE']:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ['END', macro]:
                macro = None
    if not sizes:
        sys.exit('no MACRO sizes in the LEF files')
    return sizes


def read_components(path):
    """Die box (um) and the placed components as (name, master, x, y, orientation) in um."""
    units = die = None
    components = []
    unplaced = 0
    placement = re.compile(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                die = [int(value) for value in re.findall(r'-?\d+', line)[:4]]
            elif line.startswith('COMPONENTS '):
                break
        text = []
        for line in handle:
            if line.startswith('END COMPONENTS'):
                break
            text.append(line)
    if units is None or die is None or not text:
        sys.exit(f'{path} lacks its UNITS, DIEAREA or COMPONENTS')
    for entry in ''.join(text).split(';'):
        words = entry.split()
        if len(words) < 3 or words[0] != '-':
            continue
        match = placement.search(entry)
        if not match:
            unplaced += 1
            continue
        x, y, orientation = match.groups()
        name = words[1].replace('\\', '')
        components.append((name, words[2], int(x) / units, int(y) / units, orientation))
    return [value / units for value in die], components, unplaced


# DRAWING
def text_region(generator, text, x, y, height, rotate=False):
    region = generator.text(text, 0.001, height)
    box = region.bbox()
    if rotate:
        region.transform(kdb.Trans(kdb.Trans.R90, kdb.Vector(0, 0)))
        box = region.bbox()
    origin = kdb.Vector(round(x * 1000) - box.left, round(y * 1000) - box.bottom)
    return region.moved(origin)


def box_of(x, y, width, height):
    return kdb.Box(round(x * 1000), round(y * 1000), round((x + width) * 1000), round((y + height) * 1000))


def main():
    parser = argparse.ArgumentParser(description='Placement picture with the cells coloured by unit.')
    parser.add_argument('def_file')
    parser.add_argument('png')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--width', type=int, default=1500, help='pixels')
    parser.add_argument('--margin', type=float, default=16.0, help='um around the die')
    parser.add_argument('--legend', choices=('right', 'below'), default='right')
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components, unplaced = read_components(arguments.def_file)
    if not components:
        sys.exit(f'no placed components in {arguments.def_file}')

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('units')
    colours = {unit: colour for unit, _, colour in UNITS}
    colours[OTHER[0]] = OTHER[1]
    entries = [unit for unit, _, _ in UNITS] + [OTHER[0]]
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(entries)}
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)

    # CELLS AND MACROS
    regions = collections.defaultdict(kdb.Region)
    counts = collections.Counter()
    macros = collections.Counter()
    skipped = collections.Counter()
    for name, master, x, y, orientation in components:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            skipped[master] += 1
            continue
        width, height = sizes[master]
        if orientation in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        unit = unit_of(name)
        counts[unit] += 1
        box = box_of(x, y, width, height)
        if unit == 'spares':
            regions[unit].insert(box.enlarged(round(SPARE_GROWTH * 1000), round(SPARE_GROWTH * 1000)))
            continue
        regions[unit].insert(box)
        if master.startswith('fakeram'):
            macros[unit] += 1
            top.shapes(macro_layer).insert(box)
    if skipped:
        sys.exit(f'masters without a LEF size: {", ".join(sorted(skipped))}')

    # A unit without cells means that the names no longer follow the hierarchy, so the picture
    # would mislead.
    empty = [unit for unit, _, _ in UNITS if not counts[unit]]
    if empty:
        sys.exit(f'no cells for {", ".join(empty)}')
    for unit, region in regions.items():
        top.shapes(layers[unit]).insert(region.merged())
    die_box = box_of(die[0], die[1], die[2] - die[0], die[3] - die[1])
    top.shapes(outline_layer).insert(kdb.Region(die_box) - kdb.Region(die_box.enlarged(-400, -400)))

    # EDGES
    generator = kdb.TextGenerator.default_generator()
    labels = kdb.Region()
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    for text, side in (('features, weights in', 'west'), ('mask out', 'east'), ('APB, clocks, resets', 'north'),
                       ('scan', 'south')):
        region = text_region(generator, text, 0, 0, TEXT_HEIGHT, rotate=side in ('west', 'east'))
        width, height = region.bbox().width() / 1000, region.bbox().height() / 1000
        place = {'west': (die[0] - LABEL_GAP - width, middle_y - height / 2),
                 'east': (die[2] + LABEL_GAP, middle_y - height / 2),
                 'north': (middle_x - width / 2, die[3] + LABEL_GAP),
                 'south': (middle_x - width / 2, die[1] - LABEL_GAP - height)}
        labels.insert(region.moved(kdb.Vector(round(place[side][0] * 1000), round(place[side][1] * 1000))))

    # LEGEND
    # Beside the die in one column, or below it in as many columns as the width holds.
    margin = arguments.margin
    widths = [text_region(generator, unit, 0, 0, TEXT_HEIGHT).bbox().width() / 1000 for unit in entries]
    column_width = SWATCH + LABEL_GAP + max(widths) + 2 * LABEL_GAP
    if arguments.legend == 'right':
        columns = 1
        left = die[2] + margin + 2 * LABEL_GAP
        first_row = middle_y + ROW_PITCH * len(entries) / 2 - ROW_PITCH
        picture = kdb.DBox(die[0] - margin, die[1] - margin, left + column_width, die[3] + margin)
    else:
        columns = max(1, int((die[2] - die[0] + 2 * margin) // column_width))
        rows = -(-len(entries) // columns)
        left = middle_x - columns * column_width / 2
        first_row = die[1] - margin - ROW_PITCH
        picture = kdb.DBox(die[0] - margin, first_row - (rows - 1) * ROW_PITCH - margin, die[2] + margin, die[3] + margin)
    for index, unit in enumerate(entries):
        x = left + (index % columns) * column_width
        y = first_row - (index // columns) * ROW_PITCH
        top.shapes(layers[unit]).insert(box_of(x, y, SWATCH, SWATCH))
        labels.insert(text_region(generator, unit, x + SWATCH + LABEL_GAP, y + (SWATCH - 0.7 * TEXT_HEIGHT) / 2,
                                  TEXT_HEIGHT))
    top.shapes(text_layer).insert(labels)

    # IMAGE
    view = klay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.show_layout(layout, False)
    view.max_hier()
    # The last layer of the list is drawn on top.
    view.clear_layers()
    styles = [(layers[unit], colours[unit], True) for unit in [OTHER[0]] + entries[:-1]]
    styles += [(macro_layer, '#6b3a00', False), (outline_layer, '#404040', True), (text_layer, TEXT_COLOUR, True)]
    for layer, colour, filled in styles:
        node = klay.LayerPropertiesNode()
        node.source = f'{layout.get_info(layer).layer}/0@{index + 1}'
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0 if filled else 1
        node.width = 1 if filled else 2
        view.insert_layer(view.end_layers(), node)
    height = round(arguments.width * picture.height() / picture.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, picture, False)

    print(f'{"unit":<18} {"colour":<8} {"cells":>7} {"macros":>7}')
    for unit in entries:
        print(f'{unit:<18} {colours[unit]:<8} {counts[unit] - macros[unit]:>7} {macros[unit]:>7}')
    print(f'{len(components)} placed components, {unplaced} unplaced, {sum(counts.values())} drawn; '
          f'picture {arguments.png} {arguments.width} x {height}')


if __name__ == '__main__':
    main()
