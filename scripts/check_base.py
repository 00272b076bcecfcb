import argparse
import re
import sys
from collections import Counter

# Mask layers from the lowest one that the router may draw upwards. Everything below the chosen
# layer belongs to the base.
ROUTED_STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
                "M8", "V8", "M9", "V9", "Pad"]
# Layers that carry no mask.
ANNOTATION = {"TEXT"}


class Report:
    def __init__(self, path):
        self.lines = []
        self.failures = 0
        self.path = path

    def line(self, part, figure, ok):
        text = f"{part:<18} {figure} {'PASS' if ok else 'FAIL'}"
        print(text, flush=True)
        self.lines.append(text)
        if not ok:
            self.failures += 1

    def close(self):
        summary = f"{len(self.lines) - self.failures} passed, {self.failures} failed"
        print(summary)
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines + [summary]) + "\n")
        return 1 if self.failures else 0


def shown(names, count=5):
    names = sorted(names)
    text = ", ".join(names[:count])
    if len(names) > count:
        text += f", {len(names) - count} more"
    return f" ({text})" if names else ""


# DEF
def def_sections(path, wanted):
    """Statements of the named sections, each joined onto one line, keyed by section and name."""
    sections = {name: {} for name in wanted}
    section = None
    statement = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                word = text.split(" ", 1)[0]
                if word in wanted and text.endswith(";"):
                    section = word
                continue
            if text.startswith("END ") and statement is None:
                if text.split()[1] != section:
                    raise ValueError(f"{path}: {text} inside {section}")
                section = None
                continue
            if statement is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    raise ValueError(f"{path}: unexpected line in {section}: {text[:60]}")
                statement = [text]
            else:
                statement.append(text)
            if text.endswith(";"):
                joined = " ".join(statement)
                name = joined.split()[1]
                if name in sections[section]:
                    raise ValueError(f"{path}: {section} holds {name} twice")
                sections[section][name] = joined
                statement = None
    if section is not None or statement is not None:
        raise ValueError(f"{path}: ends inside {section}")
    for name in wanted:
        if not sections[name]:
            raise ValueError(f"{path}: no {name} section")
    return sections


PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def placement(statement):
    words = statement.split()
    found = PLACEMENT.search(statement)
    where = (found.group(2), found.group(3), found.group(4)) if found else ("unplaced",)
    return words[2], where


def check_instances(report, base, eco):
    base_cells = {name: placement(text) for name, text in base["COMPONENTS"].items()}
    eco_cells = {name: placement(text) for name, text in eco["COMPONENTS"].items()}
    added = set(eco_cells) - set(base_cells)
    removed = set(base_cells) - set(eco_cells)
    kept = set(base_cells) & set(eco_cells)
    moved = [name for name in kept if base_cells[name][1] != eco_cells[name][1]]
    swapped = [name for name in kept if base_cells[name][0] != eco_cells[name][0]]
    pins = [name for name in set(base["PINS"]) | set(eco["PINS"])
            if base["PINS"].get(name) != eco["PINS"].get(name)]
    figure = (f"{len(base_cells)} instances: {len(added)} added{shown(added)}, {len(removed)} removed{shown(removed)}, "
              f"{len(moved)} moved or turned{shown(moved)}, {len(swapped)} with another master{shown(swapped)}; "
              f"{len(pins)} of {len(base['PINS'])} top-level pins changed{shown(pins)}")
    report.line("instances", figure, not (added or removed or moved or swapped or pins))


# A changed net may differ in both sections; every other net must be written exactly as in the base.
def check_wiring(report, base, eco, changed):
    differing = set()
    for section in ("NETS", "SPECIALNETS"):
        for name in set(base[section]) | set(eco[section]):
            if base[section].get(name) != eco[section].get(name):
                differing.add((section, name))
    unknown = [name for name in changed if name not in base["NETS"] and name not in eco["NETS"]]
    others = sorted(f"{name} ({section.lower()})" if section != "NETS" else name
                    for section, name in differing if name not in changed)
    rewired = len({name for section, name in differing if name in changed})
    total = len(set(base["NETS"]) | set(base["SPECIALNETS"]))
    report.line("wiring", f"{len(others)} of {total - len(changed)} nets outside the changed list differ from the base"
                f"{shown(others)}; {rewired} of {len(changed)} changed nets rewired"
                f"{'; not in either DEF: ' + ', '.join(sorted(unknown)) if unknown else ''}",
                not others and not unknown)


# GDS
def frozen_layers(layer_properties, lowest):
    """Layer numbers of the map below the lowest routed layer, with their names."""
    text = open(layer_properties).read()
    entries = re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+(?:\s\S+)*?)\s+\w+\s*</name>", text)
    if not entries:
        raise ValueError(f"{layer_properties}: no layers")
    names = {}
    for number, _, name in entries:
        names.setdefault(int(number), name)
    if lowest not in ROUTED_STACK:
        raise ValueError(f"{lowest} is no layer of the routing stack")
    allowed = set(ROUTED_STACK[ROUTED_STACK.index(lowest):])
    routed = {number for number, name in names.items() if name in allowed}
    if lowest not in {names[number] for number in routed}:
        raise ValueError(f"{layer_properties}: no layer named {lowest}")
    frozen = {number: name for number, name in names.items() if number not in routed and name not in ANNOTATION}
    return frozen, routed | {number for number, name in names.items() if name in ANNOTATION}


def shape_key(shape):
    if shape.is_text():
        return None
    return str(shape.box) if shape.is_box() else str(shape.polygon)


def signature(instance):
    return (instance.cell.name, str(instance.cplx_trans), instance.is_regular_array(),
            str(instance.a), str(instance.b), instance.na, instance.nb)


class Hierarchy:
    """Frozen content of one layout, cell by cell."""

    def __init__(self, kdb, path, skipped):
        self.layout = kdb.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer not in skipped:
                self.layers[(info.layer, info.datatype)] = index
        self.own = {}
        self.children = {}
        self.relevant = {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            shapes = {}
            for key, index in self.layers.items():
                found = sorted(filter(None, (shape_key(shape) for shape in cell.shapes(index).each())))
                if found:
                    shapes[key] = found
            self.own[cell.name] = shapes
            names = {self.layout.cell(index).name for index in cell.each_child_cell()}
            self.relevant[cell.name] = set(shapes).union(*(self.relevant[name] for name in names))
            if cell.cell_index() != self.top.cell_index():
                self.children[cell.name] = Counter(signature(instance) for instance in cell.each_inst()
                                                   if self.relevant[instance.cell.name])
        self.placed = [(signature(instance), instance) for instance in self.top.each_inst()
                       if self.relevant[instance.cell.name]]
        self.counts = Counter(placed for placed, _ in self.placed)


def check_layers(report, base_gds, eco_gds, layer_properties, lowest):
    import klayout.db as kdb

    frozen, skipped = frozen_layers(layer_properties, lowest)
    base = Hierarchy(kdb, base_gds, skipped)
    eco = Hierarchy(kdb, eco_gds, skipped)
    if base.top.name != eco.top.name:
        raise ValueError(f"top cells differ: {base.top.name} and {eco.top.name}")
    top = base.top.name
    keys = sorted(set(base.layers) | set(eco.layers))

    # A cell below the top whose own frozen shapes or placements differ counts wherever it stands.
    changed_cells = {name for name in set(base.own) & set(eco.own)
                     if name != top and (base.own[name] != eco.own[name] or base.children[name] != eco.children[name])}

    # Where a placement or a shape of the top differs, both layouts are flattened over its box
    # and compared there; elsewhere they are equal by construction.
    boxes = {key: kdb.Region() for key in keys}
    for hierarchy, other in ((base, eco), (eco, base)):
        for placed, instance in hierarchy.placed:
            name = placed[0]
            if name in changed_cells or hierarchy.counts[placed] > other.counts[placed]:
                for key in hierarchy.relevant[name]:
                    boxes[key].insert(instance.bbox())
        for key, index in hierarchy.layers.items():
            own = Counter(hierarchy.own[top].get(key, []))
            other_own = Counter(other.own[top].get(key, []))
            if own != other_own:
                for shape in hierarchy.top.shapes(index).each():
                    if shape_key(shape) and own[shape_key(shape)] > other_own[shape_key(shape)]:
                        boxes[key].insert(shape.bbox())

    # Each layer is flattened only inside its own boxes.
    counts = {}
    places = 0
    for key in keys:
        if boxes[key].is_empty():
            counts[key] = 0
            continue
        area = boxes[key].merged()
        places += area.count()
        regions = []
        for hierarchy in (base, eco):
            region = kdb.Region()
            if key in hierarchy.layers:
                region = kdb.Region(kdb.RecursiveShapeIterator(
                    hierarchy.layout, hierarchy.top, hierarchy.layers[key], area, True))
            regions.append(region & area)
        counts[key] = (regions[0] ^ regions[1]).merged().count()

    def label(key):
        return f"{frozen.get(key[0], 'unmapped')} ({key[0]}/{key[1]})"

    failing = [key for key in keys if counts[key]]
    figure = ", ".join(f"{counts[key]} shape{'s' if counts[key] > 1 else ''} on {label(key)}" for key in failing)
    report.line("frozen layers", f"XOR of {len(keys)} layers below {lowest} over {len(base.placed)} placements, "
                f"at {places} places that differ: {figure or '0 shapes'}; per layer "
                + ", ".join(f"{label(key)} {counts[key]}" for key in keys), not failing)


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO layout with the base that it was made from.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--changed-nets", required=True, help="file with one net name a line")
    parser.add_argument("--base-gds")
    parser.add_argument("--eco-gds")
    parser.add_argument("--layer-properties", help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--lowest-routed", required=True, help="lowest layer that the router may change")
    parser.add_argument("--parts", default="instances,layers,wiring", help="any of instances, layers, wiring")
    parser.add_argument("--report")
    args = parser.parse_args()
    parts = args.parts.split(",")
    report = Report(args.report)

    known = {"instances", "layers", "wiring"}
    if not parts or set(parts) - known:
        report.line("parts", f"unknown part in {args.parts}", False)
        return report.close()
    print(f"lowest layer that the router may change: {args.lowest_routed}; below it every layer must equal the base")

    base = eco = changed = None
    if set(parts) - {"layers"}:
        try:
            changed = set(open(args.changed_nets).read().split())
            wanted = ["COMPONENTS", "PINS"] + (["SPECIALNETS", "NETS"] if "wiring" in parts else [])
            base = def_sections(args.base_def, wanted)
            eco = def_sections(args.eco_def, wanted)
        except (OSError, ValueError) as error:
            unread = f"could not be read: {error}"
            base = None

    for part in parts:
        name = {"layers": "frozen layers"}.get(part, part)
        try:
            if part == "layers":
                if not (args.base_gds and args.eco_gds and args.layer_properties):
                    raise ValueError("needs --base-gds, --eco-gds and --layer-properties")
                check_layers(report, args.base_gds, args.eco_gds, args.layer_properties, args.lowest_routed)
            elif base is None:
                report.line(name, unread, False)
            elif part == "wiring":
                check_wiring(report, base, eco, changed)
            else:
                check_instances(report, base, eco)
        except Exception as error:
            report.line(name, f"could not be measured: {error}", False)

    return report.close()


if __name__ == "__main__":
    sys.exit(main())
