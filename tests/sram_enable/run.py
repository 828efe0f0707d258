#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# SRAM enables against accesses on chip bench runs
# ----------------------------------------------------------------------

import argparse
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
RUN_TIMEOUT_S = 600

# Every run that starts the chip clears the banks and calibrates through
# u_cal, the workload and dump runs read every bank, and MBIST alone drives
# the BIST ports.
RUNS = ("workload", "calibration", "dump", "mbist")

# Macro instances below the bench's dut, as the RTL names them
RTL_MACROS = ["u_core.u_cal_port.u_sram_cal.u_cal"] + [
    f"u_core.u_hist_array.bank_slice[{n}].u_bank_engine.u_bank.u_bank" for n in range(8)]
MACRO_INSTANCE = re.compile(r"^\s*RM_IHPSG13_1P_\w+\s+(\\\S+|\w+)\s*\(", re.M)
REPORT_LINE = re.compile(r"^(\S+)\s+(function|bist)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$")
WRAPPER_TOP = "sram_enable_top"


def fail(message):
    print(f"sram_enable: FAIL: {message}")
    sys.exit(1)


def write_wrapper(folder, macros):
    """Wrapper top around the unchanged bench, and the scopes it traces."""
    top = os.path.join(folder, f"{WRAPPER_TOP}.sv")
    with open(top, "w", encoding="utf-8") as handle:
        handle.write(f"""// Written by tests/sram_enable/run.py
`timescale 1ns / 1ps

module {WRAPPER_TOP};

    keta_sfp_tb bench ();

    string file_name;

    initial begin
        if (!$value$plusargs("sram_vcd=%s", file_name))
            file_name = "sram_enable.vcd";
        $dumpfile(file_name);
        $dumpvars(0, {WRAPPER_TOP});
    end

endmodule
""")

    # Verilator takes no scope from $dumpvars, so the trace is cut down to
    # the macros' own pins here. Their behavioral cores are one level down.
    control = os.path.join(folder, f"{WRAPPER_TOP}.vlt")
    with open(control, "w", encoding="utf-8") as handle:
        handle.write("// Written by tests/sram_enable/run.py\n`verilator_config\n")
        handle.write('tracing_off -scope "*"\n')
        for macro in macros:
            handle.write(f'tracing_on -scope "{WRAPPER_TOP}.bench.dut.{macro}" -levels 1\n')
    return top, control


def read_report(text, totals):
    """Add the checker's per-port figures to totals; True if all 18 ports are there."""
    rows = 0
    for line in text.splitlines():
        match = REPORT_LINE.match(line)
        if not match:
            continue
        macro = match.group(1).split(".bench.dut.", 1)[-1]
        figures = totals.setdefault((macro, match.group(2)), [0, 0, 0, 0])
        for index in range(4):
            figures[index] += int(match.group(3 + index))
        rows += 1
    return rows == 18


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--work")
    parser.add_argument("--runs", default=",".join(RUNS))
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    started = time.monotonic()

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
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    checker = os.path.join(ROOT, "scripts", "sram_enable.py")
    with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
        design = json.load(handle)
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    for path in [checker] + bench:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    kind = "netlist" if arguments.netlist else "rtl"
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "sram_enable", kind))
    os.makedirs(work, exist_ok=True)
    runs = [name for name in arguments.runs.split(",") if name]
    if not runs:
        fail("no bench run given")

    # Design sources
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} not found")
        sources = [netlist]
        with open(netlist, encoding="utf-8", errors="replace") as handle:
            text = handle.read()

        # The pad ring adds bond pads, which the kit gives no Verilog model.
        if re.search(r"^\s*bondpad_70x70\s", text, flags=re.M):
            bond_pad = os.path.join(work, "bondpad_70x70.v")
            with open(bond_pad, "w", encoding="utf-8") as model:
                model.write("module bondpad_70x70 (inout pad);\nendmodule\n")
            sources.append(bond_pad)

        # A flat netlist keeps the hierarchy in escaped instance names.
        macros = [name.lstrip("\\") for name in MACRO_INSTANCE.findall(text)]
    else:
        sources = []
        for name in design["files"]:
            path = os.path.join(ROOT, name)
            if not os.path.isfile(path):
                fail(f"RTL file {name} not found")
            sources.append(path)
        macros = list(RTL_MACROS)
    if len(macros) != 9:
        fail(f"{len(macros)} SRAM macro instances found, 9 expected")
    wrapper, control = write_wrapper(work, macros)

    # Build
    # The C++ compile takes most of the check's time and the runs are
    # short, so the model is compiled without optimization. The netlist
    # drives its ports straight into the pads' inout pins, which Verilator
    # reports as an error although it simulates them correctly.
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--trace", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-CFLAGS", "-O0",
               "-j", str(arguments.jobs), "--top-module", WRAPPER_TOP, "-Mdir", objects, "-o", "sram_enable",
               control, primitive_model, stdcell_model, io_model, *sram_models, *sources, *bench, wrapper]
    try:
        build = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the build ran past {BUILD_TIMEOUT_S} s")
    built = time.monotonic()
    with open(os.path.join(work, "build.log"), "w", encoding="utf-8") as handle:
        handle.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    binary = os.path.join(objects, "sram_enable")
    if build.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        fail(f"verilator stopped (see {work}/build.log)")
    design_name = f"netlist {arguments.netlist}" if arguments.netlist else "rtl"
    print(f"sram_enable: {design_name}, built in {built - started:.0f} s")

    # Bench runs
    # The bench reads its vectors from tests/cases, so it runs from the
    # project's root.
    problems = []
    totals = {}
    print("")
    print(f"{'run':<12} {'cycles':>8} {'VCD MB':>7} {'seconds':>8} {'bench':>6} {'check':>6}")
    for name in runs:
        vcd = os.path.join(work, f"{name}.vcd")
        log = os.path.join(work, f"{name}.log")
        report = os.path.join(work, f"{name}.txt")
        for stale in (vcd, report):
            if os.path.exists(stale):
                os.remove(stale)

        run_started = time.monotonic()
        output = ""
        returncode = None
        try:
            run = subprocess.run([binary, f"+test={name}", f"+sram_vcd={vcd}", "+period_ns=10"],
                                 cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
            output = run.stdout + run.stderr
            returncode = run.returncode
        except subprocess.TimeoutExpired:
            problems.append(f"{name}: the simulation ran past {RUN_TIMEOUT_S} s")
        with open(log, "w", encoding="utf-8") as handle:
            handle.write(output)
        lines = output.splitlines()
        cycles = next((line.split()[2] for line in lines if line.startswith("FIGURE cycles ")), "-")
        bench_pass = (returncode == 0 and "BENCH PASS" in lines
                      and not any(line.startswith("BENCH FAIL") for line in lines))
        if returncode is not None and not bench_pass:
            problems.append(f"{name}: the bench did not pass (see {log})")

        # Enable check
        check_pass = False
        size = os.path.getsize(vcd) / 1e6 if os.path.isfile(vcd) else 0.0
        if not os.path.isfile(vcd):
            problems.append(f"{name}: no VCD written")
        else:
            check = subprocess.run([sys.executable, checker, vcd, "--macros", "9"], capture_output=True, text=True)
            with open(report, "w", encoding="utf-8") as handle:
                handle.write(check.stdout + check.stderr)
            verdicts = [line.split(": ", 1)[1] for line in check.stdout.splitlines()
                        if line.startswith("sram_enable: ")]
            complete = read_report(check.stdout, totals)
            check_pass = check.returncode == 0 and complete and verdicts[-1:] == ["PASS"]
            if not check_pass:
                problems.append(f"{name}: {verdicts[-1] if verdicts else 'no verdict'} (see {report})")
        print(f"{name:<12} {cycles:>8} {size:>7.1f} {time.monotonic() - run_started:>8.0f} "
              f"{'pass' if bench_pass else 'FAIL':>6} {'pass' if check_pass else 'FAIL':>6}")

    # Ports reached
    print("")
    width = max([len(macro) for macro, _ in totals] + [5])
    print(f"{'macro':<{width}} {'port':<9} {'edges':>9} {'accesses':>9} {'idle on':>8} {'unknown':>8}")
    for (macro, port), (edges, accesses, idle, unknown) in sorted(totals.items()):
        print(f"{macro:<{width}} {port:<9} {edges:>9} {accesses:>9} {idle:>8} {unknown:>8}")
        if accesses == 0:
            problems.append(f"no access on the {port} port of {macro}")
    if len(totals) != 18:
        problems.append(f"{len(totals)} macro ports in the reports, 18 expected")

    # Verdict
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
