#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "scripts" / "sim_cell_models.v"
BENCH = ROOT / "scripts" / "sim_scan_tb.sv"
MACRO_MODELS = [ROOT / "tb" / "models" / "fakeram7_256x256.sv", ROOT / "tb" / "models" / "fakeram7_64x256.sv"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)")
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
SHIFT = re.compile(r"^SHIFT (\d+) ([01xz]+) ([01xz]+)\s*$", re.M)
FIRST_STAGE = re.compile(r"_sync[./]stage1\b")

WRITE_NETLIST = """\
set platform {platform}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {{L R SL}} {{ read_lef $platform/lef/asap7sc7p5t_28_${{vt}}_1x_220121a.lef }}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def {def_file}
write_verilog {netlist}
"""


class CheckError(Exception):
    pass


def settings_value(name, settings="scan.tcl"):
    text = (ROOT / "flow" / "settings" / settings).read_text()
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.M)
    if not match:
        raise CheckError(f"flow settings have no {name}")
    return match.group(1)


def spare_flops(netlist):
    """Scan flops of the spare modules, which stay off every chain."""
    prefix = settings_value("spare_prefix", "spares.tcl") + "_"
    return {name for cell, name, body in INSTANCE.findall(netlist)
            if name.startswith(prefix) and re.search(r"\.SI\s*\(", body)}


def cell_inputs():
    """Input pins of every kit cell, from the generated models."""
    inputs = {}
    for name, _, body in MODULE.findall(MODELS.read_text()):
        inputs[name] = set(re.findall(r"^\s*input\s+(\w+);", body, re.M))
    return inputs


def trace_chains(netlist, chains):
    inputs = cell_inputs()
    loads = {}
    outputs = {}
    scan_flops = set()
    spares = spare_flops(netlist)
    for cell, name, body in INSTANCE.findall(netlist):
        if cell in ("module", "input", "output", "wire"):
            continue
        if cell not in inputs and not cell.startswith("fakeram7_"):
            raise CheckError(f"cell {cell} of {name} has no model, so its pin directions are unknown")
        pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(body)}
        if "SI" in pins and name not in spares:
            scan_flops.add(name)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in inputs.get(cell, ()):
                loads.setdefault(net, []).append((cell, name, pin))
            else:
                outputs[(name, pin)] = net
    result = []
    seen = set()
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = start
        members = []
        inverters = 0
        while net != end:
            # Follow buffers and inverters from this net to the one scan input or port it feeds.
            stack = [(net, 0)]
            found = []
            while stack:
                current, inversions = stack.pop()
                if current == end:
                    found.append((None, None, inversions))
                for cell, name, pin in loads.get(current, ()):
                    if pin == "SI":
                        found.append((name, cell, inversions))
                    elif BUFFER.match(cell) or INVERTER.match(cell):
                        following = outputs.get((name, "Y"))
                        if following:
                            stack.append((following, inversions + bool(INVERTER.match(cell))))
            if len(found) != 1:
                targets = ", ".join(str(entry[0] or end) for entry in found) or "nothing"
                raise CheckError(f"chain {chain}: after {len(members)} flops, net {net} reaches {targets}")
            name, cell, inversions = found[0]
            inverters += inversions
            if name is None:
                break
            if name in seen:
                raise CheckError(f"chain {chain}: {name} is in a chain twice")
            seen.add(name)
            members.append(name)
            net = outputs.get((name, "QN")) or outputs.get((name, "Q"))
            if not net:
                raise CheckError(f"chain {chain}: {name} drives nothing")
            if (name, "QN") in outputs:
                inverters += 1
        result.append((members, inverters % 2))
    missing = scan_flops - seen
    if missing:
        raise CheckError(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    return result


def simulate(netlist_path, work, cycles):
    template = os.environ.get("SIM_COMMAND")
    if not template:
        raise CheckError("SIM_COMMAND is not set (the simulator's command from tools/)")
    files = work / "scan.f"
    files.write_text("\n".join(str(path) for path in [MODELS, *MACRO_MODELS, netlist_path, BENCH]) + "\n")
    command = template.format(files=files, top="sim_scan_tb", plusargs=f"+cycles={cycles}")
    log = work / "scan_sim.log"
    with open(log, "w") as out:
        status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT, cwd=work).returncode
    text = log.read_text()
    if status != 0:
        raise CheckError(f"simulation exited with {status}, see {log}")
    rows = [(int(cycle), scan_in, scan_out) for cycle, scan_in, scan_out in SHIFT.findall(text)]
    if len(rows) != cycles + 1 or [row[0] for row in rows] != list(range(cycles + 1)):
        raise CheckError(f"simulation log {log} holds {len(rows)} of {cycles + 1} shift cycles")
    return rows


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed DEF with stitched chains")
    source.add_argument("--netlist", help="stitched netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=256, help="shift cycles beyond the longest chain")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = 0
    passes = 0
    try:
        chains = int(settings_value("scan_chains"))
        if options.def_file:
            platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
            netlist_path = work / "penticton_stitched.v"
            script = work / "write_netlist.tcl"
            script.write_text(WRITE_NETLIST.format(platform=platform, def_file=Path(options.def_file).resolve(),
                                                   netlist=netlist_path))
            with open(work / "write_netlist.log", "w") as log:
                status = subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=log,
                                        stderr=subprocess.STDOUT).returncode
            if status != 0 or not netlist_path.exists():
                raise CheckError(f"netlist not written from {options.def_file}, see {work / 'write_netlist.log'}")
        else:
            netlist_path = Path(options.netlist).resolve()
        text = netlist_path.read_text()
        structure = trace_chains(text, chains)
        spares = spare_flops(text)
        longest = max(len(members) for members, _ in structure)
        rows = simulate(netlist_path, work, longest + options.margin)
    except (CheckError, OSError, KeyError) as error:
        print(f"scan shift: FAIL ({error})")
        print("0 passed, 1 failed")
        return 1

    # COMPARE
    # scan_in is unknown before cycle 0, so a chain of N flops first shows a known bit on line N.
    # Bit i of each logged vector is the character counted from the right.
    print(f"scan shift: {chains} chains, {len(rows) - 1} cycles at 100 MHz, scan_mode = scan_en = 1")

    # FULL SCAN
    # Every functional scan flop is in a chain, or tracing has failed above. The spare flops are
    # off every chain by design, with their inputs tied, and must stay so.
    chained = {name for members, _ in structure for name in members}
    spares_chained = sorted(spares & chained)
    print(f"full scan: {len(chained - spares)} functional scan flops, all in {chains} chains PASS")
    passes += 1
    detail = f" ({len(spares_chained)} in a chain, such as {spares_chained[0]})" if spares_chained else ""
    print(f"spare flops: {len(spares)} off every chain by design {'FAIL' if spares_chained else 'PASS'}{detail}")
    if spares_chained:
        failures += 1
    else:
        passes += 1

    # BALANCE
    # The longest chain may be at most 10 % above the shortest, and no chain ends on the first
    # stage of a synchronizer.
    lengths = [len(members) for members, _ in structure]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
    endings = [members[-1] for members, _ in structure if members and FIRST_STAGE.search(members[-1])]
    problems = []
    if spread > 10.0:
        problems.append(f"spread {spread:.2f} % over 10 %")
    if endings:
        problems.append(f"ends on {', '.join(endings)}")
    detail = f" ({'; '.join(problems)})" if problems else ""
    print(f"chain balance: {min(lengths)} to {max(lengths)} flops, {spread:.2f} % spread, "
          f"{len(endings)} synchronizer first stages at chain ends {'FAIL' if problems else 'PASS'}{detail}")
    if problems:
        failures += 1
    else:
        passes += 1
    for chain, (members, parity) in enumerate(structure):
        inputs = [row[1][-1 - chain] for row in rows]
        outputs = [row[2][-1 - chain] for row in rows]
        known = next((cycle for cycle, bit in enumerate(outputs) if bit in "01"), None)
        problems = []
        if known != len(members):
            problems.append(f"first known output on cycle {known}, expected {len(members)}")
        compared = 0
        mismatches = 0
        if known is not None:
            for cycle in range(known, len(rows)):
                expected = inputs[cycle - known]
                if expected in "01" and parity:
                    expected = "1" if expected == "0" else "0"
                compared += 1
                if outputs[cycle] != expected:
                    mismatches += 1
        if mismatches:
            problems.append(f"{mismatches} of {compared} bits differ")
        if compared < options.margin:
            problems.append(f"only {compared} bits compared")
        polarity = "inverting" if parity else "non-inverting"
        verdict = "FAIL" if problems else "PASS"
        detail = f" ({'; '.join(problems)})" if problems else ""
        print(f"chain {chain:2d}: {len(members)} flops, {polarity}, {compared} bits compared {verdict}{detail}")
        if problems:
            failures += 1
        else:
            passes += 1
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
