#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Scan shift simulation of keta_sfp in Icarus
# ----------------------------------------------------------------------

import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHAIN_COUNT = 8
TIMEOUT_S = 600

CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) from pix_a\[(\d+)\] net (\S+) to out_data\[(\d+)\] pin (\S+)$")
FLOP_LINE = re.compile(r"^  (\S+)$")
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    print(f"scan_shift: FAIL: {message}")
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


def read_chains(path):
    """Chain lengths and flop names from the stitching report."""
    if not os.path.isfile(path):
        fail(f"chain report {path} not found")
    chains = {}
    current = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            header = CHAIN_LINE.match(line)
            if header:
                k, length, scan_in, _, scan_out, _ = header.groups()
                k = int(k)
                if int(scan_in) != k or int(scan_out) != k:
                    fail(f"{path}:{number}: chain {k} does not run from pix_a[{k}] to out_data[{k}]")
                if k in chains:
                    fail(f"{path}:{number}: chain {k} is listed twice")
                chains[k] = {"length": int(length), "flops": []}
                current = chains[k]
                continue
            flop = FLOP_LINE.match(line)
            if flop and current is not None:
                current["flops"].append(flop.group(1).replace("\\", ""))
                continue
            fail(f"{path}:{number}: line not understood: {line[:80]}")

    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    names = set()
    for k, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {k} gives length {chain['length']} and lists {len(chain['flops'])} flops")
        names.update(chain["flops"])
    total = sum(chain["length"] for chain in chains.values())
    if len(names) != total:
        fail(f"{path} lists {total - len(names)} flops on more than one chain")
    return chains, names


def netlist_flops(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    flops = set()
    for match in SCAN_FLOP.finditer(text):
        name = match.group(2)
        flops.add(name[1:] if name.startswith("\\") else name)
    return text, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build", "keta_sfp", "6_final.v"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "build", "keta_sfp", "reports", "scan_chains.rpt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--vcd", action="store_true")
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

    # Chains against the netlist
    chains, chain_flops = read_chains(os.path.abspath(arguments.chains))
    netlist = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist):
        fail(f"netlist {netlist} not found")
    text, flops = netlist_flops(netlist)
    if not flops:
        fail(f"no scan flop found in {netlist}")
    missing = sorted(chain_flops - flops)
    if missing:
        fail(f"{len(missing)} chain flops are not in the netlist, first {missing[0]}")
    unchained = sorted(flops - chain_flops)
    if unchained:
        fail(f"{len(unchained)} scan flops of the netlist are on no chain, first {unchained[0]}")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    sources = [netlist]

    # The pad ring adds bond pads, which the kit gives no Verilog model.
    if re.search(r"^\s*bondpad_70x70\s", text, flags=re.M):
        bond_pad = os.path.join(work, "bondpad_70x70.v")
        with open(bond_pad, "w", encoding="utf-8") as model:
            model.write("module bondpad_70x70 (inout pad);\nendmodule\n")
        sources.append(bond_pad)

    cell_model = os.path.join(work, "sg13g2_stdcell_delayed.v")
    reset_x.delayed_sequential_models(stdcell_model, cell_model)

    # Build
    binary = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary,
               primitive_model, cell_model, io_model, *sram_models, *sources, os.path.join(HERE, "scan_shift_tb.sv")]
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

    # Simulation
    plusargs = [f"+chain_length_{k}={chains[k]['length']}" for k in range(CHAIN_COUNT)]
    if arguments.vcd:
        plusargs.append("+vcd")
    try:
        run = subprocess.run(["vvp", "-n", binary, *plusargs], cwd=work, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIMEOUT_S} s")
    output = run.stdout + run.stderr
    with open(os.path.join(work, "sim.log"), "w", encoding="utf-8") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.startswith("SCAN_SHIFT")]
    print(f"scan_shift: {netlist} with {arguments.chains}")
    for line in lines:
        print(line)
    print(f"scan_shift: built in {built - started:.0f} s, simulated in {time.monotonic() - built:.0f} s")

    # Verdict
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode} (see {work}/sim.log)")
    chain_lines = [line for line in lines if re.match(r"SCAN_SHIFT chain \d+ length ", line)]
    if len(chain_lines) != CHAIN_COUNT:
        fail(f"the testbench reported {len(chain_lines)} of {CHAIN_COUNT} chains")
    if "SCAN_SHIFT PASS" not in lines or any(line.startswith("SCAN_SHIFT FAIL") for line in lines):
        fail("a chain changed the pattern or gave an unknown, or the testbench gave no verdict")
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
