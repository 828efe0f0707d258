#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Memory self-test against stuck bits and address lines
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
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = {"rtl": 300, "netlist": 3600}
TOP = "mbist_fault_tb"

STATUS_MBIST_BUSY = 2
STATUS_MBIST_DONE = 3
STATUS_MBIST_FAIL = 4
CONTROL_MBIST = 5

MACRO_LINE = re.compile(r"^MACRO (\S+) words (\d+)$")
BANK_INDEX = re.compile(r"bank_slice\D{0,4}(\d+)")


def fail(message):
    print(f"mbist_fault: FAIL: {message}")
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


def result_bit(scope, words):
    """MBIST_RESULT bit of a macro: 0 for calibration, 1 + n for bank n."""
    if words == 512:
        return 0
    match = BANK_INDEX.search(scope)
    if not match or not 0 <= int(match.group(1)) <= 7:
        fail(f"no bank number in the macro scope {scope}")
    return 1 + int(match.group(1))


def fault_cases(macros):
    """One stuck bit and one stuck address line for each macro."""
    cases = []
    for scope, words in macros:
        index = result_bit(scope, words)
        address_width = words.bit_length() - 1
        name = "u_cal" if index == 0 else f"u_bank[{index - 1}]"
        bit = {"kind": "bit", "address": (97 * index + 13) % words, "bit": (23 * index + 5) % 64,
               "value": index % 2}
        line = {"kind": "address", "line": (index + 8) % address_width,
                "value": (index + 1) % 2}
        for fault in (bit, line):
            cases.append({"name": name, "scope": scope, "index": index, "fault": fault,
                          "expect": 1 << index})
    return cases


def describe(fault):
    if fault is None:
        return "none"
    if fault["kind"] == "bit":
        return f"bit {fault['bit']} of word {fault['address']} at {fault['value']}"
    return f"address line {fault['line']} at {fault['value']}"


def plusargs(case, keep_fault):
    fault = case["fault"]
    if fault is None or not keep_fault:
        return []
    arguments = [f"+fault_macro={case['scope']}", f"+fault_kind={fault['kind']}",
                 f"+fault_value={fault['value']}"]
    if fault["kind"] == "bit":
        arguments += [f"+fault_address={fault['address']}", f"+fault_bit={fault['bit']}"]
    else:
        arguments.append(f"+fault_line={fault['line']}")
    return arguments


def read_value(lines, key):
    for line in lines:
        if line.startswith(key + " "):
            return line.split()[1:]
    return None


def judge(case, output, keep_fault):
    """Problems in one run's output, against the result that its fault must give."""
    lines = output.splitlines()
    problems = []
    if "END" not in lines:
        return ["the bench did not reach its end"]
    problems += [line for line in lines if line.startswith("ERROR")]
    ident = read_value(lines, "ID")
    if ident != ["0x4b535001"]:
        problems.append(f"ID read {ident}, expected 0x4b535001")
    pins = read_value(lines, "PINS")
    status = read_value(lines, "STATUS")
    control = read_value(lines, "CONTROL")
    result = read_value(lines, "MBIST_RESULT")
    if not pins or not status or not control or not result:
        return problems + ["a result line is missing"]
    try:
        done = pins[1]
        fail_pin = pins[3]
        status = int(status[0], 16)
        control = int(control[0], 16)
        result = int(result[0], 16)
    except (IndexError, ValueError):
        return problems + ["a result line could not be read"]

    expect = case["expect"]
    if case["fault"] is not None and keep_fault:
        armed = [line for line in lines if line.startswith(f"FAULT {case['scope']} ")]
        if not armed or "not armed" in armed[0]:
            problems.append("the fault was not armed in the model")
    if done != "1":
        problems.append(f"mbist_done is {done}")
    if fail_pin != ("1" if expect else "0"):
        problems.append(f"mbist_fail is {fail_pin}, expected {1 if expect else 0}")
    if result != expect:
        problems.append(f"MBIST_RESULT is 0x{result:03x}, expected 0x{expect:03x}")
    if (status >> STATUS_MBIST_DONE) & 1 != 1 or (status >> STATUS_MBIST_BUSY) & 1 != 0:
        problems.append(f"STATUS is 0x{status:02x}, MBIST_DONE and not MBIST_BUSY expected")
    if (status >> STATUS_MBIST_FAIL) & 1 != (1 if expect else 0):
        problems.append(f"STATUS.MBIST_FAIL is {(status >> STATUS_MBIST_FAIL) & 1}")
    if (control >> CONTROL_MBIST) & 1:
        problems.append("CONTROL.MBIST still set after the self-test")
    words = read_value(lines, "OUTPUT_WORDS")
    if words != ["0"]:
        problems.append(f"out_valid was high in {words} cycles")
    return problems


def simulate(binary, work, tag, arguments, timeout):
    log = os.path.join(work, f"{tag}.log")
    started = time.monotonic()
    try:
        run = subprocess.run([binary, *arguments], cwd=work, capture_output=True, text=True,
                             timeout=timeout)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        output = f"the simulation ran past {timeout} s\n"
    with open(log, "w", encoding="utf-8") as handle:
        handle.write(" ".join(arguments) + "\n" + output)
    return output, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--work")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--macros", help="comma-separated result bits to run, default all nine")
    parser.add_argument("--no-fault", action="store_true",
                        help="run the fault cases with the fault-free model, which the checker must fail")
    arguments = parser.parse_args()
    started = time.monotonic()

    # Kit models, with the project's fault model in place of the SRAM models
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    stdcell_model = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    primitive_model = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
    io_model = os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    fault_model = os.path.join(HERE, "sram_fault_model.sv")
    bench = os.path.join(HERE, f"{TOP}.sv")
    cell_files = [liberty] if arguments.netlist else [stdcell_model, primitive_model]
    for path in (*cell_files, io_model, fault_model, bench):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    tools = ["verilator"] + (["yosys"] if arguments.netlist else [])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    kind = "netlist" if arguments.netlist else "rtl"
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "mbist_fault", kind))
    os.makedirs(work, exist_ok=True)

    # Design sources
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} not found")
        with open(netlist, encoding="utf-8", errors="replace") as handle:
            text = handle.read()

        # Cell instances without pins, such as supply pads and filler or
        # corner cells, are dropped from a copy as in the SRAM enable check.
        sram_enable = load_sram_enable()
        text, removed = sram_enable.UNCONNECTED_INSTANCE.subn("", text)
        netlist_copy = os.path.join(work, "netlist.v")
        with open(netlist_copy, "w", encoding="utf-8") as handle:
            handle.write(f"// Written by tests/mbist_fault/run.py from {netlist}\n")
            handle.write(f"// without its {removed} unconnected cell instances\n")
            handle.write(text)

        # The kit's cell models do not simulate the netlist in Verilator,
        # so the cells run on functional models that Yosys writes from the
        # slow Liberty. The kit's pad models and the fault model are kept.
        cell_models = sram_enable.write_cell_models(work, liberty)
        models = cell_models + [io_model, fault_model]
        modelled = set()
        for model in models:
            with open(model, encoding="utf-8", errors="replace") as handle:
                modelled.update(sram_enable.MODULE_NAME.findall(handle.read()))
        cells = set(sram_enable.CELL_INSTANCE.findall(text)) - {"module"}
        missing = sorted(cells - modelled)
        if missing:
            fail(f"no model for {len(missing)} cells of the netlist: {', '.join(missing[:10])}")
        sources = [netlist_copy]
    else:
        with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
            design = json.load(handle)
        sources = [os.path.join(ROOT, name) for name in design["files"]]
        for path in sources:
            if not os.path.isfile(path):
                fail(f"RTL file {path} not found")
        models = [primitive_model, stdcell_model, io_model, fault_model]

    # Build
    # An RTL run is short and the C++ compile is most of its time, so the
    # RTL model is compiled without optimization. A netlist run is about
    # five times slower that way, so the netlist model is optimized.
    objects = os.path.join(work, "obj")
    timeout = RUN_TIMEOUT_S[kind]
    optimization = "-O0" if kind == "rtl" else "-O1"
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-CFLAGS", optimization,
               "-j", str(arguments.jobs), "--top-module", TOP, "-Mdir", objects, "-o", TOP,
               "-I" + os.path.join(ROOT, "tests", "common"),
               *models, *sources, bench]
    try:
        build = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the build ran past {BUILD_TIMEOUT_S} s")
    with open(os.path.join(work, "build.log"), "w", encoding="utf-8") as handle:
        handle.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    binary = os.path.join(objects, TOP)
    if build.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        fail(f"verilator stopped (see {work}/build.log)")
    design_name = f"netlist {arguments.netlist}" if arguments.netlist else "rtl"
    print(f"mbist_fault: {design_name}, built in {time.monotonic() - started:.0f} s")

    # Fault-free run
    # It must pass, and it names the nine macro scopes that the fault
    # runs arm their faults in.
    clean = {"name": "all", "scope": "", "index": -1, "fault": None, "expect": 0}
    output, seconds = simulate(binary, work, "clean", [], timeout)
    macros = []
    for line in output.splitlines():
        match = MACRO_LINE.match(line)
        if match:
            macros.append((match.group(1), int(match.group(2))))
    if len(macros) != 9:
        fail(f"{len(macros)} macro models in the clean run, 9 expected (see {work}/clean.log)")
    if sorted(result_bit(scope, words) for scope, words in macros) != list(range(9)):
        fail("the macro scopes do not give result bits 0 to 8 once each")
    clean_problems = judge(clean, output, True)
    cycles = read_value(output.splitlines(), "CYCLES")
    cycles = cycles[0] if cycles else "-"

    # Fault runs
    cases = fault_cases(macros)
    if arguments.macros:
        wanted = {int(item) for item in arguments.macros.split(",") if item}
        cases = [case for case in cases if case["index"] in wanted]
    keep_fault = not arguments.no_fault

    def run_case(case):
        tag = f"{case['name'].replace('[', '').replace(']', '')}_{case['fault']['kind']}"
        output, seconds = simulate(binary, work, tag, plusargs(case, keep_fault), timeout)
        lines = output.splitlines()
        result = read_value(lines, "MBIST_RESULT")
        return case, judge(case, output, keep_fault), seconds, result[0] if result else "-"

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(run_case, cases))

    # Results
    print("")
    print(f"{'macro':<11} {'fault':<36} {'expected':>9} {'result':>11} {'seconds':>8} {'verdict':>8}")
    print(f"{'none':<11} {'none':<36} {'0x000':>9} {'':>11} {seconds:>8.1f} "
          f"{'FAIL' if clean_problems else 'pass':>8}")
    problems = [f"clean run: {problem}" for problem in clean_problems]
    for case, case_problems, seconds, result in outcomes:
        fault = describe(case["fault"]) if keep_fault else f"none ({describe(case['fault'])})"
        print(f"{case['name']:<11} {fault:<36} {'0x%03x' % case['expect']:>9} {result:>11} "
              f"{seconds:>8.1f} {'FAIL' if case_problems else 'pass':>8}")
        problems += [f"{case['name']} {describe(case['fault'])}: {problem}" for problem in case_problems]

    print("")
    print(f"mbist_fault: {len(outcomes) + 1} runs of {cycles} self-test cycles in "
          f"{time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"mbist_fault: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print("mbist_fault: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
