#!/usr/bin/env python3
import argparse
import bisect
import collections
import csv
import datetime
import fnmatch
import hashlib
import math
import os
import re
import subprocess
import sys

DESIGN = 'penticton'
CORNER_CODES = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}

# Clocks (ps) and scan controls of each mode, from the interface document.
MODES = {
    'func': {'clocks': {'clk': 952.0, 'pclk': 10000.0}, 'case': {'scan_en': '0', 'scan_mode': '0'}},
    'shift': {'clocks': {'clk': 10000.0}, 'case': {'scan_en': '1', 'scan_mode': '1'}},
}

# Pin layer of each edge, from the floorplan section of the specification.
EDGE_LAYERS = {'west': 'M4', 'east': 'M4', 'north': 'M5', 'south': 'M5'}
SUPPLY_LAYER = 'M9'

# Share of each reserved track's length that must stay clear, and the longest shape that may
# stand on one: the supply via stacks cross them, and nothing else may.
RESERVED_CLEAR = 0.99
RESERVED_LONGEST_UM = 1.0

CHECK_TYPES = ('setup_rising', 'setup_falling', 'recovery_rising', 'recovery_falling')
HOLD_TYPES = ('hold_rising', 'hold_falling', 'removal_rising', 'removal_falling')
EDGE_TYPES = ('rising_edge', 'falling_edge')


class CheckError(Exception):
    pass


def view_files(modes, corners):
    files = [f'{DESIGN}.{suffix}' for suffix in ('odb', 'def', 'gds', 'lef', 'v', 'spef')]
    files += [f'{DESIGN}_{mode}.sdc' for mode in modes]
    files += [f'{DESIGN}_{mode}_{corner}.lib' for mode in modes for corner in corners]
    return files + ['rule_report.txt', SPARE_FILE, TIE_FILE]


def bit_names(name, width_range):
    if not width_range:
        return [name]
    high, low = width_range
    step = -1 if high >= low else 1
    return [f'{name}[{index}]' for index in range(high, low + step, step)]


def compress(names, limit=6):
    """Port bits as name[high:low] runs, for reports."""
    groups = collections.OrderedDict()
    for name in names:
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(name, [])
    parts = []
    for base, indices in groups.items():
        if not indices:
            parts.append(base)
            continue
        indices.sort(reverse=True)
        run = [indices[0]]
        for index in indices[1:] + [None]:
            if index is not None and index == run[-1] - 1:
                run.append(index)
                continue
            parts.append(f'{base}[{run[0]}]' if len(run) == 1 else f'{base}[{run[0]}:{run[-1]}]')
            run = [index]
    text = ', '.join(parts[:limit])
    return text + (f' and {len(parts) - limit} more' if len(parts) > limit else '')


# NETLIST
def read_netlist(path):
    """Port bits with their direction, and the port bits that the body connects."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf'\bmodule\s+{DESIGN}\s*\(', text)
    if not start:
        raise CheckError(f'no module {DESIGN} in {path}')
    end = text.find('endmodule', start.end())
    module = text[start.end():end]
    header_end = module.find(');')
    names = [name.strip() for name in module[:header_end].split(',')]
    ports = collections.OrderedDict()
    declared = {}
    declaration = re.compile(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;', re.M)
    body_start = header_end + 2
    for match in declaration.finditer(module, header_end):
        if module[body_start:match.start()].strip():
            break
        direction, high, low, name = match.groups()
        width = (int(high), int(low)) if high is not None else None
        declared[name] = (direction, width)
        body_start = match.end()
    for name in names:
        if name not in declared:
            raise CheckError(f'port {name} of {DESIGN} has no declaration')
        direction, width = declared[name]
        for bit in bit_names(name, width):
            ports[bit] = direction
    token = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?')
    used = {re.sub(r'\s+', '', item) for item in token.findall(module, body_start)}
    connected = {bit for bit in ports if bit in used}
    return ports, connected


# INTERFACE DOCUMENT
def read_interface(path):
    """Edge of each port name from the port table of the interface document."""
    edges = {}
    rows = []
    row = None
    for line in open(path):
        if re.match(r'^\s*\* - ', line):
            row = [line.split('* - ', 1)[1].strip()]
            rows.append(row)
        elif row is not None and re.match(r'^\s+- ?', line) and line.startswith('     -'):
            row.append(line.split('-', 1)[1].strip())
        elif row is not None and line.strip() and line.startswith('       '):
            row[-1] += ' ' + line.strip()
        else:
            row = None
    for row in rows:
        if len(row) < 5 or row[0] == 'Port':
            continue
        for name in re.findall(r'``([\w]+)``', row[0]):
            edges[name] = row[4]
    if not edges:
        raise CheckError(f'no port table in {path}')
    return edges


def port_edge(bit, edges):
    name = bit.split('[')[0]
    if name in edges:
        return edges[name]
    raise CheckError(f'port {name} is not in the interface document')


# LEF
def read_lef(path, layers_of_interest=('M6', 'M7')):
    """Size, pins {name: (direction, use, [(layer, box)])} and obstruction boxes (nm) by layer."""
    size = None
    pins = {}
    obstructions = collections.defaultdict(list)
    shape_counts = collections.Counter()
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if in_obstruction:
                if keyword == 'RECT':
                    shape_counts[layer] += 1
                    if layer in layers_of_interest:
                        obstructions[layer].append(tuple(round(float(value) * 1000) for value in words[1:5]))
                elif keyword == 'LAYER':
                    layer = words[1]
                elif keyword == 'END':
                    in_obstruction = False
                elif keyword != 'POLYGON':
                    raise CheckError(f'unexpected {keyword} in the obstructions of {path}')
                else:
                    raise CheckError(f'polygon obstruction in {path}, which this check does not measure')
                continue
            if keyword == 'SIZE':
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif keyword == 'PIN':
                pin = words[1]
                pins[pin] = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
            elif pin and keyword == 'DIRECTION':
                pins[pin]['direction'] = words[1]
            elif pin and keyword == 'USE':
                pins[pin]['use'] = words[1]
            elif pin and keyword == 'LAYER':
                layer = words[1]
            elif pin and keyword == 'RECT':
                pins[pin]['shapes'].append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
            elif pin and keyword == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == 'OBS':
                in_obstruction = True
    if size is None:
        raise CheckError(f'no SIZE in {path}')
    return size, pins, obstructions, shape_counts


def read_tech_layers(path, names):
    """Width and spacing (nm) of routing layers in the technology LEF."""
    found = {}
    layer = None
    for line in open(path):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'LAYER' and len(words) == 2:
            layer = words[1]
        elif words[0] == 'END' and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer in names and words[0] in ('WIDTH', 'SPACING') and len(words) == 2:
            found.setdefault(layer, {}).setdefault(words[0].lower(), round(float(words[1]) * 1000))
    for name in names:
        if set(found.get(name, {})) != {'width', 'spacing'}:
            raise CheckError(f'no width and spacing of {name} in {path}')
    return found


# DEF
def read_def(path):
    """Design, die box, track groups by layer and the pin count of the DEF."""
    design = die = pin_count = None
    tracks = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith('DESIGN '):
                design = line.split()[1]
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = tuple(numbers[:4])
            elif line.startswith('TRACKS'):
                words = line.split()
                tracks[words[8]].append((words[1], int(words[2]), int(words[4]), int(words[6])))
            elif line.startswith('PINS '):
                pin_count = int(line.split()[1])
                break
    if design is None or die is None or pin_count is None:
        raise CheckError(f'{path} lacks its DESIGN, DIEAREA or PINS')
    return design, die, tracks, pin_count


def reserved_places(tracks, layer, period):
    """Axis, pitch and reserved centres of a layer whose tracks skip one place in each group."""
    groups = collections.defaultdict(list)
    for axis, start, count, step in tracks.get(layer, []):
        groups[(axis, step)].append((start, count))
    for (axis, step), starts in groups.items():
        firsts = sorted({start for start, _ in starts})
        if len(firsts) < 2:
            continue
        pitch = step
        for value in firsts[1:]:
            pitch = math.gcd(pitch, value - firsts[0])
        if step // pitch != period:
            raise CheckError(f'{layer} tracks repeat every {step // pitch} places, the settings say {period}')
        used = {start % step for start in firsts}
        offsets = sorted({(firsts[0] + place * pitch) % step for place in range(period)} - used)
        if len(offsets) != 1:
            raise CheckError(f'{layer} has {len(offsets)} free places in each group, not one')
        reach = max(start + (count - 1) * step for start, count in starts)
        return axis, pitch, list(range(offsets[0], reach + pitch, step))
    raise CheckError(f'no reserved places among the {layer} tracks of the DEF')


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == '}':
                stack.pop()
                index += 1
                continue
            if token == ';':
                index += 1
                continue
            following = tokens[index + 1]
            if following == ':':
                end = index + 2
                while tokens[end] not in (';', '}'):
                    end += 1
                stack[-1].attributes[token] = ' '.join(value.strip('"') for value in tokens[index + 2:end])
                index = end
            elif following == '(':
                end = index + 2
                while tokens[end] != ')':
                    end += 1
                arguments = [value.strip('"') for value in tokens[index + 2:end] if value != ',']
                end += 1
                if end < len(tokens) and tokens[end] == '{':
                    group = Group(token, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 1
                else:
                    stack[-1].attributes.setdefault(token, arguments)
                    index = end
            else:
                raise CheckError(f'{path}: {token} {following} not understood')
    except IndexError:
        raise CheckError(f'{path} ends inside a group') from None
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != 'library':
        raise CheckError(f'{path} is not one closed library')
    return root.groups[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == 'pin':
            pins[group.arguments[0]] = group
        elif group.kind == 'bus':
            for member in group.groups:
                if member.kind == 'pin':
                    member.attributes.setdefault('direction', group.attributes.get('direction'))
                    pins[member.arguments[0]] = member
    return pins


def arcs(pin):
    return [(timing.attributes.get('related_pin', ''), timing.attributes.get('timing_type', 'combinational'), timing)
            for timing in pin.groups if timing.kind == 'timing']


def table_values(timing, kind):
    values = []
    for table in timing.groups:
        if table.kind == kind:
            for row in table.attributes.get('values', []):
                values += [float(value) for value in row.split(',')]
    return values


# SDC
def read_sdc(path):
    """Clocks, case values, port delays and ports under set_max_delay of a written SDC."""
    with open(path) as handle:
        text = handle.read().replace('\\\n', ' ')
    clocks = {}
    cases = {}
    delays = collections.defaultdict(list)
    bounded = set()
    uncertain = set()
    for line in text.splitlines():
        line = line.strip()
        if line.startswith('create_clock'):
            match = re.search(r'-name (\S+) -period ([\d.]+).*\[get_ports \{([^}]+)\}\]', line)
            if not match:
                raise CheckError(f'{path}: clock line not understood: {line[:80]}')
            clocks[match.group(1)] = (float(match.group(2)), match.group(3))
        elif line.startswith('set_clock_uncertainty'):
            uncertain.add(line.split()[-1])
        elif line.startswith('set_case_analysis'):
            match = re.fullmatch(r'set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]', line)
            if not match:
                raise CheckError(f'{path}: case analysis not understood: {line[:80]}')
            cases[match.group(2)] = match.group(1)
        elif line.startswith(('set_input_delay', 'set_output_delay')):
            match = re.match(r'set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{([^}]+)\}\](.*)'
                             r'\[get_ports \{([^}]+)\}\]$', line)
            if not match:
                raise CheckError(f'{path}: port delay not understood: {line[:80]}')
            kind, value, clock, options, names = match.groups()
            sides = [side for side in ('min', 'max') if f'-{side}' in options.split()] or ['min', 'max']
            for name in names.split():
                for side in sides:
                    delays[name].append((kind, clock, side, float(value)))
        elif line.startswith('set_max_delay') and '-from' in line:
            bounded.update(re.findall(r'get_ports \{([^}]+)\}', line.split('-from', 1)[1]))
    return clocks, cases, delays, bounded, uncertain


# SPARE CELLS AND REVISION TIES
SPARE_FILE = 'spare_cells.csv'
TIE_FILE = 'revision_ties.csv'
SPARE_PREFIX = 'spare_'
SPARE_MODULE = re.compile(r'(spare_(.+?)_r\d+_c\d+)_\w+$')
TIE_NAME = re.compile(r'u_revision[./]g_bit\[(\d+)\][./]u_(high|low)$')
PHYSICAL_ONLY = ('FILLER', 'DECAP', 'TAPCELL')
TIE_MASTERS = {'high': 'TIEHI', 'low': 'TIELO'}
REVISION_BITS = 8
SPARE_COLUMNS = ['instance', 'master', 'x_um', 'y_um', 'orientation', 'status', 'module', 'area']
TIE_COLUMNS = ['bit', 'value', 'wired', 'read_net', 'loads'] + [
    f'{level}_{item}' for level in ('high', 'low') for item in ('instance', 'master', 'x_um', 'y_um', 'orientation')]


def read_pin_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif macro and words[:1] == ['PIN']:
                pin = words[1]
            elif macro and pin and words[:1] == ['DIRECTION']:
                directions[macro][pin] = words[1].rstrip(';')
            elif words[:1] == ['END'] and len(words) > 1 and words[1] in (pin, macro):
                pin = None if words[1] == pin else pin
                macro = None if words[1] == macro else macro
    if not directions:
        raise CheckError('no pin directions in the cell LEF files')
    return directions


def direction_of(directions, master, pin):
    try:
        return directions[master][pin]
    except KeyError:
        raise CheckError(f'no direction for pin {pin} of {master} in the cell LEF files')


def read_layout_cells(path):
    """Masters of the DEF's cells, places of its spare cells and revision ties, and the nets on the ties."""
    units = None
    masters = {}
    cells = {}
    nets = {}
    placement = re.compile(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')
    connection = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
    section = None
    entry = ''
    net, pins = None, []

    def keep():
        if any(TIE_NAME.search(instance) for instance, _ in pins):
            nets[net] = pins

    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = int(line.split()[3])
                elif line.startswith('COMPONENTS '):
                    section = 'components'
                elif line.startswith('NETS '):
                    section = 'nets'
                continue
            if line.startswith('END '):
                if section == 'nets':
                    keep()
                section = None
                continue
            if section == 'components':
                entry += line
                if ';' not in line:
                    continue
                words = entry.split()
                text, entry = entry, ''
                if len(words) < 3 or words[2].startswith(PHYSICAL_ONLY):
                    continue
                name = words[1].replace('\\', '')
                masters[name] = words[2]
                if name.startswith(SPARE_PREFIX) or TIE_NAME.search(name):
                    match = placement.search(text)
                    status, x, y, orientation = match.groups() if match else ('UNPLACED', 0, 0, '')
                    cells[name] = {'master': words[2], 'x_um': int(x) / units, 'y_um': int(y) / units,
                                   'orientation': orientation, 'status': status}
            elif section == 'nets':
                # A net's pins may run on over further lines, each starting with a bracket.
                if line.startswith('    - '):
                    keep()
                    net, pins = line.split()[1].replace('\\', ''), []
                elif not line.lstrip().startswith('('):
                    continue
                head = re.split(r'\s\+\s|;', line, maxsplit=1)[0]
                pins += [(instance.replace('\\', ''), pin) for instance, pin in connection.findall(head)]
    if units is None or not masters:
        raise CheckError(f'{path} has no UNITS or no COMPONENTS')
    return masters, cells, nets


def read_netlist_cells(path):
    """Masters and pin nets of the netlist's instances, and the nets that leave through a port or an assign."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf'\bmodule\s+{DESIGN}\s*\(', text)
    if not start:
        raise CheckError(f'no module {DESIGN} in {path}')
    body = text[start.end():text.find('endmodule', start.end())]
    leaving = set()
    for high, low, name in re.findall(r'^\s*output\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;', body, re.M):
        leaving.update(bit_names(name, (int(high), int(low)) if high else None))
    leaving.update(source.lstrip('\\') for source in re.findall(r'^\s*assign\s+\S+\s*=\s*(\S+?)\s*;', body, re.M))
    instances = {}
    instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\)\s*;', re.M)
    pin = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
    for master, name, pins in instance.findall(body):
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        instances[name.lstrip('\\')] = (master, {pin_name: net.strip().lstrip('\\') for pin_name, net in pin.findall(pins)})
    return instances, leaving


def tie_pairs(names):
    pairs = collections.defaultdict(dict)
    for name in names:
        match = TIE_NAME.search(name)
        if match:
            pairs[int(match.group(1))][match.group(2)] = name
    return pairs


def layout_wiring(masters, cells, nets, directions):
    """Output net and load count of each revision tie in the DEF."""
    wiring = {}
    for name, cell in cells.items():
        if not TIE_NAME.search(name):
            continue
        if cell['master'] not in directions:
            raise CheckError(f'{cell["master"]} of {name} is not in the cell LEF files')
        outputs = {(name, pin) for pin, kind in directions[cell['master']].items() if kind == 'OUTPUT'}
        net = next((net for net, pins in nets.items() if outputs & set(pins)), '')
        loads = 0
        for instance, pin in nets.get(net, []):
            if instance == 'PIN':
                loads += 1
            elif instance not in masters:
                raise CheckError(f'net {net} reaches {instance}, which is no component')
            elif direction_of(directions, masters[instance], pin) in ('INPUT', 'INOUT'):
                loads += 1
        wiring[name] = (net, loads)
    return wiring


def netlist_wiring(instances, leaving, names, directions):
    """Output net and load count of each named tie in the netlist."""
    drivers = {}
    for name in names:
        if name not in instances:
            continue
        master, pins = instances[name]
        nets = [net for pin, net in pins.items() if direction_of(directions, master, pin) == 'OUTPUT' and net]
        drivers[name] = nets[0] if nets else ''
    loads = collections.Counter()
    wanted = {net for net in drivers.values() if net}
    for instance, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net in wanted and direction_of(directions, master, pin) in ('INPUT', 'INOUT'):
                loads[net] += 1
    for net in wanted & leaving:
        loads[net] += 1
    return {name: (net, loads[net] if net else 0) for name, net in drivers.items()}


def spare_rows(cells):
    rows = []
    for name in sorted(cell for cell in cells if cell.startswith(SPARE_PREFIX)):
        cell = cells[name]
        match = SPARE_MODULE.match(name)
        rows.append([name, cell['master'], f'{cell["x_um"]:.3f}', f'{cell["y_um"]:.3f}', cell['orientation'],
                     cell['status'], match.group(1) if match else '', match.group(2) if match else ''])
    return rows


def tie_rows(cells, layout, netlist):
    """One row a REVISION bit, and the faults of the pairs."""
    rows = []
    faults = []
    pairs = tie_pairs(cells)
    for bit in sorted(pairs):
        pair = pairs[bit]
        row = {'bit': str(bit)}
        wired = []
        read = []
        for level in ('high', 'low'):
            name = pair.get(level)
            if name is None:
                faults.append(f'bit {bit} has no {level} tie')
                row.update({f'{level}_{item}': '' for item in ('instance', 'master', 'x_um', 'y_um', 'orientation')})
                continue
            cell = cells[name]
            if not cell['master'].startswith(TIE_MASTERS[level]):
                faults.append(f'{name} is a {cell["master"]}')
            row.update({f'{level}_instance': name, f'{level}_master': cell['master'], f'{level}_x_um': f'{cell["x_um"]:.3f}',
                        f'{level}_y_um': f'{cell["y_um"]:.3f}', f'{level}_orientation': cell['orientation']})
            net, loads = layout.get(name, ('', 0))
            if loads:
                wired.append((level, net, loads))
            if name not in netlist:
                faults.append(f'{name} is not in the netlist')
            elif netlist[name][1]:
                read.append(level)
        for source, levels in (('DEF', [item[0] for item in wired]), ('netlist', read)):
            if len(levels) != 1:
                faults.append(f'bit {bit} has {"both ties" if levels else "no tie"} wired in the {source}')
        if len(wired) == 1 and len(read) == 1 and wired[0][0] != read[0]:
            faults.append(f'bit {bit} reads the {wired[0][0]} tie in the DEF and the {read[0]} tie in the netlist')
        if len(wired) == 1:
            level, net, loads = wired[0]
            row.update({'value': '1' if level == 'high' else '0', 'wired': level, 'read_net': net, 'loads': str(loads)})
        else:
            row.update({'value': '', 'wired': 'both' if wired else 'none',
                        'read_net': ' '.join(net for _, net, _ in wired), 'loads': str(sum(item[2] for item in wired))})
        rows.append([row[column] for column in TIE_COLUMNS])
    bits = sorted(pairs)
    if bits and bits != list(range(REVISION_BITS)):
        faults.append(f'bits {", ".join(map(str, bits))}, not 0 to {REVISION_BITS - 1}')
    return rows, faults


def revision_value(rows):
    if len(rows) != REVISION_BITS or any(row[1] not in ('0', '1') for row in rows):
        return None
    return sum(int(row[1]) << int(row[0]) for row in rows)


def package_revision(path):
    match = re.search(r"\bMETAL_REVISION\s*=\s*(\d+)'([hdb])([0-9a-fA-F_]+)", open(path).read())
    if not match:
        raise CheckError(f'no METAL_REVISION in {path}')
    return int(match.group(3).replace('_', ''), {'h': 16, 'd': 10, 'b': 2}[match.group(2)])


def read_table(path, columns):
    with open(path, newline='') as handle:
        rows = list(csv.reader(handle))
    if not rows:
        raise CheckError(f'{os.path.basename(path)} is empty')
    if rows[0] != columns:
        raise CheckError(f'{os.path.basename(path)} has columns {",".join(rows[0])[:80]}')
    return rows[1:]


def write_table(path, columns, rows):
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle, lineterminator='\n')
        writer.writerow(columns)
        writer.writerows(rows)


def read_cells_and_ties(def_path, netlist_path, lef_paths):
    directions = read_pin_directions(lef_paths)
    masters, cells, nets = read_layout_cells(def_path)
    layout = layout_wiring(masters, cells, nets, directions)
    instances, leaving = read_netlist_cells(netlist_path)
    netlist = netlist_wiring(instances, leaving, [name for name in cells if TIE_NAME.search(name)], directions)
    spare_masters = {name: master for name, (master, _) in instances.items() if name.startswith(SPARE_PREFIX)}
    return cells, layout, netlist, spare_masters


def differences(listed, found, what):
    missing = [row[0] for row in found if row not in listed]
    extra = [row[0] for row in listed if row not in found]
    faults = []
    if missing:
        faults.append(f'{len(missing)} rows of the layout missing from {what} (first {missing[0]})')
    if extra:
        faults.append(f'{len(extra)} rows of {what} not as laid out (first {extra[0]})')
    return faults


# REPORT
class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0
        self.failed_items = []

    def say(self, line):
        print(line)
        self.lines.append(line)

    def item(self, name, figure, ok):
        self.say(f'{name:<24} {figure} {"PASS" if ok else "FAIL"}')
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failed_items.append(name)


def run_item(report, name, function, *arguments):
    try:
        figure, ok = function(*arguments)
    except (CheckError, OSError, ValueError, KeyError, ImportError) as error:
        figure, ok = f'could not be checked: {error}', False
    report.item(name, figure, ok)


# ITEMS
def check_files(folder, files):
    missing = [name for name in files if not os.path.isfile(os.path.join(folder, name))]
    empty = [name for name in files if name not in missing and os.path.getsize(os.path.join(folder, name)) == 0]
    figure = f'{len(files) - len(missing) - len(empty)} of {len(files)} present and not empty'
    if missing:
        figure += f', missing {", ".join(missing)}'
    if empty:
        figure += f', empty {", ".join(empty)}'
    return figure, not missing and not empty


def check_lef_pins(lef, ports, edges, die):
    size, pins, _, _ = lef
    faults = []
    if size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f'size {size} against the die {die}')
    directions = {'input': 'INPUT', 'output': 'OUTPUT', 'inout': 'INOUT'}
    counts = collections.Counter()
    for bit, direction in ports.items():
        pin = pins.get(bit)
        if pin is None:
            faults.append(f'{bit} has no pin')
            continue
        if pin['direction'] != directions[direction]:
            faults.append(f'{bit} is {pin["direction"]}, not {direction}')
        edge = port_edge(bit, edges)
        if not pin['shapes']:
            faults.append(f'{bit} has no shape')
        for layer, (x0, y0, x1, y1) in pin['shapes']:
            touched = [name for name, ok in (('west', x0 == 0), ('east', x1 == size[0]),
                                             ('south', y0 == 0), ('north', y1 == size[1])) if ok]
            if touched != [edge]:
                faults.append(f'{bit} on {"/".join(touched) or "no edge"}, not {edge}')
            elif layer != EDGE_LAYERS[edge]:
                faults.append(f'{bit} on {layer}, not {EDGE_LAYERS[edge]}')
        counts[edge] += 1
    extra = [name for name, pin in pins.items() if pin['use'] == 'SIGNAL' and name not in ports]
    faults += [f'{name} is no port of the netlist' for name in extra]
    figure = ', '.join(f'{counts[edge]} {edge}' for edge in ('north', 'south', 'west', 'east'))
    figure += f' of {len(ports)} ports, every pin on its edge and layer'
    if faults:
        figure = f'{len(faults)} faults: {"; ".join(faults[:5])}'
    return figure, not faults


def check_lef_supply(lef):
    _, pins, _, shape_counts = lef
    faults = []
    shapes = 0
    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = pins.get(name)
        if pin is None or pin['use'] != use:
            faults.append(f'no {use} pin {name}')
            continue
        layers = {layer for layer, _ in pin['shapes']}
        if layers != {SUPPLY_LAYER}:
            faults.append(f'{name} on {", ".join(sorted(layers)) or "no layer"}')
        shapes += len(pin['shapes'])
    figure = f'VDD and VSS {shapes} straps on {SUPPLY_LAYER}; M8 straps stand as {shape_counts["M8"]} obstructions'
    return (f'{"; ".join(faults)}' if faults else figure), not faults


def check_reserved(lef, def_tracks, period, tech_layers):
    _, _, obstructions, shape_counts = lef
    figures = []
    ok = True
    for layer in ('M6', 'M7'):
        axis, pitch, centres = reserved_places(def_tracks, layer, period)
        width = tech_layers[layer]['width']
        reach = width // 2 + tech_layers[layer]['spacing']
        # Tracks X run upright, so a shape blocks one across its x extent and covers it along y.
        across, along, length = ((0, 2), (1, 3), lef[0][1]) if axis == 'X' else ((1, 3), (0, 2), lef[0][0])
        covered = collections.defaultdict(list)
        longest = 0
        for box in obstructions.get(layer, []):
            low, high = box[across[0]], box[across[1]]
            index = bisect.bisect_right(centres, low - reach)
            while index < len(centres) and centres[index] - reach < high:
                if low < centres[index] + reach:
                    covered[index].append((box[along[0]], box[along[1]]))
                    longest = max(longest, box[along[1]] - box[along[0]])
                index += 1
        blocked = 0
        for spans in covered.values():
            end = None
            for start, stop in sorted(spans):
                if end is None or start > end:
                    blocked += 0 if end is None else end - first
                    first, end = start, stop
                else:
                    end = max(end, stop)
            blocked += end - first
        clear = 1 - blocked / (length * len(centres)) if centres else 0
        free = len(centres) - len(covered)
        layer_ok = clear >= RESERVED_CLEAR and longest <= RESERVED_LONGEST_UM * 1000 and centres
        ok = ok and bool(layer_ok)
        figures.append(f'{layer} {len(centres)} tracks {100 * clear:.2f}% clear, {free} clear end to end, '
                       f'longest shape on one {longest / 1000:.3f} um ({shape_counts[layer]} shapes)')
    return '; '.join(figures), ok


def check_sdc(path, mode, ports, report_budgets):
    expected = MODES[mode]
    clocks, cases, delays, bounded, uncertain = read_sdc(path)
    faults = []
    for name, period in expected['clocks'].items():
        if name not in clocks:
            faults.append(f'no clock {name}')
        elif abs(clocks[name][0] - period) > 0.01:
            faults.append(f'{name} period {clocks[name][0]}, not {period}')
        elif name not in uncertain:
            faults.append(f'{name} has no uncertainty')
    faults += [f'extra clock {name}' for name in clocks if name not in expected['clocks']]
    faults += [f'clock {name} on port {port}' for name, (_, port) in clocks.items() if port != name]
    for name, value in expected['case'].items():
        if cases.get(name) != value:
            faults.append(f'{name} held at {cases.get(name)}, not {value}')
    # A clock port that is idle in this mode, such as pclk in shift, needs no delay.
    clock_ports = {name for other in MODES.values() for name in other['clocks']}
    budgets = collections.defaultdict(set)
    open_ports = []
    for bit, direction in ports.items():
        name = bit.split('[')[0]
        if name in clock_ports or name in cases:
            continue
        entries = delays.get(bit, [])
        kind = 'input' if direction == 'input' else 'output'
        sides = {side for entry_kind, clock, side, _ in entries if entry_kind == kind and clock in clocks}
        if sides == {'min', 'max'}:
            for entry_kind, clock, side, value in entries:
                if side == 'max':
                    budgets[(name, kind, clock)].add(value)
        elif bit in bounded:
            budgets[(name, 'bounded', '')].add(0)
        else:
            open_ports.append(bit)
    if open_ports:
        faults.append(f'{len(open_ports)} ports without min and max delay: {compress(open_ports)}')
    figure = f'clocks {", ".join(f"{name} {clocks[name][0]:g}" for name in sorted(clocks))}; ' \
             f'{sum(1 for bit in ports if bit in delays)} ports with delays'
    for (name, kind, clock), values in sorted(budgets.items()):
        text = 'set_max_delay' if kind == 'bounded' else f'{kind} {clock} max {"/".join(f"{v:g}" for v in sorted(values))}'
        report_budgets.append(f'  {mode:<6} {name:<14} {text}')
    return (f'{len(faults)} faults: {"; ".join(faults[:5])}' if faults else figure), not faults


def check_liberty(path, mode, corner, ports, connected, sdc_path, means):
    library = read_liberty(path)
    faults = []
    name = f'{DESIGN}_{mode}_{corner}'
    if library.arguments[:1] != [name]:
        faults.append(f'library named {library.arguments[:1]}, not {name}')
    if library.attributes.get('time_unit') != '1ps':
        faults.append(f'time unit {library.attributes.get("time_unit")}')
    cells = [group for group in library.groups if group.kind == 'cell']
    if [cell.arguments[0] for cell in cells] != [DESIGN]:
        raise CheckError(f'cells {[cell.arguments[0] for cell in cells]}, not {DESIGN}')
    pins = liberty_pins(cells[0])
    missing = [bit for bit in ports if bit not in pins]
    extra = [pin for pin in pins if pin not in ports]
    wrong = [bit for bit in ports if bit in pins and pins[bit].attributes.get('direction') != ports[bit]]
    if missing or extra or wrong:
        faults.append(f'pins missing {compress(missing)}, extra {compress(extra)}, wrong direction {compress(wrong)}')
    clocks, cases, delays, _, _ = read_sdc(sdc_path)
    clock_of_port = {port: clock for clock, (_, port) in clocks.items()}
    for clock, (_, port) in clocks.items():
        pin = pins.get(port)
        kinds = {kind for _, kind, _ in arcs(pin)} if pin else set()
        if not pin or pin.attributes.get('clock') != 'true' or not {'max_clock_tree_path', 'min_clock_tree_path'} <= kinds:
            faults.append(f'{port} is no clock pin with its tree latency')
    unchecked, untimed, unloaded, counts = [], [], [], collections.Counter()
    rising = []
    for bit, direction in ports.items():
        if bit not in pins or bit in clock_of_port or bit.split('[')[0] in cases:
            continue
        found = arcs(pins[bit])
        kind = 'input' if direction == 'input' else 'output'
        related = {clocks[clock][1] for entry_kind, clock, _, _ in delays.get(bit, [])
                   if entry_kind == kind and clock in clocks}
        for pin_name, timing_type, timing in found:
            counts[timing_type] += 1
            if timing_type in EDGE_TYPES and pin_name in related:
                rising += table_values(timing, 'cell_rise')
        if not related:
            continue
        if kind == 'input':
            setup = any(pin_name in related and timing_type in CHECK_TYPES for pin_name, timing_type, _ in found)
            hold = any(pin_name in related and timing_type in HOLD_TYPES for pin_name, timing_type, _ in found)
            if bit not in connected:
                unloaded.append(bit)
                if found:
                    faults.append(f'{bit} has no load but {len(found)} arcs')
            elif not (setup and hold):
                unchecked.append(bit)
        elif not any(pin_name in related and timing_type in EDGE_TYPES for pin_name, timing_type, _ in found):
            untimed.append(bit)
    if unchecked:
        faults.append(f'{len(unchecked)} inputs without setup and hold to their clock: {compress(unchecked)}')
    if untimed:
        faults.append(f'{len(untimed)} outputs without a clock arc: {compress(untimed)}')
    if not rising:
        faults.append('no clock-to-output delay')
    means[(mode, corner)] = sum(rising) / len(rising) if rising else None
    figure = (f'{len(pins)} pins, {counts["setup_rising"] + counts["recovery_rising"]} setup or recovery, '
              f'{counts["hold_rising"] + counts["removal_rising"]} hold or removal, {counts["rising_edge"]} clock-to-output, '
              f'{counts["combinational"]} through arcs')
    if unloaded:
        figure += f'; no load and no arc: {compress(unloaded)}'
    return (f'{len(faults)} faults: {"; ".join(faults[:4])}' if faults else figure), not faults


def check_corner_order(mode, corners, means):
    values = [means.get((mode, corner)) for corner in corners]
    if None in values:
        raise CheckError('a view of this mode could not be read')
    ordered = all(earlier > later for earlier, later in zip(values, values[1:]))
    figure = 'mean clock-to-output ' + ', '.join(f'{corner} {value:.1f} ps' for corner, value in zip(corners, values))
    return figure + ('' if ordered else ', not slowest first'), ordered


def check_def(design, die, pin_count, ports, lef_size):
    faults = []
    if design != DESIGN:
        faults.append(f'design {design}')
    if (die[2] - die[0], die[3] - die[1]) != lef_size:
        faults.append(f'die {die} against the abstract {lef_size}')
    if pin_count != len(ports) + 2:
        faults.append(f'{pin_count} pins, not {len(ports)} ports and two supplies')
    figure = f'{design}, die {(die[2] - die[0]) / 1000} x {(die[3] - die[1]) / 1000} um, {pin_count} pins'
    return (f'{"; ".join(faults)}' if faults else figure), not faults


def check_spef(path, ports):
    design = None
    units = {}
    names = {}
    listed = set()
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*D_NET'):
                nets += 1
                continue
            if nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == '*DESIGN':
                design = words[1].strip('"')
            elif words[0] in ('*T_UNIT', '*C_UNIT', '*R_UNIT'):
                units[words[0]] = ' '.join(words[1:])
            elif words[0] in ('*NAME_MAP', '*PORTS'):
                section = words[0]
            elif section == '*NAME_MAP' and words[0].startswith('*') and len(words) == 2:
                if words[1] in ports:
                    names[words[0]] = words[1]
            elif section == '*PORTS' and len(words) >= 2:
                listed.add(names.get(words[0], words[0]))
    faults = []
    if design != DESIGN:
        faults.append(f'design {design}')
    if len(units) != 3:
        faults.append('units missing')
    missing = [bit for bit in ports if bit not in listed]
    if missing:
        faults.append(f'ports missing {compress(missing)}')
    if not nets:
        faults.append('no nets')
    figure = f'{design}, {nets} nets, {len(listed)} ports, {", ".join(units.values())}'
    return (f'{"; ".join(faults)}' if faults else figure), not faults


def check_gds(path, die):
    import klayout.db as layout_db
    layout = layout_db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        return f'top cells {tops}', False
    box = layout.top_cell().dbbox()
    size = (round(box.width() * 1000), round(box.height() * 1000))
    ok = size == (die[2] - die[0], die[3] - die[1])
    return f'top cell {DESIGN}, {box.width():.3f} x {box.height():.3f} um', ok


def check_rules(path):
    lines = [line.rstrip() for line in open(path) if line.strip()]
    if not lines:
        raise CheckError('empty report')
    match = re.fullmatch(r'(\d+) passed, (\d+) failed', lines[-1])
    if not match:
        raise CheckError(f'last line is not a count: {lines[-1][:60]}')
    failing = [line.split()[0] for line in lines if line.endswith(' FAIL')]
    ok = int(match.group(1)) > 0 and int(match.group(2)) == 0 and not failing
    return f'{lines[-1]} ({lines[0]})', ok


def check_spare_cells(path, layout):
    cells, _, _, netlist = layout
    found = spare_rows(cells)
    faults = [] if found else [f'no spare cells (no instance named {SPARE_PREFIX}*) in the DEF']
    laid_out = {row[0]: row[1] for row in found}
    missing = sorted(name for name in laid_out if name not in netlist)
    other = sorted(name for name in laid_out if name in netlist and netlist[name] != laid_out[name])
    extra = sorted(name for name in netlist if name not in laid_out)
    for names, text in ((missing, 'of the DEF missing from the netlist'), (other, 'with another master in the netlist'),
                        (extra, 'of the netlist not in the DEF')):
        if names:
            faults.append(f'{len(names)} spare cells {text} (first {names[0]})')
    if os.path.isfile(path):
        listed = read_table(path, SPARE_COLUMNS)
        faults += (['empty list'] if not listed else []) + differences(listed, found, 'the list')
    else:
        faults.append(f'no {SPARE_FILE}')
    masters = collections.Counter(row[1] for row in found)
    fixed = sum(1 for row in found if row[5] == 'FIXED')
    figure = (f'{len(found)} spare cells in {len({row[6] for row in found})} modules over '
              f'{len({row[7] for row in found})} areas, {len(masters)} masters, {fixed} fixed, '
              f'the same {len(laid_out) - len(missing) - len(other)} in the netlist')
    return ('; '.join(faults) if faults else figure), not faults


def check_revision_ties(path, layout, package):
    cells, layout_nets, netlist_nets, _ = layout
    found, faults = tie_rows(cells, layout_nets, netlist_nets)
    if os.path.isfile(path):
        faults += differences(read_table(path, TIE_COLUMNS), found, 'the table')
    else:
        faults.append(f'no {TIE_FILE}')
    value = revision_value(found)
    expected = package_revision(package)
    if value is not None and value != expected:
        faults.append(f"REVISION 8'h{value:02x} in the layout, METAL_REVISION 8'h{expected:02x} in the RTL")
    if not found:
        faults.insert(0, 'no revision tie pairs in the DEF')
    figure = (f"REVISION 8'h{value:02x} from {len(found)} tie pairs, one tie wired in each, the DEF and netlist "
              f"agreeing, as METAL_REVISION" if value is not None else '')
    return ('; '.join(faults[:4]) + (f' and {len(faults) - 4} more' if len(faults) > 4 else '')
            if faults else figure), not faults


# CHECK
def check(arguments, paths=None):
    """Runs every item; paths maps a file name to a stand-in, for the self-test."""
    folder = arguments.folder
    paths = paths or {}

    def path_of(name):
        return paths.get(name, os.path.join(folder, name))

    report = Report()
    budgets = []
    files = view_files(arguments.modes, arguments.corners)
    unknown = [mode for mode in arguments.modes if mode not in MODES]
    report.say(f'hand-off views in {folder}')
    run_item(report, 'modes', lambda: (f'{", ".join(arguments.modes)}' + (f', unknown {unknown}' if unknown else ''),
                                      not unknown and bool(arguments.modes)))
    run_item(report, 'files', check_files, folder, [name for name in files if name not in paths])

    state = {}

    def netlist():
        state['ports'], state['connected'] = read_netlist(path_of(f'{DESIGN}.v'))
        inputs = sum(1 for direction in state['ports'].values() if direction == 'input')
        quiet = [bit for bit, direction in state['ports'].items() if direction == 'input' and bit not in state['connected']]
        return (f'{len(state["ports"])} port bits, {inputs} inputs, {len(state["ports"]) - inputs} outputs; '
                f'{len(quiet)} inputs without load'), bool(state['ports'])

    run_item(report, 'netlist', netlist)
    ports = state.get('ports', {})
    connected = state.get('connected', set())

    def layout_inputs():
        state['def'] = read_def(path_of(f'{DESIGN}.def'))
        state['lef'] = read_lef(path_of(f'{DESIGN}.lef'))
        state['edges'] = read_interface(arguments.interface)
        settings = open(arguments.floorplan).read()
        match = re.search(r'^set reserved_period (\d+)', settings, re.M)
        if not match:
            raise CheckError(f'no reserved_period in {arguments.floorplan}')
        state['period'] = int(match.group(1))
        state['tech'] = read_tech_layers(arguments.tech_lef, ('M6', 'M7'))
        design, die, tracks, pin_count = state['def']
        return check_def(design, die, pin_count, ports, state['lef'][0])

    run_item(report, 'def', layout_inputs)
    if 'lef' in state and 'def' in state and ports:
        die = state['def'][1]
        run_item(report, 'lef pins', check_lef_pins, state['lef'], ports, state['edges'], die)
        run_item(report, 'lef supply', check_lef_supply, state['lef'])
        run_item(report, 'lef reserved tracks', check_reserved, state['lef'], state['def'][2], state['period'], state['tech'])
        run_item(report, 'gds', check_gds, path_of(f'{DESIGN}.gds'), die)
    else:
        for name in ('lef pins', 'lef supply', 'lef reserved tracks', 'gds'):
            report.item(name, 'could not be checked: the netlist, DEF or abstract was not read', False)
    run_item(report, 'spef', check_spef, path_of(f'{DESIGN}.spef'), set(ports))
    means = {}
    for mode in arguments.modes:
        if mode not in MODES or not ports:
            report.item(f'sdc {mode}', 'could not be checked: unknown mode or no netlist', False)
            continue
        sdc_path = path_of(f'{DESIGN}_{mode}.sdc')
        run_item(report, f'sdc {mode}', check_sdc, sdc_path, mode, ports, budgets)
        for corner in arguments.corners:
            run_item(report, f'liberty {mode} {corner}', check_liberty, path_of(f'{DESIGN}_{mode}_{corner}.lib'),
                     mode, corner, ports, connected, sdc_path, means)
        run_item(report, f'liberty {mode} corners', check_corner_order, mode, arguments.corners, means)
    run_item(report, 'rule report', check_rules, path_of('rule_report.txt'))

    def spares_and_ties():
        if 'cells' not in state:
            try:
                state['cells'] = read_cells_and_ties(path_of(f'{DESIGN}.def'), path_of(f'{DESIGN}.v'), arguments.cell_lef)
            except (CheckError, OSError, ValueError, KeyError) as error:
                state['cells'] = error
        if isinstance(state['cells'], Exception):
            raise state['cells']
        return state['cells']

    run_item(report, 'spare cells', lambda: check_spare_cells(path_of(SPARE_FILE), spares_and_ties()))
    run_item(report, 'revision ties', lambda: check_revision_ties(path_of(TIE_FILE), spares_and_ties(),
                                                                  arguments.package))
    if budgets:
        report.say('port budgets (ps) by mode and port, as written')
        for line in budgets:
            report.say(line)
    report.say(f'{report.passed} passed, {report.failed} failed')
    return report


def command_check(arguments):
    stand_ins = dict(item.split('=', 1) for item in arguments.stand_in)
    report = check(arguments, stand_ins)
    if arguments.report:
        with open(arguments.report, 'w') as handle:
            handle.write('\n'.join(report.lines) + '\n')
    return 1 if report.failed else 0


# LISTS
def command_lists(arguments):
    """Writes the spare cell list and the revision tie table from the hand-off DEF and netlist."""
    folder = arguments.folder
    targets = [os.path.join(folder, name) for name in (SPARE_FILE, TIE_FILE)]
    for target in targets:
        if os.path.exists(target):
            os.remove(target)
    try:
        cells, layout, netlist, _ = read_cells_and_ties(os.path.join(folder, f'{DESIGN}.def'),
                                                        os.path.join(folder, f'{DESIGN}.v'), arguments.cell_lef)
    except (CheckError, OSError) as error:
        print(f'lists not written: {error}')
        return 1
    spares = spare_rows(cells)
    ties, faults = tie_rows(cells, layout, netlist)
    if not spares:
        print(f'lists not written: no spare cells (no instance named {SPARE_PREFIX}*) in {DESIGN}.def')
    if not ties:
        print(f'lists not written: no revision tie pairs (u_apb_regs.u_revision.g_bit[i].u_high and u_low) '
              f'in {DESIGN}.def')
    if not spares or not ties:
        return 1
    write_table(targets[0], SPARE_COLUMNS, spares)
    write_table(targets[1], TIE_COLUMNS, ties)
    masters = collections.Counter(row[1] for row in spares)
    print(f'{SPARE_FILE}: {len(spares)} spare cells in {len({row[6] for row in spares})} modules, '
          + ', '.join(f'{count} {master}' for master, count in sorted(masters.items())))
    value = revision_value(ties)
    print(f'{TIE_FILE}: {len(ties)} bits, ' + (f"REVISION 8'h{value:02x}" if value is not None else 'no value'))
    # The table is written as found, so that a bad pair can be read there; the view check fails on it.
    for fault in faults:
        print(f'revision ties: {fault}')
    return 0


# SELF-TEST
def rewrite(source, target, change):
    with open(source) as reader, open(target, 'w') as writer:
        for line in reader:
            writer.write(change(line))


def command_selftest(arguments):
    """Each bad copy of one view must fail the check of that view and no other."""
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    folder = arguments.folder
    mode = arguments.modes[0]
    corner = arguments.corners[0]
    lef = os.path.join(folder, f'{DESIGN}.lef')

    def grown_obstructions(line, state={'obstruction': False, 'layer': None}):
        words = line.split()
        if words[:1] == ['OBS']:
            state['obstruction'] = True
        elif words[:1] == ['LAYER']:
            state['layer'] = words[1]
        if state['obstruction'] and state['layer'] in ('M6', 'M7') and words[:1] == ['RECT']:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            return f'     RECT  {x0 - 0.032:.3f} {y0 - 0.032:.3f} {x1 + 0.032:.3f} {y1 + 0.032:.3f} ;\n'
        return line

    def moved_pin(line, state={'pin': None}):
        words = line.split()
        if words[:1] == ['PIN']:
            state['pin'] = words[1]
        if state['pin'] == 'mask_tdata[0]' and words[:1] == ['RECT']:
            return '        RECT  0 100 0.084 100.024 ;\n'
        return line

    def supply_on_m8(line, state={'pin': None}):
        words = line.split()
        if words[:1] == ['PIN']:
            state['pin'] = words[1]
        if state['pin'] == 'VSS' and words[:2] == ['LAYER', 'M9']:
            return line.replace('M9', 'M8')
        return line

    def lost_setup(line, state={'pin': None, 'skip': 0}):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            state['pin'] = match.group(1)
        if state['pin'] == 'feat_tvalid' and 'setup_rising' in line:
            return line.replace('setup_rising', 'min_pulse_width')
        return line

    def lost_clock(line):
        return '' if 'pclk' in line and mode == 'func' else line

    def failed_rule(line):
        return line.replace(' PASS', ' FAIL').replace(' 0 failed', ' 1 failed')

    sdc = f'{DESIGN}_{mode}.sdc'
    lib = f'{DESIGN}_{mode}_{corner}.lib'
    cases = [
        ('obstructions grown over the reserved tracks', f'{DESIGN}.lef', grown_obstructions, 'lef reserved tracks'),
        ('mask_tdata[0] moved to the west edge', f'{DESIGN}.lef', moved_pin, 'lef pins'),
        ('VSS pins on M8', f'{DESIGN}.lef', supply_on_m8, 'lef supply'),
        ('feat_tvalid without its setup arc', lib, lost_setup, f'liberty {mode} {corner}'),
        ('pclk left out of the func constraints', sdc, lost_clock, f'sdc {mode}'),
        ('a failed rule', 'rule_report.txt', failed_rule, 'rule report'),
    ]
    failures = 0
    for title, name, change, item in cases:
        target = os.path.join(work, name)
        rewrite(os.path.join(folder, name), target, change)
        print(f'== {title}')
        report = check(arguments, paths={name: target})
        caught = report.failed_items == [item]
        print(f'{"caught" if caught else "MISSED"}: {title}, failing {", ".join(report.failed_items) or "nothing"}')
        failures += not caught
        os.remove(target)
    print(f'{len(cases) - failures} passed, {failures} failed')
    return 1 if failures else 0


# MANIFEST
DESCRIPTIONS = [
    (f'{DESIGN}.odb', 'routed and filled database'),
    (f'{DESIGN}.def', 'routed layout as DEF'),
    (f'{DESIGN}.gds', 'layout stream, SRAMs as empty cells'),
    (f'{DESIGN}.lef', 'abstract: signal pins on M4 and M5, supply pins on M9, obstructions as drawn'),
    (f'{DESIGN}.v', 'routed netlist without fillers'),
    (f'{DESIGN}.spef', 'parasitics of the one extraction corner'),
    (f'{DESIGN}_*.sdc', 'constraints of the mode as written by the timer'),
    (f'{DESIGN}_*_*.lib', 'timing model of the mode at the corner'),
    ('rule_report.txt', 'product rules on the routed layout'),
    (SPARE_FILE, 'spare cells: instance, master, lower left corner (um), orientation, status, module and area'),
    (TIE_FILE, 'revision tie pairs by bit: the wired tie, its net and the bit value, both ties and their places'),
    ('view_check.txt', 'checks of these views'),
]


def describe(name):
    for pattern, text in DESCRIPTIONS:
        if fnmatch.fnmatch(name, pattern):
            match = re.fullmatch(rf'{DESIGN}_(\w+?)_(\w+)\.lib', name)
            if match:
                return f'{text} ({match.group(1)}, {CORNER_CODES.get(match.group(2), match.group(2))})'
            match = re.fullmatch(rf'{DESIGN}_(\w+)\.sdc', name)
            return f'{text} ({match.group(1)})' if match else text
    return ''


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 22), b''):
            digest.update(block)
    return digest.hexdigest()


def git_commit():
    commit = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True, check=True).stdout
    return commit + ('-dirty' if status.strip() else '')


def command_manifest(arguments):
    folder = arguments.folder
    files = view_files(arguments.modes, arguments.corners) + ['view_check.txt']
    missing = [name for name in files if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        print(f'manifest not written, missing {", ".join(missing)}')
        return 1
    check_lines = open(os.path.join(folder, 'view_check.txt')).read().splitlines()
    if not check_lines or not re.fullmatch(r'\d+ passed, 0 failed', check_lines[-1]):
        print('manifest not written: the view check did not pass')
        return 1
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(arguments.database), datetime.timezone.utc)
    run = os.path.basename(os.path.normpath(arguments.build))
    reserved = next((line for line in check_lines if line.startswith('lef reserved tracks')), '')
    reserved = re.sub(r'^lef reserved tracks\s+|\s+PASS$', '', reserved)

    def figure(item):
        line = next((line for line in check_lines if line.startswith(item + ' ')), '')
        return re.sub(rf'^{item}\s+|\s+PASS$', '', line)

    rows = []
    for name in files:
        path = os.path.join(folder, name)
        rows.append((name, os.path.getsize(path), sha256(path), describe(name)))
    lines = [
        f'{DESIGN} hand-off',
        '=' * len(f'{DESIGN} hand-off'),
        '',
        f'These are the views of the routed block for the SoC top, from run {run}.',
        '',
        f':Commit: {git_commit()}',
        f':Run: {run}, database {os.path.basename(arguments.database)} of {stamp:%Y-%m-%d %H:%M:%S} UTC',
        f':Checks: {check_lines[-1]} (view_check.txt)',
        '',
        '.. list-table::',
        '   :header-rows: 1',
        '',
        '   * - File',
        '     - Bytes',
        '     - SHA-256',
        '     - Contents',
    ]
    for name, size, digest, text in rows:
        lines += [f'   * - ``{name}``', f'     - {size}', f'     - ``{digest}``', f'     - {text}']
    lines += [
        '',
        'Notes',
        '-----',
        '',
        '* The platform has one set of extraction rules, so there is one extraction corner. Its SPEF serves SS, TT',
        '  and FF alike.',
        '* The SRAM macros have a typical Liberty view only. Every model takes their arcs from it, so macro arcs at',
        '  SS and FF are estimates, which carry the 10% macro derate of the constraints.',
        '* The timing models and constraints leave out the drivers of the inputs, which the top times itself. The',
        '  2 fF output load stays in the constraints.',
        '* The port delays count from the mean clock arrival at the registers. Each names a register clock pin',
        '  (-reference_pin) chosen on the extracted tree at SS, TT and FF, so they apply with the routed netlist.',
        '* Each model comes from a session of its own with one corner and one mode loaded.',
        '* Inputs that drive no cell (see view_check.txt) have no arc in any model.',
        f'* The abstract keeps the drawn shapes (bloat factor 0), so the reserved M6 and M7 tracks stay visible: {reserved}.',
        f'* ``{SPARE_FILE}`` lists every spare cell of the base layers: {figure("spare cells")}.',
        f'* ``{TIE_FILE}`` gives the REVISION field of the ID register as laid out, one row a bit: '
        f'{figure("revision ties")}. A metal-only change moves the read wire of a bit to the other tie of its pair.',
        '',
    ]
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'manifest {arguments.output}: {len(rows)} files, {sum(row[1] for row in rows)} bytes')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Checks the hand-off views and writes their manifest.')
    commands = parser.add_subparsers(dest='command', required=True)
    for name in ('check', 'selftest', 'manifest', 'lists'):
        command = commands.add_parser(name)
        command.add_argument('folder')
        command.add_argument('--modes', nargs='+', default=['func', 'shift'])
        command.add_argument('--corners', nargs='+', default=['slow', 'typical', 'fast'])
        if name in ('check', 'selftest', 'lists'):
            command.add_argument('--cell-lef', nargs='+', required=True)
        if name in ('check', 'selftest'):
            command.add_argument('--tech-lef', required=True)
            command.add_argument('--interface', default='doc/interface.rst')
            command.add_argument('--floorplan', default='flow/settings/floorplan.tcl')
            command.add_argument('--package', default='rtl/penticton_pkg.sv')
        if name == 'check':
            command.add_argument('--report')
            command.add_argument('--stand-in', action='append', default=[], metavar='NAME=PATH',
                                 help='read PATH in place of the view NAME')
        if name == 'selftest':
            command.add_argument('--work', required=True)
        if name == 'manifest':
            command.add_argument('--build', required=True)
            command.add_argument('--database', required=True)
            command.add_argument('--output', required=True)
    arguments = parser.parse_args()
    handler = {'check': command_check, 'selftest': command_selftest, 'manifest': command_manifest,
               'lists': command_lists}
    return handler[arguments.command](arguments)


if __name__ == '__main__':
    sys.exit(main())
