#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Group clock stops on chip bench runs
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

# The idle run rests before every access, frame, reset and dump, the
# partial run sends frames with list mode off, and the MBIST run rests
# before the self-test. On RTL the short shapes, SPI, clear and reset runs
# add edges for the term rule at little cost. The netlist runs about
# twenty times slower, so it takes the first three alone.
RTL_RUNS = ("idle", "partial", "mbist", "shapes", "spi", "clear", "resets")
NETLIST_RUNS = ("idle", "partial", "mbist")
WRAPPER_TOP = "clock_stop_top"

GROUPS = ["front"] + [f"bank{k}" for k in range(8)] + ["output"]
RTL_CLOCKS = (["u_core.u_clock_groups.front_clock"]
              + [f"u_core.u_clock_groups.bank_clock[{k}]" for k in range(8)]
              + ["u_core.u_clock_groups.output_clock"])
GATE_INSTANCES = (["u_core.u_clock_groups.u_gate_front.u_cell"]
                  + [f"u_core.u_clock_groups.u_gate_bank[{k}].u_cell" for k in range(8)]
                  + ["u_core.u_clock_groups.u_gate_output.u_cell"])

# Surviving mutants of the sign-off mutant check, as a textual edit of one
# RTL file each: the file, the text as written, and the text with the mutant.
MUTANTS = {
    3: ("mbist_ctrl.sv",
        "bit 8 of the MBIST check word toggling while MBIST is idle",
        "            bist_expect  <= expect_stage;\n        end\n",
        "            bist_expect  <= expect_stage;\n        end else begin\n"
        "            bist_check[8] <= ~bist_check[8];\n        end\n"),
    19: ("clock_groups.sv",
         "calibration memory's BIST enable term of the front wake stuck at 1",
         "                     || bist_enable[0];\n",
         "                     || 1'b1;\n"),
    91: ("hist_array.sv",
         "held dump read term of slot_pending stuck at 1",
         "|| ((dump_waiting == 2'd2) && (dump_held_bank[1] == 3'(n)));",
         "|| ((1'b1) && (dump_held_bank[1] == 3'(n)));"),
}

CELL_INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
UNCONNECTED_INSTANCE = re.compile(r"^[ \t]*\w+[ \t]+(?:\\\S+|\w+)[ \t]*\(\s*\);[ \t]*\n", re.M)
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)
GROUP_LINE = re.compile(r"^CLOCK_STOP group (\w+) edges (\d+) term_checks (\d+) term_faults (\d+) "
                        r"rest_cycles (\d+) rest_faults (\d+)$")
VIOLATION_LINE = re.compile(r"^CLOCK_STOP violation (terms|rest) (\S+) ns (\w+) (.*)$")
VIOLATIONS_SHOWN = 5


def fail(message):
    print(f"clock_stop: FAIL: {message}")
    sys.exit(1)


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
        handle.write("""// Written by tests/clock_stop/run.py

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


def netlist_clocks(text):
    """Net on the GCLK pin of each group gate, in group order."""
    clocks = []
    for instance in GATE_INSTANCES:
        pattern = re.compile(r"^\s*sg13g2_slgcp_\d+\s+" + re.escape("\\" + instance) + r"\s+\((.*?)\);",
                             re.M | re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            fail(f"{len(found)} group gates named {instance} in the netlist, 1 expected")
        pin = re.search(r"\.GCLK\s*\(\s*(\\\S+|\w+)\s*\)", found[0])
        if not pin:
            fail(f"no GCLK net on {instance}")
        clocks.append(pin.group(1))
    return clocks


def write_group_clocks(folder, clocks):
    path = os.path.join(folder, "group_clocks.svh")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("// Written by tests/clock_stop/run.py\n")
        for index, net in enumerate(clocks):
            # An escaped name ends at the space after it.
            name = net + " " if net.startswith("\\") else net
            handle.write(f"assign group_clock[{index}] = bench.dut.{name};\n")
    return path


def mutant_sources(work, files, number):
    """Copy rtl/ into the work folder and apply one mutant to the copy."""
    name, _, written, mutated = MUTANTS[number]
    copy = os.path.join(work, "rtl")
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    path = os.path.join(copy, name)
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if text.count(written) != 1:
        fail(f"the text of mutant {number} is found {text.count(written)} times in rtl/{name}, 1 expected")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text.replace(written, mutated))
    sources = []
    for file_name in files:
        if not file_name.startswith("rtl/"):
            fail(f"RTL file {file_name} is outside rtl/")
        sources.append(os.path.join(copy, file_name[len("rtl/"):]))
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--work")
    parser.add_argument("--runs")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--mutant", type=int, choices=sorted(MUTANTS),
                        help="apply a surviving mutant to a copy of rtl/, which must fail")
    arguments = parser.parse_args()
    started = time.monotonic()
    if arguments.netlist and arguments.mutant:
        fail("a mutant applies to the RTL, not to a netlist")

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
    wrapper = os.path.join(HERE, f"{WRAPPER_TOP}.sv")
    with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
        design = json.load(handle)
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    for path in [wrapper] + bench:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    if arguments.netlist:
        kind = "netlist"
    elif arguments.mutant:
        kind = f"mutant{arguments.mutant}"
    else:
        kind = "rtl"
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "clock_stop", kind))
    os.makedirs(work, exist_ok=True)
    runs = arguments.runs.split(",") if arguments.runs else list(NETLIST_RUNS if arguments.netlist else RTL_RUNS)
    runs = [name for name in runs if name]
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
            handle.write(f"// Written by tests/clock_stop/run.py from {netlist}\n")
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
        clocks = netlist_clocks(text)
    else:
        if arguments.mutant:
            sources = mutant_sources(work, design["files"], arguments.mutant)
        else:
            sources = [os.path.join(ROOT, name) for name in design["files"]]
        for path in sources:
            if not os.path.isfile(path):
                fail(f"RTL file {path} not found")
        sources = [primitive_model, stdcell_model, io_model] + sram_models + sources
        clocks = list(RTL_CLOCKS)
    write_group_clocks(work, clocks)

    # Build
    # The C++ compile takes most of the check's time and the runs are
    # short, so the model is compiled without optimization. The netlist
    # drives its ports straight into the pads' inout pins, which Verilator
    # reports as an error although it simulates them correctly. Sign-off
    # runs its mutants without assertions, so a mutant is built the same way.
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-CFLAGS", "-O0",
               "-j", str(arguments.jobs), "--top-module", WRAPPER_TOP, "-Mdir", objects, "-o", "clock_stop",
               f"-I{work}"]
    if not arguments.netlist:
        command.append("-DGROUP_TERMS")
    if arguments.mutant:
        command.append("--no-assert")
    command += [*sources, *bench, wrapper]
    try:
        build = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the build ran past {BUILD_TIMEOUT_S} s")
    built = time.monotonic()
    with open(os.path.join(work, "build.log"), "w", encoding="utf-8") as handle:
        handle.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    binary = os.path.join(objects, "clock_stop")
    if build.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        fail(f"verilator stopped (see {work}/build.log)")
    if arguments.netlist:
        design_name = f"netlist {arguments.netlist}, rest rule only"
    elif arguments.mutant:
        design_name = f"rtl with mutant {arguments.mutant} ({MUTANTS[arguments.mutant][1]}), assertions off"
    else:
        design_name = "rtl"
    print(f"clock_stop: {design_name}, built in {built - started:.0f} s")

    # Bench runs
    # The bench reads its vectors from tests/cases, so it runs from the
    # project's root. Up to --jobs runs share the cores at a time.
    waiting = list(runs)
    active = {}
    finished = {}
    while waiting or active:
        while waiting and len(active) < max(arguments.jobs, 1):
            name = waiting.pop(0)
            log = open(os.path.join(work, f"{name}.log"), "w", encoding="utf-8")
            process = subprocess.Popen([binary, f"+test={name}", "+period_ns=10"],
                                       cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, text=True)
            active[name] = (process, log, time.monotonic())
        time.sleep(0.2)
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

    # Run results
    problems = []
    rows = []
    violations = {}
    print("")
    print(f"{'run':<10} {'cycles':>8} {'seconds':>8} {'bench':>6} {'groups':>7}")
    for name in runs:
        log = os.path.join(work, f"{name}.log")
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

        groups = {}
        for line in lines:
            match = GROUP_LINE.match(line)
            if match:
                groups[match.group(1)] = [int(match.group(index)) for index in range(2, 7)]
                continue
            match = VIOLATION_LINE.match(line)
            if match:
                violations.setdefault(name, []).append(match.groups())
        if sorted(groups) != sorted(GROUPS):
            problems.append(f"{name}: the report gives {len(groups)} of the {len(GROUPS)} groups (see {log})")
        for group in GROUPS:
            if group not in groups:
                continue
            edges, term_checks, term_faults, rest_cycles, rest_faults = groups[group]
            rows.append((name, group, edges, term_checks, term_faults, rest_cycles, rest_faults))
            if edges == 0:
                problems.append(f"{name}: the {group} clock never ran")
            if not arguments.netlist and term_checks == 0:
                problems.append(f"{name}: no {group} edge judged against its terms")
            if rest_cycles == 0:
                problems.append(f"{name}: the {group} group never came to rest")
            if term_faults:
                problems.append(f"{name}: {term_faults} {group} edges disagree with the terms two edges before")
            if rest_faults:
                problems.append(f"{name}: {rest_faults} {group} edges at rest")
        print(f"{name:<10} {cycles:>8} {seconds:>8.1f} {'pass' if bench_pass else 'FAIL':>6} {len(groups):>7}")

    # Edges per group
    print("")
    terms_shown = "-" if arguments.netlist else None
    print(f"{'run':<10} {'group':<7} {'edges':>8} {'judged':>8} {'off term':>9} {'at rest':>8} {'rest edges':>11}")
    for name, group, edges, term_checks, term_faults, rest_cycles, rest_faults in rows:
        judged = terms_shown or str(term_checks)
        faults = terms_shown or str(term_faults)
        print(f"{name:<10} {group:<7} {edges:>8} {judged:>8} {faults:>9} {rest_cycles:>8} {rest_faults:>11}")

    # First violations
    for name in runs:
        found = violations.get(name, [])
        if found:
            print("")
            print(f"First violations of the {name} run:")
            for rule, when, group, what in found[:VIOLATIONS_SHOWN]:
                print(f"  {when:>12} ns  {group:<7} {rule:<6} {what}")

    # Verdict
    print("")
    print(f"clock_stop: {len(runs)} runs in {time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"clock_stop: {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print("clock_stop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
