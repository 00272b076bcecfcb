#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "scripts" / "sim_cell_models.v"
BENCH = ROOT / "scripts" / "sim_power_tb.sv"
SESSION = ROOT / "scripts" / "idle_power.tcl"
MACRO_MODELS = [ROOT / "tb" / "models" / "fakeram7_256x256.sv", ROOT / "tb" / "models" / "fakeram7_64x256.sv"]
CASE = ROOT / "tests" / "cases" / "workload"
LIMITS = ROOT / "signoff" / "penticton.limits.toml"

CLOCK_PERIOD_NS = 0.952
HOP_NS = 4.0e6
MIN_IDLE_NS = 2000.0
MIN_IDLE_GAP = 200
IDLE_WINDOWS = ["idle", "idle_partial", "idle_waiting", "idle_armed"]
WINDOWS = ["frame", *IDLE_WINDOWS]
# Every pin of the routed netlist is in the activity file, so anything short of all of them means
# that names were lost or that the file came from another netlist.
MIN_ANNOTATED = 0.999
SIGNOFF_AGREEMENT = 0.05

# BUDGETS
# Every idle window, at TT. The always-on tree's power is part of the power other than leakage, and
# its cells' leakage is part of that of the standard cells.
IDLE_TOTAL_MW = 2.43
IDLE_NON_LEAKAGE_MW = 0.27
ALWAYS_ON_TREE_MW = 0.19
CELL_LEAKAGE_MW = 0.10
MAX_TOGGLING_REGISTERS = 80

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)")
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
REGISTER = re.compile(r"^(SDFH|DFFHQN|DHL|DLL)\w*_ASAP7")
GATE = re.compile(r"^ICG\w*_ASAP7")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7")
MACRO = re.compile(r"^fakeram7_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
ANNOTATION_ROW = re.compile(r"^(\w+)\s+(\d+)$")
ROOT_GATE = "u_core_gate.u_icg"
ALWAYS_ON_ROOT = re.compile(r"^always_on_root\d*$")
ALWAYS_ON_NET = re.compile(r"^always_on_clk\d*$")
ALWAYS_ON_DELAY = re.compile(r"^always_on_delay\d*$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
ROOT_ENABLE = re.compile(r"^u_core_clock_control\.core_clock_on\b")

# UNITS
# The first matching prefix of the instance name gives the unit.
UNIT_PREFIXES = [
    ("u_datapath.u_lane_array.", "lanes"),
    ("u_datapath.u_score_softmax.", "score unit"),
    ("u_datapath.u_gate_unit.", "gate unit"),
    ("u_datapath.u_sequencer.", "sequencer"),
    ("u_datapath.u_weight_store.", "stores"),
    ("u_datapath.u_kv_store.", "stores"),
    ("u_datapath.u_activation_store.", "stores"),
    ("u_feature_in.", "interfaces"),
    ("u_mask_out.", "interfaces"),
    ("u_weight_load.", "interfaces"),
    ("u_apb_regs.", "register side"),
    ("u_register_sync.", "register side"),
    ("u_core_reset_sync.", "register side"),
    ("u_apb_reset_sync.", "register side"),
    ("u_core_alive_sync.", "register side"),
    ("u_apb_alive_sync.", "register side"),
    ("u_test_clock_mux.", "register side"),
    ("u_core_clock_control.", "root gate control"),
    ("spare_", "spares"),
]
UNITS = ["lanes", "score unit", "gate unit", "sequencer", "stores", "interfaces", "register side",
         "root gate control", "top level", "spares"]
CLOCK_ROWS = ["always-on clock tree", "root gate", "core trunk above the unit gates", "clock below the unit gates"]
PORT_UNITS = [("feat_", "interfaces"), ("mask_", "interfaces"), ("wload_", "interfaces"), ("apb_", "register side"),
              ("scan_", "top level"), ("rst_n", "top level"), ("presetn", "top level"), ("clk", "top level"),
              ("pclk", "top level")]
# Cells that synthesis made for the top module itself, and the rows' physical cells.
TOP_CELL = re.compile(r"_\d+_")
PHYSICAL = re.compile(r"^(TAP_|PHY_EDGE_|FILLER_)")
PCLK_OUTPUTS = ["apb_prdata", "apb_pready", "apb_pslverr"]


class CheckError(Exception):
    pass


def unit_of_name(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


# NETLIST
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        inputs = {}
        for name, _, body in MODULE.findall(MODELS.read_text()):
            inputs[name] = set(re.findall(r"^\s*input\s+(\w+);", body, re.M))
        self.master = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for master, raw_name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = raw_name[1:] if raw_name.startswith("\\") else raw_name
            self.master[name] = master
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if not net:
                    continue
                net = net[1:] if net.startswith("\\") else net
                pins[pin] = net
                if MACRO.match(master):
                    is_input = not pin.endswith("_out")
                elif master in inputs:
                    is_input = pin in inputs[master]
                else:
                    raise CheckError(f"cell {master} of {name} has no model, so its pin directions are unknown")
                if is_input:
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.drivers[net] = (name, pin)
            self.pins[name] = pins

    def output_net(self, name):
        master = self.master[name]
        pin = "GCLK" if GATE.match(master) else "Y"
        return self.pins[name].get(pin)

    def input_nets(self, name):
        return [net for pin, net in self.pins[name].items() if (name, pin) in self.loads.get(net, [])]


def trace_clocks(netlist):
    """Clock cells and sinks from clk and pclk, with the gates that each one sits behind."""
    clock_cells = {}
    sinks = {}
    gates = {}
    used_as_data = []
    queue = [("clk", "core", None), ("pclk", "pclk", None)]
    seen = set()
    while queue:
        net, domain, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master = netlist.master[name]
            if name.startswith("u_test_clock_mux."):
                # In func the mux passes pclk, and clk reaches it only on the unselected input.
                clock_cells[name] = ("pclk", gate)
                if domain == "pclk":
                    queue.append((netlist.output_net(name), "pclk", gate))
            elif GATE.match(master) and pin == "CLK":
                gates[name] = (domain, gate)
                queue.append((netlist.output_net(name), domain, name))
            elif REPEATER.match(master):
                clock_cells[name] = (domain, gate)
                output = netlist.output_net(name)
                if output:
                    queue.append((output, domain, gate))
            elif REGISTER.match(master) and pin == "CLK":
                sinks[name] = (domain, gate)
            elif MACRO.match(master) and pin == "clk":
                sinks[name] = (domain, gate)
            else:
                used_as_data.append(f"{name}/{pin}")
    return clock_cells, sinks, gates, used_as_data


def driver_unit(netlist, name, cache, depth=0):
    """Unit of a cell outside every unit: that of the first of its drivers that has one."""
    unit = unit_of_name(name)
    if unit:
        return unit
    if TOP_CELL.fullmatch(name):
        return "top level"
    if PHYSICAL.match(name):
        return "physical"
    if name in cache:
        return cache[name]
    cache[name] = "other"
    result = "other"
    if depth < 64:
        for net in netlist.input_nets(name):
            driver = netlist.drivers.get(net)
            if driver is None:
                result = next((unit for prefix, unit in PORT_UNITS if net.startswith(prefix)), "other")
            else:
                result = driver_unit(netlist, driver[0], cache, depth + 1)
            if result != "other":
                break
    cache[name] = result
    return result


def pclk_logic(netlist, sinks, clock_cells, gates):
    """Logic in the fan-in cones of pclk registers and of the APB outputs, and not of any core register."""
    def cone(starts):
        marked = set()
        stack = list(starts)
        while stack:
            net = stack.pop()
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            name = driver[0]
            master = netlist.master[name]
            if name in marked or name in clock_cells or name in gates or REGISTER.match(master) or MACRO.match(master):
                continue
            marked.add(name)
            stack.extend(netlist.input_nets(name))
        return marked

    def data_inputs(domain):
        starts = []
        for name, (sink_domain, _) in sinks.items():
            if sink_domain == domain and REGISTER.match(netlist.master[name]):
                starts.append(netlist.pins[name].get("D"))
            elif sink_domain == domain:
                starts.extend(net for pin, net in netlist.pins[name].items() if pin != "clk" and not pin.endswith("_out"))
        return [net for net in starts if net]

    pclk_starts = data_inputs("pclk")
    for port in PCLK_OUTPUTS:
        pclk_starts.extend(net for net in netlist.drivers if net == port or net.startswith(port + "["))
    core_cone = cone(data_inputs("core"))
    return cone(pclk_starts) - core_cone


# RUNS
def run_simulation(work, window, options, defines):
    template = os.environ.get("SIM_COMMAND")
    if not template:
        raise CheckError("SIM_COMMAND is not set (the simulator's command from tools/)")
    work.mkdir(parents=True, exist_ok=True)
    files = work / "power.f"
    lines = [str(path) for path in [MODELS, *MACRO_MODELS, Path(options.netlist).resolve(), BENCH]]
    lines[:0] = [f"+define+{define}" for define in defines]
    files.write_text("\n".join(lines) + "\n")
    vcd = work / f"{window}.vcd"
    vcd.unlink(missing_ok=True)
    plusargs = (f"+case={CASE} +window={window} +vcd={vcd} +window_frames={options.frames} "
                f"+idle_cycles={options.idle_cycles}")
    command = template.format(files=files, top="sim_power_tb", plusargs=plusargs)
    log = work / f"{window}_sim.log"
    with open(log, "w") as out:
        status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT, cwd=work).returncode
    text = log.read_text()
    if status != 0 or f"POWER BENCH PASS {window}" not in text:
        raise CheckError(f"{window} window: simulation exited with {status} without POWER BENCH PASS, see {log}")
    return vcd, text


def run_session(work, window, vcd, options):
    out = work / f"{window}_power"
    env = dict(os.environ, BUILD_DIR=str(work), THREADS=str(options.threads), POWER_VCD=str(vcd),
               POWER_OUT=str(out), ROUTED_DEF=str(Path(options.def_file).resolve()),
               ROUTED_SPEF=str(Path(options.spef).resolve()))
    log = work / f"{window}_power.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", str(SESSION)], stdout=handle,
                                stderr=subprocess.STDOUT, env=env, cwd=ROOT).returncode
    if status != 0 or "POWER SESSION DONE" not in log.read_text():
        raise CheckError(f"{window} window: power session exited with {status}, see {log}")
    return out


# REPORTS
def read_pin_changes(path, wanted):
    """Value at the window's start and number of changes in it of each wanted pin, as instance/pin."""
    codes = {}
    scopes = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                fields = line.split()
                # Scopes below sim_power_tb.dut, where a netlist instance keeps its dotted name.
                key = ".".join(scopes[2:]) + "/" + fields[4]
                if key in wanted:
                    codes.setdefault(fields[3], []).append(key)
            elif line.startswith("$enddefinitions"):
                break
        else:
            raise CheckError(f"{path} ends in its header")
        start = {}
        changes = Counter()
        in_dumpvars = False
        for number, line in enumerate(handle, 1):
            first = line[:1]
            if first in ("#", "\n", ""):
                continue
            if first == "$":
                in_dumpvars = line.startswith("$dumpvars")
                continue
            if first in "01xzXZ":
                value, code = first, line[1:].strip()
            elif first in "bBrR" and len(line.split()) == 2:
                value, code = line[1:].split()
            else:
                raise CheckError(f"unparsed line {number} after the header of {path}: {line!r}")
            if code not in codes:
                continue
            if in_dumpvars:
                start[code] = value
            else:
                changes[code] += 1
    return {key: (start.get(code), changes[code]) for code, keys in codes.items() for key in keys}


def read_annotation(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = ANNOTATION_ROW.match(line.strip())
        if not match:
            raise CheckError(f"unparsed line in {path}: {line!r}")
        counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    if "vcd" not in counts:
        raise CheckError(f"{path} has no vcd row")
    return counts


def read_design_power(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("Group", "Power", "---")) or re.fullmatch(r"(\S+%\s*)+", line):
            continue
        match = POWER_ROW.match(line)
        if not match:
            raise CheckError(f"unparsed line in {path}: {line!r}")
        rows[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} - set(rows)
    if missing:
        raise CheckError(f"{path} lacks the rows {', '.join(sorted(missing))}")
    return rows


def read_instances(path, netlist):
    powers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "internal_w", "switching_w", "leakage_w"]:
            raise CheckError(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, master = fields[0], fields[1]
                internal, switching, leakage = (float(value) for value in fields[2:5])
            except (ValueError, IndexError):
                raise CheckError(f"unparsed line {number} in {path}: {line!r}")
            name = name.replace("\\", "")
            powers[name] = (internal, switching, leakage)
    missing = [name for name in netlist.master if name not in powers]
    if missing:
        raise CheckError(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")
    return powers


def clock_row(gate):
    """Row of the clock network behind a gate, or before every gate."""
    if gate is None:
        return "always-on clock tree"
    if gate == ROOT_GATE:
        return "core trunk above the unit gates"
    return "clock below the unit gates"


def classify(netlist):
    clock_cells, sinks, gates, used_as_data = trace_clocks(netlist)
    pclk_cells = pclk_logic(netlist, sinks, clock_cells, gates)
    cache = {}
    rows = {}
    for name, master in netlist.master.items():
        if MACRO.match(master):
            rows[name] = ("macros", "macros")
        elif name in clock_cells:
            domain, gate = clock_cells[name]
            if domain == "pclk":
                rows[name] = ("pclk domain", "pclk domain")
            else:
                rows[name] = (clock_row(gate), clock_row(gate))
        elif name in gates:
            domain, gate = gates[name]
            if domain == "pclk":
                rows[name] = ("pclk domain", "pclk domain")
            elif name == ROOT_GATE:
                rows[name] = ("root gate", clock_row(name))
            else:
                # The gate's own clock pin counts with the net that feeds it, its output net below it.
                rows[name] = (clock_row(gate), clock_row(name))
        elif name in sinks and sinks[name][0] == "pclk":
            rows[name] = ("pclk domain", "pclk domain")
        elif name in pclk_cells:
            rows[name] = ("pclk domain", "pclk domain")
        else:
            unit = driver_unit(netlist, name, cache)
            rows[name] = (unit, unit)
    return rows, clock_cells, sinks, gates, used_as_data


def gate_enable_source(netlist, gate):
    """Registers and ports in the fan-in of a gate's enable, by register name without its bit."""
    sources = set()
    stack = [(netlist.pins[gate].get("ENA"), 0)]
    seen = set()
    while stack:
        net, depth = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            sources.add(re.sub(r"\[\d+\]$", "", net))
            continue
        name = driver[0]
        master = netlist.master[name]
        if REGISTER.match(master):
            sources.add(re.sub(r"(\[\d+\])*\$.*$", "", name))
        elif TIE.match(master):
            sources.add("tie")
        elif depth < 16:
            step = 0 if REPEATER.match(master) else 1
            stack.extend((input_net, depth + step) for input_net in netlist.input_nets(name))
        else:
            sources.add(f"{name} (not traced further)")
    return " ".join(sorted(sources)) or "none"


def window_figures(powers, rows, masters):
    dynamic = {}
    leakage = {"macros": 0.0, "cells": 0.0}
    flavours = dict.fromkeys(FLAVOURS.values(), 0.0)
    unknown = Counter()
    for name, (internal, switching, leak) in powers.items():
        if name not in rows:
            continue
        internal_row, switching_row = rows[name]
        dynamic[internal_row] = dynamic.get(internal_row, 0.0) + internal
        dynamic[switching_row] = dynamic.get(switching_row, 0.0) + switching
        if internal_row == "macros":
            leakage["macros"] += leak
            continue
        leakage["cells"] += leak
        flavour = FLAVOUR.search(masters[name])
        if flavour:
            flavours[FLAVOURS[flavour.group(1)]] += leak
        elif leak:
            unknown[masters[name]] += 1
    return dynamic, leakage, flavours, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--windows", default=",".join(WINDOWS))
    parser.add_argument("--jobs", type=int, default=3, help="windows run side by side")
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--idle-cycles", type=int, default=2304)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--define", action="append", default=[], help="a bench define, for bad inputs")
    parser.add_argument("--vcd", action="append", default=[], help="WINDOW=FILE: take this activity file")
    parser.add_argument("--signoff-report", help="report.json of a sign-off run on the same layout")
    parser.add_argument("--commit", default="")
    options = parser.parse_args()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report_lines = []
    failures = 0
    passes = 0

    def line(text=""):
        print(text)
        report_lines.append(text)

    def verdict(item, text, ok):
        nonlocal failures, passes
        line(f"{item:<32} {text} {'PASS' if ok else 'FAIL'}")
        if ok:
            passes += 1
        else:
            failures += 1

    def finish():
        line(f"{passes} passed, {failures} failed")
        (work / "power_report.txt").write_text("\n".join(report_lines) + "\n")
        sys.exit(1 if failures else 0)

    windows = [window for window in options.windows.split(",") if window]
    given = dict(item.split("=", 1) for item in options.vcd)
    if not windows or any(window not in WINDOWS for window in windows) or len(set(windows)) != len(windows):
        line(f"windows {options.windows!r}: each of {', '.join(WINDOWS)} at most once")
        failures += 1
        finish()
    idle_windows = [window for window in windows if window in IDLE_WINDOWS]

    # STRUCTURE
    try:
        netlist = Netlist(options.netlist)
        rows, clock_cells, sinks, gates, used_as_data = classify(netlist)
    except (CheckError, OSError) as error:
        verdict("netlist", str(error), False)
        finish()
    core_gates = [gate for gate, (domain, _) in gates.items() if domain == "core"]
    clk_registers = sorted(name for name, (domain, _) in sinks.items()
                           if domain == "core" and REGISTER.match(netlist.master[name]))
    root_register = next((name for name in sorted(netlist.master)
                          if ROOT_ENABLE.match(name) and REGISTER.match(netlist.master[name])), None)
    root_output = None
    if root_register:
        root_output = "QN" if "QN" in netlist.pins[root_register] else "Q"
    watched = {f"{name}/CLK" for name in clk_registers} | {f"{ROOT_GATE}/GCLK", f"{ROOT_GATE}/ENA"}
    if root_register:
        watched.add(f"{root_register}/{root_output}")
    line(f"layout {options.def_file}" + (f", scripts at commit {options.commit}" if options.commit else ""))
    line(f"clock network: {len(clock_cells)} repeaters, {len(gates)} clock gates "
         f"({len(core_gates)} on clk, {len(gates) - len(core_gates)} on pclk), {len(sinks)} sinks")
    if ROOT_GATE in gates:
        behind_root = sum(1 for _, gate in clock_cells.values() if gate == ROOT_GATE)
        line(f"root gate {ROOT_GATE}: {behind_root} repeaters, "
             f"{sum(1 for _, gate in gates.values() if gate == ROOT_GATE)} clock gates and "
             f"{sum(1 for name in clk_registers if sinks[name][1] == ROOT_GATE)} registers directly behind it, "
             f"enable from {gate_enable_source(netlist, ROOT_GATE)}")
    else:
        line(f"root gate {ROOT_GATE}: not in the netlist")
    verdict("clock used as data", f"{len(used_as_data)} pins" + (f", such as {used_as_data[0]}" if used_as_data else ""),
            not used_as_data)

    # The always-on row is every repeater on clk ahead of every gate. It must hold the branch as the
    # clock tree step builds it, or the row's budget would judge something else.
    always_on = {name for name, (domain, gate) in clock_cells.items() if domain == "core" and gate is None}
    branch_roots = sorted(name for name in always_on if ALWAYS_ON_ROOT.match(name))
    delays = sorted(name for name in netlist.master if ALWAYS_ON_DELAY.match(name))
    problems = []
    if len(branch_roots) != 1:
        problems.append(f"{len(branch_roots)} always_on_root buffers on clk ahead of every gate")
    elif not ALWAYS_ON_NET.match(netlist.output_net(branch_roots[0]) or ""):
        problems.append(f"{branch_roots[0]} drives {netlist.output_net(branch_roots[0])}, not always_on_clk")
    stray = [name for name in delays if name not in always_on]
    if stray:
        problems.append(f"{len(stray)} always_on_delay cells off the branch, such as {stray[0]}")
    if branch_roots:
        root_text = (f"{branch_roots[0]} ({netlist.master[branch_roots[0]]}) driving "
                     f"{netlist.output_net(branch_roots[0])}, {len(delays)} delay cells ahead of it")
    else:
        root_text = "no always_on_root"
    verdict("always-on clock tree", f"{len(always_on)} repeaters on clk ahead of every gate, {root_text}"
            + (f" ({'; '.join(problems)})" if problems else ""), not problems)

    # SIMULATION AND POWER
    results = {}

    def run_window(window):
        window_work = work / window
        if window in given:
            vcd, text = Path(given[window]).resolve(), ""
        else:
            vcd, text = run_simulation(window_work, window, options, options.define)
        pins = read_pin_changes(vcd, watched) if window in IDLE_WINDOWS else {}
        out = run_session(window_work, window, vcd, options)
        return window, text, out, pins

    with ThreadPoolExecutor(max_workers=max(1, min(options.jobs, len(windows)))) as pool:
        futures = [pool.submit(run_window, window) for window in windows]
        for future in futures:
            try:
                window, text, out, pins = future.result()
                results[window] = (text, out, pins)
            except (CheckError, OSError) as error:
                verdict("run", str(error), False)
    if len(results) != len(windows):
        finish()

    figures = {}
    for window in windows:
        text, out, pins = results[window]
        try:
            annotation = read_annotation(out / "annotation.txt")
            design = read_design_power(out / "design_power.txt")
            powers = read_instances(out / "instances.tsv", netlist)
        except (CheckError, OSError) as error:
            verdict(f"{window} reports", str(error), False)
            continue
        total_pins = sum(annotation.values())
        share = annotation["vcd"] / total_pins if total_pins else 0.0
        verdict(f"{window} activity", f"{annotation['vcd']} of {total_pins} pins from the simulation "
                f"({100 * share:.2f}%, at least {100 * MIN_ANNOTATED:.1f}%)", share >= MIN_ANNOTATED)
        instance_total = sum(sum(values) for values in powers.values())
        design_total = design["Total"][3]
        verdict(f"{window} instance sum", f"{1e3 * instance_total:.4f} mW against the report's {1e3 * design_total:.4f} mW",
                design_total > 0 and abs(instance_total - design_total) <= 0.001 * design_total)

        if text:
            match = re.search(r"POWER WINDOW \w+ end \d+ length_ns ([\d.]+)", text)
            length_ns = float(match.group(1)) if match else 0.0
        else:
            length_ns = 0.0
        dynamic, leakage, flavours, unknown = window_figures(powers, rows, netlist.master)
        figures[window] = {"total": design_total, "dynamic": dynamic, "leakage": leakage, "flavours": flavours,
                           "length_ns": length_ns,
                           "powers": powers, "text": text,
                           "non_leakage": sum(internal + switching for internal, switching, _ in powers.values())}

        if window == "frame":
            if text:
                intervals = [int(value) for value in re.findall(r"POWER FRAME_INTERVAL \d+ cycles (\d+)", text)]
                figures[window]["intervals"] = intervals
                verdict("frame window", f"{len(intervals)} frame intervals of {sorted(set(intervals))} cycles, "
                        f"{length_ns:.1f} ns", len(intervals) == options.frames and all(0 < v <= 1800 for v in intervals))
            continue

        # IDLE WINDOW
        if text:
            gap = re.search(r"POWER IDLE_GAP cycles (\d+)", text)
            verdict(f"{window} window", f"{length_ns:.1f} ns (at least {MIN_IDLE_NS:.0f}), "
                    f"{gap.group(1) if gap else 'no'} cycles after the last beat or register access "
                    f"(at least {MIN_IDLE_GAP})",
                    length_ns >= MIN_IDLE_NS and gap is not None and int(gap.group(1)) >= MIN_IDLE_GAP)

        # root gate
        def held(key, off):
            start, changes = pins[key]
            return start == off and changes == 0, f"{start} with {changes} changes"

        if ROOT_GATE not in gates:
            verdict(f"{window} root gate", f"{ROOT_GATE} is not in the netlist", False)
        elif root_register is None:
            verdict(f"{window} root gate", f"{ROOT_GATE}: no core_clock_on register in the netlist", False)
        elif any(key not in pins for key in (f"{ROOT_GATE}/GCLK", f"{ROOT_GATE}/ENA", f"{root_register}/{root_output}")):
            verdict(f"{window} root gate", f"{ROOT_GATE}: GCLK, ENA or {root_register}/{root_output} is not in the "
                    "activity file", False)
        else:
            clock_changes = pins[f"{ROOT_GATE}/GCLK"][1]
            enable_low, enable_text = held(f"{ROOT_GATE}/ENA", "0")
            register_low, register_text = held(f"{root_register}/{root_output}", "1" if root_output == "QN" else "0")
            verdict(f"{window} root gate", f"{ROOT_GATE}: {clock_changes} changes on GCLK, ENA {enable_text}, "
                    f"core_clock_on {root_output} {register_text}", clock_changes == 0 and enable_low and register_low)
            figures[window]["root_gate"] = {"gclk_changes": clock_changes, "enable": enable_text,
                                            "core_clock_on": f"{root_output} {register_text}"}

        # unit gates
        open_gates = sorted(gate for gate in gates if powers[gate][1] > 0.0)
        datapath_open = [gate for gate in open_gates if gate.startswith("u_datapath.")]
        line(f"clock gates passing clk or pclk in {window}: {len(open_gates)} of {len(gates)}")
        for gate in open_gates:
            line(f"  {gate} ({gates[gate][0]}) {1e9 * powers[gate][1]:.2f} nW on its output")
        verdict(f"{window} datapath gates", f"{len(datapath_open)} datapath clock gates pass the clock"
                + (f", such as {datapath_open[0]}" if datapath_open else ""), not datapath_open)
        still = [name for name, (domain, gate) in clock_cells.items()
                 if gate is not None and powers[gate][1] == 0.0 and powers[name][0] + powers[name][1] > 0.0]
        verdict(f"{window} still clock", f"{len(still)} repeaters behind a closed gate carry dynamic power"
                + (f", such as {still[0]}" if still else ""), not still)

        # budgets
        pclk_mw = 1e3 * dynamic.get("pclk domain", 0.0)
        non_leakage_mw = 1e3 * figures[window]["non_leakage"]
        verdict(f"{window} total", f"{1e3 * design_total:.4f} mW (at most {IDLE_TOTAL_MW:.2f})",
                1e3 * design_total <= IDLE_TOTAL_MW)
        verdict(f"{window} non-leakage", f"{non_leakage_mw:.4f} mW, clk {non_leakage_mw - pclk_mw:.4f} and pclk "
                f"{pclk_mw:.4f} (at most {IDLE_NON_LEAKAGE_MW:.2f})", non_leakage_mw <= IDLE_NON_LEAKAGE_MW)
        always_on_mw = 1e3 * dynamic.get("always-on clock tree", 0.0)
        verdict(f"{window} always-on tree", f"{always_on_mw:.4f} mW other than leakage (at most {ALWAYS_ON_TREE_MW:.2f})",
                always_on_mw <= ALWAYS_ON_TREE_MW)
        cell_leakage_mw = 1e3 * leakage["cells"]
        flavours_text = ", ".join(f"{flavour} {1e3 * value:.4f}" for flavour, value in flavours.items())
        unknown_text = (f"; {sum(unknown.values())} cells of no known flavour leak, such as {min(unknown)}"
                        if unknown else "")
        verdict(f"{window} cell leakage", f"{cell_leakage_mw:.4f} mW, {flavours_text} (at most {CELL_LEAKAGE_MW:.2f})"
                + unknown_text, cell_leakage_mw <= CELL_LEAKAGE_MW and not unknown)
        unread = [name for name in clk_registers if f"{name}/CLK" not in pins]
        toggling = [name for name in clk_registers if f"{name}/CLK" in pins and pins[f"{name}/CLK"][1] > 0]
        by_unit = Counter(rows[name][0] for name in toggling)
        figures[window]["toggling"] = toggling
        figures[window]["toggling_mw"] = 1e3 * sum(powers[name][0] + powers[name][1] for name in toggling)
        units_text = ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())) or "none"
        if unread:
            verdict(f"{window} ungated registers", f"{len(unread)} clk registers have no clock pin in the activity "
                    f"file, such as {unread[0]}", False)
        else:
            verdict(f"{window} ungated registers", f"{len(toggling)} registers on clk with a toggling clock pin "
                    f"(at most {MAX_TOGGLING_REGISTERS}): {units_text}", len(toggling) <= MAX_TOGGLING_REGISTERS)

    if set(figures) != set(windows):
        finish()

    # TABLE
    order = [*CLOCK_ROWS, *UNITS, "physical", "other", "pclk domain", "macros"]
    line()
    line(f"{'power at TT (mW)':<34}" + "".join(f"{window:>14}" for window in windows))
    for row in order:
        line(f"{row:<34}" + "".join(f"{1e3 * figures[w]['dynamic'].get(row, 0.0):>14.4f}" for w in windows))
    for kind in ("macros", "cells"):
        line(f"{'leakage, ' + kind:<34}" + "".join(f"{1e3 * figures[w]['leakage'][kind]:>14.4f}" for w in windows))
    for flavour in FLAVOURS.values():
        line(f"{'  of it, ' + flavour + ' cells':<34}"
             + "".join(f"{1e3 * figures[w]['flavours'][flavour]:>14.4f}" for w in windows))
    line(f"{'total':<34}" + "".join(f"{1e3 * figures[w]['total']:>14.4f}" for w in windows))
    line(f"{'other than leakage':<34}" + "".join(f"{1e3 * figures[w]['non_leakage']:>14.4f}" for w in windows))
    line(f"{'  of it, toggling clk registers':<34}"
         + "".join(f"{figures[w]['toggling_mw']:>14.4f}" if "toggling" in figures[w] else f"{'-':>14}" for w in windows))
    line(f"{'toggling clk registers':<34}"
         + "".join(f"{len(figures[w]['toggling']):>14}" if "toggling" in figures[w] else f"{'-':>14}" for w in windows))
    line(f"{'window length (ns)':<34}" + "".join(f"{figures[w]['length_ns']:>14.1f}" for w in windows))

    summary = {"commit": options.commit, "windows": {}}
    for window in windows:
        entry = {
            "total_mw": 1e3 * figures[window]["total"],
            "non_leakage_mw": 1e3 * figures[window]["non_leakage"],
            "length_ns": figures[window]["length_ns"],
            "dynamic_mw": {row: 1e3 * value for row, value in figures[window]["dynamic"].items()},
            "leakage_mw": {kind: 1e3 * value for kind, value in figures[window]["leakage"].items()},
            "cell_leakage_mw": {flavour: 1e3 * value for flavour, value in figures[window]["flavours"].items()},
        }
        if "toggling" in figures[window]:
            entry["toggling_registers"] = dict(Counter(rows[name][0] for name in figures[window]["toggling"]))
            entry["toggling_registers_mw"] = figures[window]["toggling_mw"]
        if "root_gate" in figures[window]:
            entry["root_gate"] = figures[window]["root_gate"]
        summary["windows"][window] = entry

    # HOP AVERAGE
    if "frame" in figures and idle_windows and figures["frame"].get("intervals"):
        intervals = figures["frame"]["intervals"]
        frame_ns = CLOCK_PERIOD_NS * sum(intervals) / len(intervals)
        frame_energy_nj = figures["frame"]["total"] * frame_ns
        line()
        line(f"frame time {frame_ns:.1f} ns, frame energy {frame_energy_nj:.2f} nJ")
        for window in idle_windows:
            idle_w = figures[window]["total"]
            average_mw = (frame_energy_nj * 1e-9 + idle_w * (HOP_NS - frame_ns) * 1e-9) / (HOP_NS * 1e-9) * 1e3
            line(f"{window:<14} idle power {1e3 * idle_w:.4f} mW, average over a 4 ms hop {average_mw:.4f} mW")
            summary["windows"][window]["hop_average_mw"] = average_mw
        summary.update(frame_ns=frame_ns, frame_energy_nj=frame_energy_nj)

    # REGISTERS AND GATES
    registers = {}
    for name, (domain, gate) in sinks.items():
        if not REGISTER.match(netlist.master[name]):
            continue
        unit = "pclk domain" if domain == "pclk" else rows[name][0]
        entry = registers.setdefault(unit, {"gated": 0, "root": 0, "ungated": 0})
        entry["ungated" if gate is None else "root" if gate == ROOT_GATE else "gated"] += 1
    toggling_sets = {window: set(figures[window]["toggling"]) for window in idle_windows if "toggling" in figures[window]}
    line()
    line(f"{'registers':<20}{'gated':>8}{'root only':>11}{'no gate':>9}   clock toggling in "
         + ", ".join(toggling_sets))
    for unit in sorted(registers):
        entry = registers[unit]
        counts = [sum(1 for name in names if rows[name][0] == unit) for names in toggling_sets.values()]
        toggles = "-" if unit == "pclk domain" else " ".join(f"{count:>4}" for count in counts)
        line(f"{unit:<20}{entry['gated']:>8}{entry['root']:>11}{entry['ungated']:>9}   {toggles}")
    summary["registers"] = registers
    with open(work / "gates.tsv", "w") as handle:
        handle.write("gate\tdomain\tbehind\tenable_from\tregisters\n")
        for gate in sorted(gates):
            count = sum(1 for name, (_, behind) in sinks.items() if behind == gate)
            handle.write(f"{gate}\t{gates[gate][0]}\t{gates[gate][1] or '-'}\t{gate_enable_source(netlist, gate)}\t{count}\n")
    with open(work / "ungated_registers.tsv", "w") as handle:
        handle.write("\t".join(["register", "unit", "domain", "behind", *toggling_sets]) + "\n")
        for name, (domain, gate) in sorted(sinks.items()):
            if not REGISTER.match(netlist.master[name]):
                continue
            marks = ["toggles" if name in names else "-" for names in toggling_sets.values()]
            if gate is None or gate == ROOT_GATE or "toggles" in marks:
                handle.write("\t".join([name, rows[name][0], domain, gate or "-", *marks]) + "\n")

    # SIGN-OFF AGREEMENT
    # The sign-off adds the specification's IR-analysis power of every macro to its power figure,
    # on top of the macros' own Liberty power, so that share is taken off before comparing.
    if options.signoff_report and "frame" in figures:
        try:
            signoff = json.loads(Path(options.signoff_report).read_text())["figures"]["power_mw"]
            signoff = signoff["value"] if isinstance(signoff, dict) else float(signoff)
            macro_mw = tomllib.loads(LIMITS.read_text())["power"]["macro_mw"]
            added = sum(macro_mw[master] for master in netlist.master.values() if MACRO.match(master))
        except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
            verdict("sign-off power", f"cannot read power_mw from {options.signoff_report}: {error}", False)
        else:
            frame_mw = 1e3 * figures["frame"]["total"]
            compared = signoff - added
            difference = (frame_mw - compared) / compared
            verdict("sign-off power", f"frame window {frame_mw:.2f} mW against the sign-off's {signoff:.2f} mW less "
                    f"{added:.1f} mW of IR-analysis macro power, {compared:.2f} mW ({100 * difference:+.2f}%, within "
                    f"{100 * SIGNOFF_AGREEMENT:.0f}%)", abs(difference) <= SIGNOFF_AGREEMENT)
            summary.update(signoff_power_mw=signoff, signoff_macro_addition_mw=added)

    (work / "power_summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    finish()


if __name__ == "__main__":
    main()
