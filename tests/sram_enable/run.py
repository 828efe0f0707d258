#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# SRAM enables against accesses on bench runs in Icarus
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
TIMEOUT_S = 900

# The workload and dump runs use every bank's function port, and every run
# that starts the chip calibrates and reads u_cal. MBIST alone drives the
# BIST ports.
RUNS = ("workload", "calibration", "dump", "mbist")

# Macro instances below the bench's dut, as the RTL names them
RTL_MACROS = ["u_core.u_cal_port.u_sram_cal.u_cal"] + [
    f"u_core.u_hist_array.bank_slice[{n}].u_bank_engine.u_bank.u_bank" for n in range(8)]
MACRO_INSTANCE = re.compile(r"^\s*RM_IHPSG13_1P_\w+\s+(\\\S+|\w+)\s*\(", re.M)
PINS = ("A_CLK", "A_MEN", "A_REN", "A_WEN", "A_BIST_CLK", "A_BIST_MEN", "A_BIST_REN", "A_BIST_WEN")
REPORT_LINE = re.compile(r"^(\S+)\s+(function|bist)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$")


def fail(message):
    print(f"sram_enable: FAIL: {message}")
    sys.exit(1)


def load_reset_x():
    path = os.path.join(ROOT, "tests", "reset_x", "run.py")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    spec = importlib.util.spec_from_file_location("reset_x_run", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    # Its failures print under this run's name
    module.fail = fail
    return module


def write_dump_module(path, macros):
    """A second top module that dumps the enable pins of each macro."""
    lines = [
        "// Written by tests/sram_enable/run.py; do not edit",
        "module sram_enable_dump;",
        "    string file_name;",
        "    initial begin",
        "        if (!$value$plusargs(\"sram_vcd=%s\", file_name))",
        "            file_name = \"sram_enable.vcd\";",
        "        $dumpfile(file_name);",
    ]
    for macro in macros:
        scope = f"keta_sfp_tb.dut.{macro}"
        lines.append(f"        $dumpvars(1, {', '.join(scope + pin for pin in ['.' + p for p in PINS])});")
    lines += ["    end", "endmodule", ""]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--work")
    parser.add_argument("--runs", default=",".join(RUNS))
    arguments = parser.parse_args()
    started = time.monotonic()
    reset_x = load_reset_x()

    # Kit models
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    stdcell_model = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    primitive_model = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
    io_model = os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")
    sram_models = [os.path.join(kit, "sg13g2_sram", "verilog", name) for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_1024x64_c2_bm_bist.v")]
    for model in [stdcell_model, primitive_model, io_model] + sram_models:
        if not os.path.isfile(model):
            fail(f"kit model {model} not found")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    checker = os.path.join(ROOT, "scripts", "sram_enable.py")
    bench = os.path.join(ROOT, "tb", "keta_sfp_tb.sv")
    for path in (checker, bench):
        if not os.path.isfile(path):
            fail(f"{path} not found")

    kind = "netlist" if arguments.netlist else "rtl"
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "sram_enable", kind))
    os.makedirs(work, exist_ok=True)
    runs = [name for name in arguments.runs.split(",") if name]
    if not runs:
        fail("no bench run given")

    # Design sources
    sources = []
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} not found")
        sources.append(netlist)
        with open(netlist, encoding="utf-8", errors="replace") as handle:
            text = handle.read()

        # The pad ring adds bond pads, which the kit gives no Verilog model.
        if re.search(r"^\s*bondpad_70x70\s", text, flags=re.M):
            bond_pad = os.path.join(work, "bondpad_70x70.v")
            with open(bond_pad, "w", encoding="utf-8") as model:
                model.write("module bondpad_70x70 (inout pad);\nendmodule\n")
            sources.append(bond_pad)

        # A flat netlist keeps the hierarchy in escaped instance names.
        macros = [name + " " if name.startswith("\\") else name for name in MACRO_INSTANCE.findall(text)]
        cell_model = os.path.join(work, "sg13g2_stdcell_delayed.v")
        reset_x.delayed_sequential_models(stdcell_model, cell_model)
    else:
        with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
            design = json.load(handle)
        source_folder = os.path.join(work, "rtl")
        os.makedirs(source_folder, exist_ok=True)
        for name in design["files"]:
            path = os.path.join(ROOT, name)
            if not os.path.isfile(path):
                fail(f"RTL file {name} not found")
            with open(path, encoding="utf-8") as handle:
                text = reset_x.strip_concurrent_assertions(handle.read())
            copy = os.path.join(source_folder, os.path.basename(name))
            with open(copy, "w", encoding="utf-8") as handle:
                handle.write(text)
            sources.append(copy)
        macros = list(RTL_MACROS)
        cell_model = stdcell_model
    if len(macros) != 9:
        fail(f"{len(macros)} SRAM macro instances found, 9 expected")
    dump_module = os.path.join(work, "sram_enable_dump.sv")
    write_dump_module(dump_module, macros)

    # Build
    binary = os.path.join(work, "sram_enable.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "keta_sfp_tb", "-s", "sram_enable_dump", "-o", binary,
               primitive_model, cell_model, io_model, *sram_models, *sources, bench, dump_module]
    build = subprocess.run(command, cwd=work, capture_output=True, text=True)
    built = time.monotonic()
    with open(os.path.join(work, "build.log"), "w", encoding="utf-8") as handle:
        handle.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode != 0:
        # The kit models' ifnone paths give one sorry line each and no error.
        messages = [line for line in (build.stdout + build.stderr).splitlines()
                    if "ifnone with an edge-sensitive path" not in line]
        print("\n".join(messages[:30]))
        fail(f"iverilog stopped (see {work}/build.log)")
    print(f"sram_enable: {kind}{' ' + arguments.netlist if arguments.netlist else ''}, built in {built - started:.0f} s")

    # Bench runs
    # The bench reads its vectors from tests/cases, so it runs from the
    # project's root.
    problems = []
    totals = {}
    print("")
    print(f"{'run':<12} {'cycles':>8} {'seconds':>8} {'bench':>6} {'check':>6}")
    for name in runs:
        vcd = os.path.join(work, f"{name}.vcd")
        log = os.path.join(work, f"{name}.log")
        report = os.path.join(work, f"{name}.txt")
        for stale in (vcd, report):
            if os.path.exists(stale):
                os.remove(stale)
        run_started = time.monotonic()
        try:
            run = subprocess.run(["vvp", "-n", binary, f"+test={name}", f"+sram_vcd={vcd}", "+period_ns=10"],
                                 cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
            output = run.stdout + run.stderr
            returncode = run.returncode
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            returncode = None
        seconds = time.monotonic() - run_started
        with open(log, "w", encoding="utf-8") as handle:
            handle.write(output)
        lines = output.splitlines()
        cycles = next((line.split()[2] for line in lines if line.startswith("FIGURE cycles ")), "-")
        bench_pass = returncode == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)

        # Enable check
        check_pass = False
        if not os.path.isfile(vcd):
            problems.append(f"{name}: no VCD written")
        else:
            check = subprocess.run([sys.executable, checker, vcd, "--macros", "9"], capture_output=True, text=True)
            with open(report, "w", encoding="utf-8") as handle:
                handle.write(check.stdout + check.stderr)
            check_pass = check.returncode == 0
            if not check_pass:
                verdicts = [line for line in check.stdout.splitlines() if line.startswith("sram_enable:")]
                problems.append(f"{name}: {verdicts[-1] if verdicts else 'no verdict'} (see {report})")
            for line in check.stdout.splitlines():
                match = REPORT_LINE.match(line)
                if match:
                    key = (match.group(1).split(".", 2)[-1], match.group(2))
                    totals.setdefault(key, [0, 0, 0, 0])
                    for index in range(4):
                        totals[key][index] += int(match.group(3 + index))
        if returncode is None:
            problems.append(f"{name}: the simulation ran past {TIMEOUT_S} s")
        elif not bench_pass:
            problems.append(f"{name}: the bench did not pass (see {log})")
        print(f"{name:<12} {cycles:>8} {seconds:>8.0f} {'pass' if bench_pass else 'FAIL':>6} "
              f"{'pass' if check_pass else 'FAIL':>6}")

    # Coverage of every port
    print("")
    width = max([len(macro) for macro, _ in totals] + [5])
    print(f"{'macro':<{width}} {'port':<9} {'edges':>9} {'accesses':>9} {'idle on':>8} {'unknown':>8}")
    for (macro, port), (edges, accesses, idle, unknown) in sorted(totals.items()):
        print(f"{macro:<{width}} {port:<9} {edges:>9} {accesses:>9} {idle:>8} {unknown:>8}")
        if accesses == 0:
            problems.append(f"{macro} {port} port was never accessed")
    if len(totals) != 18:
        problems.append(f"{len(totals)} macro ports in the reports, 18 expected")
    print("")
    print(f"sram_enable: {len(runs)} runs in {time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"sram_enable: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print("sram_enable: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
