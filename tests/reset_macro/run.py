#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Chip resets against the memory macro pins
# ----------------------------------------------------------------------

import argparse
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = {"rtl": 600, "netlist": 7200}
TOP = "reset_macro_top"
SEED = 22

# The load run resets the chip under the full-load workload, the pending
# run does the same with a calibration write pending, and the stopped run
# resets it with pclk stopped high and then low.
RUNS = {"load": 10, "pending": 10, "stopped": 4}

# What was due at a reset. In the time step in which rst_n falls, the top
# copies the contents of the nine macro models and the write, if any, that
# each macro's pins have set up for its next clock edge. After the reset
# every word read back through the ports must hold its copied value, or
# take that write whole where the write addresses it. Updates further back
# in the pipeline and a calibration write still pending sit in registers,
# which the chip reset clears, so they are not due.

MACRO_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_1P_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
BANK_INDEX = re.compile(r"bank_slice\D{0,4}(\d+)")
CAL_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANK_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MACRO_NAMES = ["cal"] + [f"bank{k}" for k in range(8)]

RESET_LINE = re.compile(r"^RESET_MACRO reset (\d+) (\w+) at (\S+) ns before_edge (\S+) ns length (\S+) ns due (\S+)$")
PINS_LINE = re.compile(r"^RESET_MACRO pins window (\d+) changes (\d+) late (\d+) macros (\S+) "
                       r"first (\S+) (.+) (\S+)$")
MEMORY_LINE = re.compile(r"^RESET_MACRO memory window (\d+) (\w+) kept (\d+) took (\d+) changed (\d+)$")
TOTALS_LINE = re.compile(r"^RESET_MACRO totals resets (\d+) due_bank (\d+) due_cal (\d+) near_edge (\d+) "
                         r"run_faults (\d+) register_faults (\d+) memory_faults (\d+) refused (\d+)$")
LOADED_LINE = re.compile(r"^RESET_MACRO calibration loaded (\d+) entries wrong (\d+)$")
DETAIL_LINE = re.compile(r"^RESET_MACRO (word|register|dump|pending|select|clear|corrupt|unknown) ")


def fail(message):
    print(f"reset_macro: FAIL: {message}")
    sys.exit(1)


def load_sram_enable():
    path = os.path.join(ROOT, "tests", "sram_enable", "run.py")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    spec = importlib.util.spec_from_file_location("sram_enable_run", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    # Its failures print under this run's name
    module.fail = fail
    return module


def order_macros(found):
    """Macro paths in the top's order, calibration first, then banks 0 to 7."""
    ordered = [None] * 9
    for kind, path in found:
        if kind == CAL_MACRO:
            index = 0
        elif kind == BANK_MACRO:
            match = BANK_INDEX.search(path)
            if not match or not 0 <= int(match.group(1)) < 8:
                fail(f"no bank number in the macro path {path}")
            index = 1 + int(match.group(1))
        else:
            fail(f"macro {path} is a {kind}, not a calibration or bank macro")
        if ordered[index] is not None:
            fail(f"two macros for {MACRO_NAMES[index]}: {ordered[index]} and {path}")
        ordered[index] = path
    if len(found) != 9 or None in ordered:
        fail(f"{len(found)} SRAM macros found, one calibration and eight bank macros expected")
    return ordered


def write_probes(folder, paths):
    """Pin assignments and model access for the nine macros."""
    path = os.path.join(folder, "macro_probes.svh")
    scopes = []
    for name in paths:
        # An escaped name ends at the space after it.
        scopes.append("dut." + (name + " " if name.startswith("\\") else name))
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("// Written by tests/reset_macro/run.py\n\n")
        for index, scope in enumerate(scopes):
            pad = "1'b0, " if index == 0 else ""
            handle.write(f"assign macro_pins[{index}] = {{\n"
                         f"    {scope}.A_CLK, {scope}.A_MEN, {scope}.A_WEN, {scope}.A_REN,\n"
                         f"    {{{pad}{scope}.A_ADDR}}, {scope}.A_DIN, {scope}.A_DLY, {scope}.A_BM,\n"
                         f"    {scope}.A_BIST_CLK, {scope}.A_BIST_EN, {scope}.A_BIST_MEN,\n"
                         f"    {scope}.A_BIST_WEN, {scope}.A_BIST_REN, {{{pad}{scope}.A_BIST_ADDR}},\n"
                         f"    {scope}.A_BIST_DIN, {scope}.A_BIST_BM}};\n\n")

        handle.write("function automatic logic [63:0] model_word(input int macro, input int address);\n"
                     "    case (macro)\n")
        for index, scope in enumerate(scopes):
            handle.write(f"        {index}: return {scope}.i_SRAM_1P_behavioral_bm_bist.memory[address];\n")
        handle.write("        default: return '0;\n    endcase\nendfunction\n\n")

        handle.write("task automatic model_write(input int macro, input int address, input logic [63:0] value);\n"
                     "    case (macro)\n")
        for index, scope in enumerate(scopes):
            handle.write(f"        {index}: {scope}.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;\n")
        handle.write("        default: ;\n    endcase\nendtask\n")
    return path


def read_run(lines):
    """The run's reports by window."""
    run = {"resets": {}, "pins": {}, "memory": {}, "totals": None, "loaded": None, "details": [], "end": False}
    for line in lines:
        match = RESET_LINE.match(line)
        if match:
            number = int(match.group(1))
            run["resets"][number] = {"kind": match.group(2), "time": float(match.group(3)),
                                     "before_edge": float(match.group(4)), "length": float(match.group(5)),
                                     "due": [] if match.group(6) == "none" else match.group(6).split(",")}
            continue
        match = PINS_LINE.match(line)
        if match:
            run["pins"][int(match.group(1))] = {"changes": int(match.group(2)), "late": int(match.group(3)),
                                                "macros": match.group(4), "macro": match.group(5),
                                                "pin": match.group(6), "time": match.group(7)}
            continue
        match = MEMORY_LINE.match(line)
        if match:
            figures = [int(match.group(index)) for index in range(3, 6)]
            run["memory"].setdefault(int(match.group(1)), {})[match.group(2)] = figures
            continue
        match = TOTALS_LINE.match(line)
        if match:
            run["totals"] = [int(match.group(index)) for index in range(1, 9)]
            continue
        match = LOADED_LINE.match(line)
        if match:
            run["loaded"] = (int(match.group(1)), int(match.group(2)))
            continue
        if DETAIL_LINE.match(line):
            run["details"].append(line[len("RESET_MACRO "):])
        if line.startswith("RESET_MACRO end "):
            run["end"] = True
    return run


def judge_run(name, run, resets, corrupt):
    """Problems of one run, and its table rows."""
    problems = []
    rows = []
    if run["loaded"] != (1024, 0):
        problems.append(f"{name}: the calibration was not loaded and read back whole ({run['loaded']})")
    if len(run["resets"]) != resets or sorted(run["resets"]) != list(range(1, resets + 1)):
        problems.append(f"{name}: {len(run['resets'])} resets reported, {resets} asked for")

    for window in range(resets + 1):
        reset = run["resets"].get(window)
        pins = run["pins"].get(window)
        memory = run["memory"].get(window, {})
        label = f"{name} reset {window}" if window else f"{name} before the first reset"
        if pins is None:
            problems.append(f"{label}: no pin report")
        elif pins["changes"] == 0:
            problems.append(f"{label}: no macro pin changed, so nothing was judged")
        elif pins["late"]:
            count = len(pins["macros"].split(","))
            problems.append(f"{label}: {pins['late']} macro input changes away from a rising edge of pclk in "
                            f"{count} macros, the first {pins['macro']} {pins['pin']} at {pins['time']} ns")
        if sorted(memory) != sorted(MACRO_NAMES):
            problems.append(f"{label}: the read-back judged {len(memory)} of the 9 macros")
        changed = sum(figures[2] for figures in memory.values())
        taken = sum(figures[1] for figures in memory.values())
        if changed:
            first = next(macro for macro in MACRO_NAMES if memory.get(macro, [0, 0, 0])[2])
            problems.append(f"{label}: {changed} words changed other than by the writes due, the first in {first}")
        if reset:
            when = f"{reset['time']:.3f}"
            edge = f"{reset['before_edge']:.3f}" if reset["before_edge"] >= 0 else "stopped"
            due = ",".join(reset["due"]) or "none"
            kind = reset["kind"]
        else:
            when, edge, due, kind = "-", "-", "-", "baseline"
        late = "-" if pins is None else str(pins["late"])
        first = "-" if pins is None or not pins["late"] else f"{pins['macro']} {pins['pin']} at {pins['time']}"
        rows.append((name, window, kind, when, edge, due, late, first, changed, taken))

    totals = run["totals"]
    if totals is None:
        problems.append(f"{name}: no totals line")
        return problems, rows
    _, due_bank, due_cal, near_edge, run_faults, register_faults, _, refused = totals
    if run_faults:
        problems.append(f"{name}: {run_faults} faults in the dumps, the read-backs or the set-up of a reset")
    if register_faults:
        problems.append(f"{name}: {register_faults} registers not at their reset values after a reset")
    if refused:
        problems.append(f"{name}: {refused} SPI transactions refused")

    # Coverage of the reset points
    kinds = [reset["kind"] for reset in run["resets"].values()]
    if name == "load":
        if near_edge == 0:
            problems.append("load: no reset less than 1 ns before a rising edge")
        if due_bank == 0:
            problems.append("load: no reset in a cycle at whose end a bank writes")
    if name == "pending":
        pending = [reset for reset in run["resets"].values() if reset["kind"] == "pending"]
        if not any("cal" in reset["due"] for reset in pending):
            problems.append("pending: no reset in the cycle at whose end the calibration write lands")
        if not any("cal" not in reset["due"] for reset in pending):
            problems.append("pending: no reset while the calibration write was pending")
        if due_bank == 0:
            problems.append("pending: no reset in a cycle at whose end a bank writes")
        if "landed" in kinds:
            problems.append("pending: a calibration write landed before its reset")
    if name == "stopped" and resets >= 2 and sorted(set(kinds)) != ["stopped_high", "stopped_low"]:
        problems.append("stopped: pclk was not stopped both high and low")
    if corrupt and not any(line.startswith("corrupt ") for line in run["details"]):
        problems.append(f"{name}: no word was corrupted")
    return problems, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--work")
    parser.add_argument("--runs", default=",".join(RUNS))
    parser.add_argument("--resets", type=int, help="resets in each run, default 10, 10 and 4")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one macro word before each read-back, which must fail")
    arguments = parser.parse_args()
    started = time.monotonic()
    print(f"reset_macro: seed {arguments.seed}")

    # Kit models and tools
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    stdcell_model = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    primitive_model = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
    io_model = os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")
    sram_models = [os.path.join(kit, "sg13g2_sram", "verilog", name) for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{CAL_MACRO}.v",
        f"{BANK_MACRO}.v")]
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    kit_files = [io_model] + sram_models + ([liberty] if arguments.netlist else [stdcell_model, primitive_model])
    for model in kit_files:
        if not os.path.isfile(model):
            fail(f"kit model {model} not found")
    tools = ["verilator"] + (["yosys"] if arguments.netlist else [])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    top = os.path.join(HERE, f"{TOP}.sv")
    common = os.path.join(ROOT, "tests", "common")
    workload = [os.path.join(ROOT, "tests", "cases", "workload", name) for name in ("setup.hex", "cal.hex")]
    for path in [top, os.path.join(common, "spi_master.svh")] + workload:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    sram_enable = load_sram_enable()

    kind = "netlist" if arguments.netlist else "rtl"
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "reset_macro", kind))
    os.makedirs(work, exist_ok=True)
    runs = [name for name in arguments.runs.split(",") if name]
    if not runs:
        fail("no run given")
    for name in runs:
        if name not in RUNS:
            fail(f"unknown run {name}, the runs are {', '.join(RUNS)}")
    resets = {name: arguments.resets if arguments.resets is not None else RUNS[name] for name in runs}
    if any(count < 1 or count > 32 for count in resets.values()):
        fail("a run takes 1 to 32 resets")

    # Design sources
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} not found")
        with open(netlist, encoding="utf-8", errors="replace") as handle:
            text = handle.read()

        # Filler, corner and supply pad cells have no pins in the netlist.
        # The routed netlist holds about 600,000 of them, so a copy without
        # them is simulated.
        text, removed = sram_enable.UNCONNECTED_INSTANCE.subn("", text)
        netlist_copy = os.path.join(work, "netlist.v")
        with open(netlist_copy, "w", encoding="utf-8") as handle:
            handle.write(f"// Written by tests/reset_macro/run.py from {netlist}\n")
            handle.write(f"// without its {removed} unconnected cell instances\n")
            handle.write(text)

        # The kit's cell models do not simulate the netlist in Verilator,
        # so the cells run on functional models that Yosys writes from
        # the slow Liberty. The kit's pad and SRAM models are kept.
        cell_models = sram_enable.write_cell_models(work, liberty)
        modelled = set()
        for model in cell_models + [io_model] + sram_models:
            with open(model, encoding="utf-8", errors="replace") as handle:
                modelled.update(sram_enable.MODULE_NAME.findall(handle.read()))
        cells = set(sram_enable.CELL_INSTANCE.findall(text)) - {"module"}
        missing = sorted(cells - modelled)
        if missing:
            fail(f"no model for {len(missing)} cells of the netlist: {', '.join(missing[:10])}")
        sources = cell_models + [io_model] + sram_models + [netlist_copy]
        found = MACRO_INSTANCE.findall(text)
    else:
        with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
            design = json.load(handle)
        sources = [os.path.join(ROOT, name) for name in design["files"]]
        for path in sources:
            if not os.path.isfile(path):
                fail(f"RTL file {path} not found")
        sources = [primitive_model, stdcell_model, io_model] + sram_models + sources
        found = [(CAL_MACRO if index == 0 else BANK_MACRO, path)
                 for index, path in enumerate(sram_enable.RTL_MACROS)]
    paths = order_macros(found)
    write_probes(work, paths)

    # Build
    # The runs are long against the compile, so the model is optimized.
    # The netlist drives its ports straight into the pads' inout pins,
    # which Verilator reports as an error although it simulates them
    # correctly.
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-CFLAGS", "-O1",
               "-j", str(arguments.jobs), "--top-module", TOP, "-Mdir", objects, "-o", TOP,
               f"-I{work}", f"-I{common}", *sources, top]
    try:
        build = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the build ran past {BUILD_TIMEOUT_S} s")
    built = time.monotonic()
    with open(os.path.join(work, "build.log"), "w", encoding="utf-8") as handle:
        handle.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    binary = os.path.join(objects, TOP)
    if build.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        fail(f"verilator stopped (see {work}/build.log)")
    design_name = f"netlist {arguments.netlist}" if arguments.netlist else "rtl"
    print(f"reset_macro: {design_name}, built in {built - started:.0f} s")

    # Runs
    # The top reads the workload's set-up and calibration from tests/cases,
    # so it runs from the project's root. Up to --jobs runs share the
    # cores at a time.
    timeout = RUN_TIMEOUT_S[kind]
    waiting = list(runs)
    active = {}
    finished = {}
    while waiting or active:
        while waiting and len(active) < max(arguments.jobs, 1):
            name = waiting.pop(0)
            log = open(os.path.join(work, f"{name}.log"), "w", encoding="utf-8")
            command = [binary, f"+run={name}", f"+seed={arguments.seed}", f"+resets={resets[name]}"]
            if arguments.corrupt:
                command.append("+corrupt")
            process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, text=True)
            active[name] = (process, log, time.monotonic())
        time.sleep(0.5)
        for name, (process, log, run_started) in list(active.items()):
            seconds = time.monotonic() - run_started
            if process.poll() is None and seconds <= timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                returncode = None
            else:
                returncode = process.returncode
            log.close()
            finished[name] = (returncode, seconds)
            del active[name]

    # Results
    problems = []
    rows = []
    details = {}
    print("")
    print(f"{'run':<9} {'resets':>6} {'sim ms':>8} {'seconds':>8}")
    for name in runs:
        log = os.path.join(work, f"{name}.log")
        returncode, seconds = finished[name]
        with open(log, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
        run = read_run(lines)
        if returncode is None:
            problems.append(f"{name}: the simulation ran past {timeout} s (see {log})")
        elif returncode != 0 or not run["end"]:
            problems.append(f"{name}: the simulation stopped before its end (see {log})")
        run_problems, run_rows = judge_run(name, run, resets[name], arguments.corrupt)
        problems += run_problems
        rows += run_rows
        details[name] = run["details"]
        end = next((line.split()[2] for line in lines if line.startswith("RESET_MACRO end ")), None)
        simulated = f"{float(end) / 1e6:.1f}" if end else "-"
        print(f"{name:<9} {resets[name]:>6} {simulated:>8} {seconds:>8.0f}")

    # Resets
    print("")
    print(f"{'run':<9} {'reset':>5} {'kind':<13} {'time ns':>14} {'before edge':>11} {'due':<24} "
          f"{'late':>6}  {'first late change':<40} {'changed':>7} {'took':>5}")
    for name, window, kind, when, edge, due, late, first, changed, taken in rows:
        print(f"{name:<9} {window:>5} {kind:<13} {when:>14} {edge:>11} {due:<24} {late:>6}  "
              f"{first:<40} {changed:>7} {taken:>5}")

    # First details
    for name in runs:
        if details[name]:
            print("")
            print(f"First reports of the {name} run:")
            for line in details[name][:12]:
                print(f"  {line}")

    # Verdict
    print("")
    print(f"reset_macro: {len(runs)} runs, {sum(resets.values())} resets, seed {arguments.seed}, "
          f"in {time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"reset_macro: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print("reset_macro: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
