#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

NET_START = re.compile(r"^\s+- (\S+) ")
MACRO = re.compile(r"^(\s+- (\S+) fakeram7_\S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)")


def fail(message):
    sys.exit(f"cannot make the bad input: {message}")


def sections(source):
    """Lines of a DEF with the name of the section that each lies in."""
    section = ""
    with open(source) as handle:
        for line in handle:
            if line.startswith("END "):
                section = ""
            match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) \d+ ;", line)
            if match:
                section = match.group(1)
            yield section, line


# NETS
def net_unrouted(source, target, pick=5000):
    seen = 0
    chosen = None
    with open(target, "w") as out:
        net_lines = []
        for section, line in sections(source):
            if section != "NETS" or line.startswith("NETS "):
                out.write(line)
                continue
            net_lines.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement, net_lines = net_lines, []
            routed = next((i for i, item in enumerate(statement) if item.lstrip().startswith("+ ROUTED")), None)
            header = "".join(statement[:routed])
            pins = len(re.findall(r"\( (?!PIN )\S+ \S+ \)", header))
            if chosen is None and routed is not None and pins >= 2 and "+ USE SIGNAL" in header:
                seen += 1
                if seen == pick:
                    chosen = NET_START.match(statement[0]).group(1)
                    out.writelines(statement[:routed])
                    out.write("      ;\n")
                    continue
            out.writelines(statement)
    if chosen is None:
        fail(f"fewer than {pick} routed signal nets")
    print(chosen)


def supply_cut(source, target, pick=1000):
    """Move one standard cell's VDD pin onto a signal net of its own, off the VDD special net."""
    cell = None
    count = 0
    with open(target, "w") as out:
        for section, line in sections(source):
            if section == "COMPONENTS" and cell is None:
                match = re.match(r"^\s+- (\S+) (\S+) ", line)
                if match and not re.match(r"(FILLER|TAPCELL)", match.group(2)) and "fakeram" not in match.group(2):
                    count += 1
                    if count == pick:
                        cell = match.group(1)
            if line.startswith("NETS "):
                if cell is None:
                    fail("no standard cell before the nets")
                total = int(line.split()[1])
                out.write(f"NETS {total + 1} ;\n")
                out.write(f"    - supply_cut ( {cell} VDD ) + USE SIGNAL ;\n")
                continue
            out.write(line)
    if cell is None:
        fail("no standard cell found")
    print(cell)


def clock_pin_cut(source, target):
    """Take one scan flop's clock pin off its clock net."""
    flops = set()
    chosen = None
    with open(target, "w") as out:
        for section, line in sections(source):
            if section == "COMPONENTS":
                match = re.match(r"^\s+- (\S+) SDFH", line)
                if match:
                    flops.add(match.group(1))
            elif section == "NETS" and chosen is None and re.match(r"^\s+- clknet_\S*u_datapath\S* ", line):
                for inst in re.findall(r"\( (\S+) CLK \)", line):
                    if inst in flops:
                        chosen = inst
                        line = line.replace(f"( {inst} CLK ) ", "", 1)
                        break
            out.write(line)
    if chosen is None:
        fail("no scan flop on a clock net")
    print(chosen)


# MACROS
def macro_lines(source):
    found = []
    for section, line in sections(source):
        if section == "COMPONENTS":
            match = MACRO.match(line)
            if match:
                found.append((match.group(2), int(match.group(3)), int(match.group(4))))
    if len(found) < 2:
        fail("fewer than two macros")
    return found


def move_macro(source, target, name, x, y):
    moved = False
    with open(target, "w") as out:
        for section, line in sections(source):
            if section == "COMPONENTS" and not moved:
                match = MACRO.match(line)
                if match and match.group(2) == name:
                    line = f"{match.group(1)}{x} {y}{match.group(5)}\n"
                    moved = True
            out.write(line)
    if not moved:
        fail(f"macro {name} not found")
    print(name)


def macro_off_grid(source, target):
    """Raise the southmost macro by 10 nm, which takes its pins off the M4 tracks."""
    name, x, y = min(macro_lines(source), key=lambda macro: (macro[2], macro[1]))
    move_macro(source, target, name, x, y + 10)


def macro_overlap(source, target):
    """Slide a macro west until it covers half of its neighbour in the same row."""
    macros = sorted(macro_lines(source), key=lambda macro: (macro[2], macro[1]))
    for (west, west_x, west_y), (east, east_x, east_y) in zip(macros, macros[1:]):
        if west_y == east_y:
            move_macro(source, target, east, (west_x + east_x) // 2, east_y)
            return
    fail("no two macros in one row")


# REPORTS
def drc_marker(source, target):
    """The router's report with one more marker."""
    text = Path(source).read_text()
    if text and not text.endswith("\n"):
        text += "\n"
    text += ("violation type: Short\n"
             "\tsrcs: net:_0001_ net:_0002_\n"
             "\tbbox = ( 166.293, 240.885 ) - ( 166.316, 240.894 ) on Layer M2\n")
    Path(target).write_text(text)


def pending_listed(source, target):
    """The pending list with one more row, which covers setup misses in func at every corner."""
    text = Path(source).read_text()
    if text and not text.endswith("\n"):
        text += "\n"
    Path(target).write_text(text + "penticton:slack:setup/func/*  setup misses at a cut core period\n")


# LIBRARIES
def gate_arc_reworded(source, target):
    """The platform with one clock gate's CLK to GCLK fall arc condition written another way."""
    shutil.rmtree(target, ignore_errors=True)
    source, target = Path(source), Path(target)
    target.mkdir(parents=True)
    for entry in source.iterdir():
        if entry.name != "lib":
            (target / entry.name).symlink_to(entry)
    libraries = target / "lib" / "NLDM"
    libraries.mkdir(parents=True)
    for entry in (source / "lib").iterdir():
        if entry.name != "NLDM":
            (target / "lib" / entry.name).symlink_to(entry)
    name = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
    for entry in (source / "lib" / "NLDM").iterdir():
        if entry.name != name:
            (libraries / entry.name).symlink_to(entry)
    text, count = re.subn(r'(timing_type : combinational_fall;\n\s*when : )"\(ENA\) \+ \(!ENA \* SE\)";',
                          r'\1"(SE * !ENA) + (ENA)";', (source / "lib" / "NLDM" / name).read_text(), count=1)
    if count != 1:
        fail(f"no clock gate fall arc under (ENA) + (!ENA * SE) in {name}")
    (libraries / name).write_text(text)


# CONSTRAINTS
def edit_constraints(source, target, file_name, pattern, replacement, what):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = Path(target) / file_name
    text, count = re.subn(pattern, replacement, path.read_text(), count=1, flags=re.M)
    if count != 1:
        fail(f"{what} not found in {file_name}")
    path.write_text(text)


def period_cut(source, target):
    edit_constraints(source, target, "penticton_func.sdc", r"^set core_period 952$", "set core_period 700",
                     "the core period")


def pattern_unmatched(source, target):
    edit_constraints(source, target, "derates.sdc", r"\*/fakeram7_64x256", "*/fakeram7_64x512",
                     "the 64x256 macro derate")


def mask_unbounded(source, target):
    edit_constraints(source, target, "penticton_func.sdc", r"^port_budget \[get_ports mask_\*\].*\n", "",
                     "the mask port budget")


def source_latency(source, target):
    edit_constraints(source, target, "core_clock.sdc", r"^(create_clock -name clk .*)$",
                     r"\1\nset_clock_latency -source 200 [get_clocks clk]", "the clk definition")


KINDS = {
    "unrouted": net_unrouted,
    "supply": supply_cut,
    "clock-pin": clock_pin_cut,
    "macro-grid": macro_off_grid,
    "macro-overlap": macro_overlap,
    "drc": drc_marker,
    "pending-listed": pending_listed,
    "period": period_cut,
    "unmatched": pattern_unmatched,
    "unbounded": mask_unbounded,
    "latency": source_latency,
    "gate-arc": gate_arc_reworded,
}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        sys.exit(f"usage: make_bad_routed.py {{{'|'.join(KINDS)}}} SOURCE TARGET")
    KINDS[sys.argv[1]](sys.argv[2], sys.argv[3])
