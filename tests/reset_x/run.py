#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Four-state reset and operation run of keta_sfp in Icarus
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TIMEOUT_S = 1800

MEMORIES = ["u_core.u_cal_port.u_sram_cal.u_cal"] + [
    f"u_core.u_hist_array.bank_slice[{bank}].u_bank_engine.u_bank.u_bank" for bank in range(8)]
MEMORY_PINS = ["A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]


def fail(message):
    print(f"reset_x: FAIL: {message}")
    sys.exit(1)


def strip_concurrent_assertions(text):
    """Drop assert, assume and cover property statements, which Icarus cannot parse."""
    text = re.sub(r"^\s*property\b.*?\bendproperty\b", "", text, flags=re.S | re.M)
    text = re.sub(r"^\s*sequence\b.*?\bendsequence\b", "", text, flags=re.S | re.M)
    pattern = re.compile(r"(?:\b\w+\s*:\s*)?\b(?:assert|assume|cover)\s+property\s*\(")
    result = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            result.append(text[position:])
            return "".join(result)
        result.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while index < len(text) and depth:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        semicolon = text.find(";", index)
        if depth or semicolon < 0:
            fail("an assertion has no end")
        kept_lines = text[match.start():semicolon + 1].count("\n")
        result.append("\n" * kept_lines)
        position = semicolon + 1


def delayed_sequential_models(source, target):
    """Give the output of every flop and latch model a 10 ps delay.

    With zero-delay models a flop behind a deeper branch of the clock tree
    takes the new value of a flop on a shorter branch, so bits are lost in
    a netlist simulation. The delay is put on a copy in the run folder.
    """
    with open(source, encoding="utf-8") as handle:
        text = handle.read()
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    changed = 0
    for index, module in enumerate(modules):
        if not re.search(r"\bihp_(?:dff|latch)", module):
            continue
        updated, count = re.subn(r"^(\s*)buf\s*\((Q|Q_N)\s*,", r"\1buf #(0.01) (\2,", module, flags=re.M)
        modules[index] = updated
        changed += count
    if changed == 0:
        fail(f"no flop output found to delay in {source}")
    with open(target, "w", encoding="utf-8") as handle:
        handle.write("".join(modules))


def memory_probes(path, flat):
    """Write the task that samples every enable and clock pin of the macros."""
    lines = [f"localparam int MEMORY_COUNT = {len(MEMORIES)};", "",
             "task automatic sample_memories(input string phase);"]
    for memory in MEMORIES:
        # A flat netlist keeps the hierarchy in escaped instance names.
        instance = f"\\{memory} " if flat else memory
        for pin in MEMORY_PINS:
            lines.append(f'    check("{memory}.{pin}", dut.{instance}.{pin}, phase);')
    lines.append("endtask")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("// Written by tests/reset_x/run.py\n" + "\n".join(lines) + "\n")


def unknown_enable(path, flat):
    """Tie the calibration memory's A_MEN to an unknown value in the run copy."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if flat:
        pattern = r"(\\u_core\.u_cal_port\.u_sram_cal\.u_cal\s*\((?:[^;]*?))\.A_MEN\([^()]*\)"
    else:
        pattern = r"(u_cal\s*\((?:[^;]*?))\.A_MEN\s*\([^()]*\)"
    text, count = re.subn(pattern, r"\1.A_MEN(1'bx)", text, count=1, flags=re.S)
    if count != 1:
        fail(f"no A_MEN connection of the calibration memory in {path}")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--work")
    parser.add_argument("--vcd", action="store_true")
    parser.add_argument("--unknown-enable", action="store_true",
                        help="tie the calibration memory's A_MEN unknown, which must fail")
    arguments = parser.parse_args()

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

    kind = "netlist" if arguments.netlist else "rtl"
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "reset_x", kind))
    os.makedirs(work, exist_ok=True)

    # Design sources
    sources = []
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} not found")
        with open(netlist, encoding="utf-8", errors="replace") as handle:
            found = set(re.findall(r"^\s*RM_IHPSG13_\w+\s+\\(\S+)\s", handle.read(), flags=re.M))
        if found != set(MEMORIES):
            fail(f"the netlist's macros {sorted(found)} are not the nine expected")
        if arguments.unknown_enable:
            copy = os.path.join(work, "netlist_unknown_enable.v")
            shutil.copyfile(netlist, copy)
            unknown_enable(copy, flat=True)
            netlist = copy
        sources.append(netlist)

        # The pad ring adds bond pads, which the kit gives no Verilog model.
        with open(netlist, encoding="utf-8", errors="replace") as handle:
            if re.search(r"^\s*bondpad_70x70\s", handle.read(), flags=re.M):
                bond_pad = os.path.join(work, "bondpad_70x70.v")
                with open(bond_pad, "w", encoding="utf-8") as model:
                    model.write("module bondpad_70x70 (inout pad);\nendmodule\n")
                sources.append(bond_pad)

        cell_model = os.path.join(work, "sg13g2_stdcell_delayed.v")
        delayed_sequential_models(stdcell_model, cell_model)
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
                text = strip_concurrent_assertions(handle.read())
            copy = os.path.join(source_folder, os.path.basename(name))
            with open(copy, "w", encoding="utf-8") as handle:
                handle.write(text)
            if arguments.unknown_enable and os.path.basename(name) == "sram_cal.sv":
                unknown_enable(copy, flat=False)
            sources.append(copy)
        cell_model = stdcell_model

    memory_probes(os.path.join(work, "memory_probes.svh"), flat=bool(arguments.netlist))

    # Build
    binary = os.path.join(work, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", work, "-I", os.path.join(ROOT, "tests", "common"),
               "-s", "reset_x_tb", "-o", binary,
               primitive_model, cell_model, io_model, *sram_models, *sources, os.path.join(HERE, "reset_x_tb.sv")]
    build = subprocess.run(command, cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w", encoding="utf-8") as handle:
        handle.write(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode != 0:
        # The kit models' ifnone paths give one sorry line each and no error.
        messages = [line for line in (build.stdout + build.stderr).splitlines()
                    if "ifnone with an edge-sensitive path" not in line]
        print("\n".join(messages[:30]))
        fail(f"iverilog stopped (see {work}/build.log)")

    # Simulation
    try:
        plusargs = ["+vcd"] if arguments.vcd else []
        run = subprocess.run(["vvp", "-n", binary, *plusargs], cwd=work, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIMEOUT_S} s")
    output = run.stdout + run.stderr
    with open(os.path.join(work, "sim.log"), "w", encoding="utf-8") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.startswith(("RESET_X", "ERROR"))]
    print(f"reset_x: {kind}{' ' + arguments.netlist if arguments.netlist else ''}"
          f"{', calibration A_MEN tied unknown' if arguments.unknown_enable else ''}")
    for line in lines:
        print(line)

    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode} (see {work}/sim.log)")
    if "RESET_X PASS" not in lines or any(line.startswith("RESET_X FAIL") for line in lines):
        fail("an unknown control output or memory pin, or no verdict from the testbench")
    print("reset_x: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
