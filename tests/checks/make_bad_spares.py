#!/usr/bin/env python3
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s+- (\S+) \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)$", re.M)
REVISION_HIGH = "u_apb_regs.u_revision.g_bit\\[3\\].u_high"


def move_component(text, name, dx, dy):
    def shift(match):
        if match.group(2) != name:
            return match.group(0)
        return f"{match.group(1)}{int(match.group(3)) + dx} {int(match.group(4)) + dy}{match.group(5)}"
    result = COMPONENT.sub(shift, text)
    if result == text:
        sys.exit(f"cannot make the bad input: component {name} not found")
    return result


def first_module(text):
    match = re.search(r"^\s+- (spare_\w+_r\d+_c\d+)_tiehi ", text, re.M)
    if not match:
        sys.exit("cannot make the bad input: no spare module in the DEF")
    return match.group(1)


def spare_moved(source, target):
    # One NAND2 of the first module moves 10 um east, off its place in the module.
    text = Path(source).read_text()
    text = move_component(text, f"{first_module(text)}_nand2a", 10000, 0)
    Path(target).write_text(text)


def remove_module(text, module):
    components = re.findall(rf"^\s+- {module}_\w+ \w+ \+ (?:FIXED|PLACED) .*\n", text, re.M)
    nets = re.findall(rf"^\s+- {module}_(?:high|low) [^;]*;\n", text, re.M)
    if len(components) < 2 or len(nets) != 2:
        sys.exit(f"cannot make the bad input: module {module} has {len(components)} cells and {len(nets)} tie nets")
    for block in components + nets:
        text = text.replace(block, "", 1)
    for section, removed in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        text = re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) - removed} ;",
                      text, count=1, flags=re.M)
    return text


def module_missing(source, target):
    # The first module goes, with its tie nets.
    text = Path(source).read_text()
    Path(target).write_text(remove_module(text, first_module(text)))


def modules_thinned(source, target):
    # Every module of the score area but the first goes, so that most of the area's cells lie
    # far from a spare.
    text = Path(source).read_text()
    modules = sorted(set(re.findall(r"^\s+- (spare_score_r\d+_c\d+)_tiehi ", text, re.M)))
    if len(modules) < 2:
        sys.exit(f"cannot make the bad input: {len(modules)} modules in the score area")
    for module in modules[1:]:
        text = remove_module(text, module)
    Path(target).write_text(text)


def spare_untied(source, target):
    # Input A of one NAND2 of the first module leaves its tie net and floats.
    text = Path(source).read_text()
    pin = f" ( {first_module(text)}_nand2a A )"
    if pin not in text:
        sys.exit("cannot make the bad input: the first module's NAND2 is on no tie net")
    Path(target).write_text(text.replace(pin, "", 1))


def pair_apart(source, target):
    # The high tie of revision bit 3 moves one row up, away from its low tie.
    text = Path(source).read_text()
    text = move_component(text, REVISION_HIGH, 0, 270)
    Path(target).write_text(text)


def spare_in_chain(source, target):
    # A spare flop is put into chain 0 between its first two flops: it takes the first flop's
    # output and drives the second flop's scan input.
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
    import check_scan
    text = Path(source).read_text()
    chains = check_scan.trace_chains(text, int(check_scan.settings_value("scan_chains")))
    second = chains[0][0][1]
    spare = sorted(check_scan.spare_flops(text))[0]
    flop = r"^(\s*SDFHx\d_ASAP7_75t_(?:SL|L|R) {}\s+\((?:[^;]*?)\.{}\()([^)]*)\)"
    match = re.search(flop.format(re.escape(second), "SI"), text, re.M)
    if not match:
        sys.exit(f"cannot make the bad input: no SI pin on {second}")
    # An escaped name ends at white space, which must stay before the bracket.
    hop = match.group(2).strip() + " "
    text = re.sub(flop.format(re.escape(second), "SI"), r"\g<1>spare_hop)", text, count=1, flags=re.M)
    # The spare's QN is open, so the netlist leaves the pin out.
    text, count = re.subn(flop.format(re.escape(spare), "SI"), lambda found: f"{found.group(1)}{hop}), .QN(spare_hop)",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"cannot make the bad input: no SI pin on {spare}")
    text = re.sub(r"^(module penticton\b[^;]*;\n)", r"\1  wire spare_hop;\n", text, count=1, flags=re.M)
    Path(target).write_text(text)


def spare_clocked(source, target):
    # The clock pin of the first module's first flop leaves the low tie for the high tie.
    text = Path(source).read_text()
    module = first_module(text)
    pin = f" ( {module}_flop0 CLK )"
    low = re.search(rf"^(\s+- {module}_low .*?)(?=\n\s+- |\nEND NETS)", text, re.M | re.S)
    high = re.search(rf"^\s+- {module}_high ", text, re.M)
    if not low or pin not in low.group(1) or not high:
        sys.exit(f"cannot make the bad input: {module}_flop0 CLK is not on the module's low tie")
    text = text.replace(low.group(1), low.group(1).replace(pin, "", 1), 1)
    text = re.sub(rf"^(\s+- {module}_high)", lambda match: match.group(1) + pin, text, count=1, flags=re.M)
    Path(target).write_text(text)


KINDS = {
    "spare-moved": spare_moved,
    "module-missing": module_missing,
    "modules-thinned": modules_thinned,
    "spare-untied": spare_untied,
    "pair-apart": pair_apart,
    "spare-in-chain": spare_in_chain,
    "spare-clocked": spare_clocked,
}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        sys.exit(f"usage: make_bad_spares.py {{{'|'.join(KINDS)}}} SOURCE TARGET")
    KINDS[sys.argv[1]](sys.argv[2], sys.argv[3])
