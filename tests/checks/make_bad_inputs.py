#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path


def edit(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"cannot make the bad input: {what} not found")
    return result


def pin_on_wrong_edge(source, target):
    text = Path(source).read_text()
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    east = int(die.group(3)) - 42
    text = edit(text, r"(- feat_tdata\[0\] \+ NET [\s\S]*?\+ PLACED \( )\d+ (\d+ \) \w+ ;)",
                rf"\g<1>{east} \g<2>", "pin feat_tdata[0]")
    Path(target).write_text(text)


def macro_turned(source, target):
    text = Path(source).read_text()
    text = edit(text, r"^(\s+- \S*g_pair\\\[1\\\]\.u_low\.u_macro fakeram7_256x256 \+ FIXED \( \d+ \d+ \) )N ;",
                r"\1FN ;", "macro g_pair[1].u_low")
    Path(target).write_text(text)


def slvt_heavy(source, target):
    # Every second standard cell becomes SLVT, far above the limit of 32 %.
    cell = re.compile(r"^(\s+- \S+ (?!TAPCELL|FILLER)\w+_ASAP7_75t_)(?:L|R)( .*)$", re.S)
    count = 0
    section = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section:
                match = cell.match(line)
                if match:
                    count += 1
                    if count % 2:
                        line = f"{match.group(1)}SL{match.group(2)}"
            writer.write(line)
    if count < 2:
        sys.exit("cannot make the bad input: no standard cells in the DEF")


def scan_input_tied(source, target):
    text = Path(source).read_text()
    # Spare flops come first in the netlist and are off the chains, so they are passed over.
    text = edit(text, r"(SDFHx\d_ASAP7_75t_(?:SL|L|R) (?!spare_)\S+\s+\((?:[^;]*?)\.SI\()(?!scan_in)[^)]+\)",
                r"\g<1>1'b0)", "a chained scan flop fed by another")
    Path(target).write_text(text)


def scan_enable_tied(source, target):
    text = Path(source).read_text()
    middle = len(text) // 2
    tail = edit(text[middle:], r"(SDFHx\d_ASAP7_75t_(?:SL|L|R) (?!spare_)\S+\s+\((?:[^;]*?)\.SE\()[^)]+\)",
                r"\g<1>1'b0)", "a scan flop after the middle of the netlist")
    Path(target).write_text(text[:middle] + tail)


def reset_removed(source, target):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = Path(target) / "mask_out.sv"
    text = edit(path.read_text(), r"^(\s+if \(reset\) begin\n(?:.*\n)*?)\s+last_q <= 1'b0;\n", r"\1",
                "the reset of last_q in mask_out")
    path.write_text(text)


def scan_mode_cut(source, target):
    text = Path(source).read_text()
    text, count = re.subn(r"\(\s*scan_mode\s*\)", "(1'b0)", text)
    if count == 0:
        sys.exit("cannot make the bad input: no cell pin on scan_mode")
    Path(target).write_text(text)


def scan_unbalanced(source, target):
    # Flop 100 of chain 0 and flop 1000 of chain 1 trade scan inputs and the chains trade output
    # ports, so every flop stays in a chain that shifts, but one chain is far longer than the other.
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
    import check_scan
    text = Path(source).read_text()
    chains = check_scan.trace_chains(text, int(check_scan.settings_value("scan_chains")))
    first, second = chains[0][0][100], chains[1][0][1000]
    nets = {}
    for name in (first, second):
        match = re.search(rf"^\s*SDFHx\d_ASAP7_75t_(?:SL|L|R) {re.escape(name)}\s+\((?:[^;]*?)\.SI\(([^)]+)\)", text, re.M)
        if not match:
            sys.exit(f"cannot make the bad input: no SI pin on {name}")
        nets[name] = match.group(1).strip()
    for name, other in ((first, second), (second, first)):
        text = edit(text, rf"^(\s*SDFHx\d_ASAP7_75t_(?:SL|L|R) {re.escape(name)}\s+\((?:[^;]*?)\.SI\()[^)]+\)",
                    lambda match: match.group(1) + nets[other] + " )", f"the SI pin of {name}")
    # The two tails now end at each other's output port, so the ports trade their nets too.
    text = re.sub(r"\bscan_out\[([01])\]", lambda match: f"scan_out[{1 - int(match.group(1))}]", text)
    Path(target).write_text(text)


REVISION_TIE = r"u_apb_regs[./]u_revision[./]g_bit\\?\[0\\?\][./]u_(?:high|low)"


def revision_both_wired(source, target):
    # The idle tie of bit 0 leaves its own net, if it has one, for the read net, so both ties of
    # the pair drive it.
    tie = re.compile(rf" \( ({REVISION_TIE}) ([HL]) \)")
    connection = re.compile(r"\(\s*\S+\s+\S+\s*\)")
    heads = {}
    with open(source) as handle:
        nets = False
        for number, line in enumerate(handle):
            if line.startswith("NETS "):
                nets = True
            elif nets and line.startswith("    - ") and tie.search(line):
                heads[number] = line
    read = [number for number, line in heads.items() if len(connection.findall(line.split(" + ")[0])) > 1]
    if len(read) != 1:
        sys.exit(f"cannot make the bad input: revision bit 0 has {len(read)} read nets, not one")
    wired, pin = tie.search(heads[read[0]]).groups()
    other = {"high": "low", "low": "high"}
    level = re.search(r"u_(high|low)$", wired).group(1)
    idle = f" ( {wired[:-len(level)]}{other[level]} {'L' if pin == 'H' else 'H'} )"
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader):
            if number in heads and number != read[0]:
                line = line.replace(idle, "", 1)
            elif number == read[0]:
                line = re.sub(r"^(\s+- \S+)", lambda match: match.group(1) + idle, line, count=1)
            writer.write(line)


def revision_none_wired(source, target):
    # Both ties of bit 0 drive nets of their own that nothing reads.
    text = Path(source).read_text()
    for level, pin in (("high", "H"), ("low", "L")):
        name = REVISION_TIE.replace("(?:high|low)", level)
        text = edit(text, rf"(\\{name}\s+\(\s*\.{pin}\()[^)]*\)", rf"\g<1>revision_open_{level})",
                    f"the {level} tie of revision bit 0")
    Path(target).write_text(text)


KINDS = {
    "pin": pin_on_wrong_edge,
    "orientation": macro_turned,
    "slvt": slvt_heavy,
    "scan-input": scan_input_tied,
    "scan-enable": scan_enable_tied,
    "scan-unbalanced": scan_unbalanced,
    "reset": reset_removed,
    "scan-mode": scan_mode_cut,
    "ties-both": revision_both_wired,
    "ties-none": revision_none_wired,
}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        sys.exit(f"usage: make_bad_inputs.py {{{'|'.join(KINDS)}}} SOURCE TARGET")
    KINDS[sys.argv[1]](sys.argv[2], sys.argv[3])
