#!/usr/bin/env python3
import argparse
import re
import sys

TRACK_PITCH = 0.064
TRACK_FIRST = 0.016
RESERVED_PERIOD = 4

NET_START = re.compile(r"^\s+- (\S+)")
NET_USE = re.compile(r"\+ USE (\w+)")
NET_RULE = re.compile(r" \+ NONDEFAULTRULE \S+")
SEGMENT = re.compile(r"^(\s+(?:NEW|\+ ROUTED) )(M\d) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*$")
COMPONENT = re.compile(r"^(\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;.*)$")

# Trunk nets of clk carry the trunk rule; their names follow the tree builder and the always-on
# branch's own buffer, so they are found by the rule.
TRUNK_RULE = re.compile(r" \+ NONDEFAULTRULE clock_trunk\b")


class Edit:
    """One change to a DEF, made while the file streams through."""

    done = False
    what = ""

    def __init__(self, units):
        self.units = units
        self.net = None
        self.use = None
        self.trunk = False

    def follow(self, text):
        start = NET_START.match(text)
        if start:
            self.net = start.group(1)
            self.use = None
            self.trunk = False
        use = NET_USE.search(text)
        if use:
            self.use = use.group(1)
        if TRUNK_RULE.search(text):
            self.trunk = True

    def line(self, text, section):
        return text


class SignalOnReserved(Edit):
    """A horizontal M6 wire of a signal net moves onto the nearest reserved place."""

    def line(self, text, section):
        if section != "NETS":
            return text
        self.follow(text)
        segment = SEGMENT.match(text)
        if self.use != "SIGNAL" or not segment or segment.group(2) != "M6":
            return text
        if segment.group(5) == "*" or segment.group(6) != "*":
            return text
        x0, y, x1 = int(segment.group(3)), int(segment.group(4)), int(segment.group(5))
        if abs(x1 - x0) < self.units:
            return text
        pitch = round(TRACK_PITCH * self.units)
        step = pitch * RESERVED_PERIOD
        first = round(TRACK_FIRST * self.units) + pitch * (RESERVED_PERIOD - 1)
        reserved = first + round((y - first) / step) * step
        self.done = True
        self.what = f"{self.net} M6 ( {x0} {y} ) ( {x1} * ) moved to y {reserved}"
        return f"{segment.group(1)}M6 ( {x0} {reserved} ) ( {x1} * )\n"


class TrunkOnM4(Edit):
    """A long M6 or M7 wire of a clk trunk net moves to M4, far from every pin."""

    def line(self, text, section):
        if section != "NETS":
            return text
        self.follow(text)
        segment = SEGMENT.match(text)
        if not (self.net and self.trunk and segment):
            return text
        if segment.group(2) not in ("M6", "M7"):
            return text
        x0, y0 = int(segment.group(3)), int(segment.group(4))
        x1 = x0 if segment.group(5) == "*" else int(segment.group(5))
        y1 = y0 if segment.group(6) == "*" else int(segment.group(6))
        if abs(x1 - x0) + abs(y1 - y0) < 20 * self.units:
            return text
        self.done = True
        self.what = f"{self.net} {segment.group(2)} ( {x0} {y0} ) to ( {x1} {y1} ) moved to M4"
        return text.replace(f" {segment.group(2)} (", " M4 (", 1)


class TrunkWithoutRule(Edit):
    """The first clk trunk net loses its non-default rule."""

    def line(self, text, section):
        if section != "NETS":
            return text
        self.follow(text)
        if not (self.net and TRUNK_RULE.search(text)):
            return text
        self.done = True
        self.what = f"{self.net} has no non-default rule"
        return NET_RULE.sub("", text, count=1)


class PaddedCellAbutting(Edit):
    """A scan flop moves right until it touches the next cell of its row."""

    def __init__(self, units, name, x):
        super().__init__(units)
        self.name = name
        self.x = x

    def line(self, text, section):
        if section != "COMPONENTS":
            return text
        component = COMPONENT.match(text)
        if not component or component.group(2) != self.name:
            return text
        self.done = True
        return f"{component.group(1)}{self.x} {component.group(5)}{component.group(6)}\n"


def lef_widths(paths):
    widths = {}
    for path in paths:
        macro = None
        with open(path) as reader:
            for text in reader:
                words = text.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    widths[macro] = float(words[1])
    return widths


def read_units(source):
    with open(source) as reader:
        for text in reader:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", text)
            if found:
                return int(found.group(1))
            if text.startswith("COMPONENTS"):
                break
    sys.exit(f"cannot make the bad layout: no UNITS in {source}")


def abutting_target(source, widths, units):
    """The first scan flop with a gap on its right, and the x that closes the gap."""
    rows = {}
    with open(source) as reader:
        section = False
        for text in reader:
            if text.startswith("COMPONENTS"):
                section = True
            elif text.startswith("END COMPONENTS"):
                break
            elif section:
                component = COMPONENT.match(text)
                if component and not component.group(3).startswith("FILLER"):
                    name, master = component.group(2), component.group(3)
                    rows.setdefault(int(component.group(5)), []).append((int(component.group(4)), name, master))
    for row in rows.values():
        row.sort()
        for (x, name, master), (next_x, next_name, _) in zip(row, row[1:]):
            if not master.startswith("SDFH"):
                continue
            if master not in widths:
                sys.exit(f"cannot make the bad layout: {master} of {name} is in no --lef")
            width = round(widths[master] * units)
            if next_x - (x + width) > 0:
                return name, next_x - width, next_name
    sys.exit("cannot make the bad layout: no scan flop with a gap on its right")


def copy(source, target, edit):
    section = ""
    with open(source) as reader, open(target, "w") as writer:
        for text in reader:
            if not text.startswith(" ") and text.strip():
                word = text.split(None, 1)[0]
                if word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = word
                elif word == "END":
                    section = ""
            if not edit.done:
                text = edit.line(text, section)
            writer.write(text)
    if not edit.done:
        sys.exit(f"cannot make the bad layout: {edit.__doc__.strip()} found nothing to change")


KINDS = ("reserved", "trunk-layer", "trunk-rule", "padding")

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=KINDS)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cell widths of padding")
    options = parser.parse_args()
    units = read_units(options.source)
    if options.kind == "reserved":
        edit = SignalOnReserved(units)
    elif options.kind == "trunk-layer":
        edit = TrunkOnM4(units)
    elif options.kind == "trunk-rule":
        edit = TrunkWithoutRule(units)
    else:
        if not options.lef:
            sys.exit("cannot make the bad layout: padding needs --lef")
        name, x, neighbour = abutting_target(options.source, lef_widths(options.lef), units)
        edit = PaddedCellAbutting(units, name, x)
        edit.what = f"{name} moved to x {x}, against {neighbour}"
    copy(options.source, options.target, edit)
    print(edit.what)
