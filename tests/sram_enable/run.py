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
CELL_INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
UNCONNECTED_INSTANCE = re.compile(r"^[ \t]*\w+[ \t]+(?:\\\S+|\w+)[ \t]*\(\s*\);[ \t]*\n", re.M)
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)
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


def write_cell_models(folder, liberty):
    """Functional standard cells from the Liberty, and the cells it leaves out."""
    generated = os.path.join(folder, "sg13g2_stdcell_functional.v")
    log = os.path.join(folder, "cell_models.log")
    command = ["yosys", "-q", "-l", log, "-p",
               f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {generated}"]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(generated):
        print((result.stdout + result.stderr).strip()[-2000:])
        fail(f"yosys could not write the cell models (see {log})")

    # The Liberty gives the clock gates a statetable and no function, so
    # read_liberty skips them. The bond pads have no model in the kit.
    own = os.path.join(folder, "sg13g2_own_cells.sv")
    with open(own, "w", encoding="utf-8") as handle:
        handle.write("""// Written by tests/sram_enable/run.py

module sg13g2_lgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK
);

    logic enable_latch;

    always_latch
        if (!CLK)
            enable_latch = GATE;

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    logic enable_latch;

    always_latch
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule

module bondpad_70x70 (
    inout wire pad
);

endmodule
""")
    return [generated, own]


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
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    kit_files = [io_model] + sram_models + ([liberty] if arguments.netlist else [stdcell_model, primitive_model])
    for model in kit_files:
        if not os.path.isfile(model):
            fail(f"kit model {model} not found")
    tools = ["verilator"] + (["yosys"] if arguments.netlist else [])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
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
        with open(netlist, encoding="utf-8", errors="replace") as handle:
            text = handle.read()

        # Filler, corner and supply pad cells have no pins in the netlist.
        # The routed netlist holds about 600,000 of them, so a copy without
        # them is simulated.
        text, removed = UNCONNECTED_INSTANCE.subn("", text)
        netlist_copy = os.path.join(work, "netlist.v")
        with open(netlist_copy, "w", encoding="utf-8") as handle:
            handle.write(f"// Written by tests/sram_enable/run.py from {netlist}\n")
            handle.write(f"// without its {removed} unconnected cell instances\n")
            handle.write(text)

        # The kit's cell models do not simulate the netlist in Verilator,
        # so the cells run on functional models that Yosys writes from
        # the slow Liberty. The kit's pad and SRAM models are kept.
        cell_models = write_cell_models(work, liberty)
        modelled = set()
        for model in cell_models + [io_model] + sram_models:
            with open(model, encoding="utf-8", errors="replace") as handle:
                modelled.update(MODULE_NAME.findall(handle.read()))
        cells = set(CELL_INSTANCE.findall(text)) - {"module"}
        missing = sorted(cells - modelled)
        if missing:
            fail(f"no model for {len(missing)} cells of the netlist: {', '.join(missing[:10])}")
        sources = cell_models + [io_model] + sram_models + [netlist_copy]

        # A flat netlist keeps the hierarchy in escaped instance names.
        macros = [name.lstrip("\\") for name in MACRO_INSTANCE.findall(text)]
    else:
        sources = []
        for name in design["files"]:
            path = os.path.join(ROOT, name)
            if not os.path.isfile(path):
                fail(f"RTL file {name} not found")
            sources.append(path)
        sources = [primitive_model, stdcell_model, io_model] + sram_models + sources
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
               control, *sources, *bench, wrapper]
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
    # project's root. Up to --jobs runs share the cores at a time.
    waiting = list(runs)
    active = {}
    finished = {}
    while waiting or active:
        while waiting and len(active) < max(arguments.jobs, 1):
            name = waiting.pop(0)
            vcd = os.path.join(work, f"{name}.vcd")
            for stale in (vcd, os.path.join(work, f"{name}.txt")):
                if os.path.exists(stale):
                    os.remove(stale)
            log = open(os.path.join(work, f"{name}.log"), "w", encoding="utf-8")
            process = subprocess.Popen([binary, f"+test={name}", f"+sram_vcd={vcd}", "+period_ns=10"],
                                       cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, text=True)
            active[name] = (process, log, time.monotonic())
        time.sleep(0.5)
        for name, (process, log, run_started) in list(active.items()):
            seconds = time.monotonic() - run_started
            if process.poll() is None and seconds <= RUN_TIMEOUT_S:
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

    # Enable check
    problems = []
    totals = {}
    print("")
    print(f"{'run':<12} {'cycles':>8} {'VCD MB':>7} {'seconds':>8} {'bench':>6} {'check':>6}")
    for name in runs:
        vcd = os.path.join(work, f"{name}.vcd")
        log = os.path.join(work, f"{name}.log")
        report = os.path.join(work, f"{name}.txt")
        returncode, seconds = finished[name]
        if returncode is None:
            problems.append(f"{name}: the simulation ran past {RUN_TIMEOUT_S} s")
        with open(log, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
        cycles = next((line.split()[2] for line in lines if line.startswith("FIGURE cycles ")), "-")
        bench_pass = (returncode == 0 and "BENCH PASS" in lines
                      and not any(line.startswith("BENCH FAIL") for line in lines))
        if returncode is not None and not bench_pass:
            problems.append(f"{name}: the bench did not pass (see {log})")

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
                verdict = verdicts[-1] if verdicts else "no verdict"
                if verdict == "PASS":
                    verdict = "the report does not give all 18 macro ports"
                problems.append(f"{name}: {verdict} (see {report})")
        print(f"{name:<12} {cycles:>8} {size:>7.1f} {seconds:>8.0f} "
              f"{'pass' if bench_pass else 'FAIL':>6} {'pass' if check_pass else 'FAIL':>6}")

    # Ports reached
    print("")
    width = max([len(macro) for macro, _ in totals] + [5])
    print(f"{'macro':<{width}} {'port':<9} {'edges':>9} {'accesses':>9} {'idle on':>8} {'unknown':>8}")
    for (macro, port), (edges, accesses, idle, unknown) in sorted(totals.items()):
        print(f"{macro:<{width}} {port:<9} {edges:>9} {accesses:>9} {idle:>8} {unknown:>8}")
        if accesses == 0:
            problems.append(f"no access on the {port} port of {macro}")
        if idle:
            problems.append(f"{macro} {port} port enabled on {idle} edges without an access")
        if unknown:
            problems.append(f"{macro} {port} port with an unknown enable on {unknown} edges")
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
