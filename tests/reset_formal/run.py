#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Reset masking proofs for the clear-arc false paths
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
ELABORATE = os.path.join(HERE, "elaborate.ys")
SAT_TIMEOUT_S = 60
YOSYS_TIMEOUT_S = 300

BANK_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CAL_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Properties
# ----------------------------------------------------------------------

# regs inputs that keta_core drives from registers on dp_rst_n. The run
# also finds them in the elaborated keta_core and fails on one missing here.
DATAPATH_INPUTS = ["dump_busy", "clear_busy", "frame_count", "short_frames", "long_frames", "in_frame",
                   "event_count", "below_base", "list_drops", "drop_count", "hist_done", "hist_count"]

FUNCTIONAL_INPUTS = ["memory_enable", "write_enable", "read_enable", "address", "write_data", "bit_mask"]
BIST_INPUTS = ["bist_enable", "bist_memory_enable", "bist_write", "bist_read", "bist_address", "bist_data"]


def macro_checks(instance):
    return [
        {"name": "access_allow and bist_allow low",
         "ties": {"access_allow": 0, "bist_allow": 0},
         "vary_inputs": FUNCTIONAL_INPUTS + BIST_INPUTS,
         "compare_registers": "*",
         "low_pins": [f"{instance}.A_MEN", f"{instance}.A_BIST_MEN"]},
        {"name": "access_allow low",
         "ties": {"access_allow": 0},
         "vary_inputs": FUNCTIONAL_INPUTS,
         "compare_registers": "*",
         "low_pins": [f"{instance}.A_MEN"]},
        {"name": "access_allow low, no self-test",
         "ties": {"access_allow": 0, "bist_enable": 0},
         "low_next": ["read_issued"]},
    ]


PROPERTIES = [
    {"name": "regs", "top": "regs", "files": ["regs.sv"], "macros": [],
     "checks": [
         {"name": "dp_reset_active high",
          "ties": {"dp_reset_active": 1},
          "vary_inputs": "datapath",
          "compare_outputs": ["response_valid", "response_data"]}]},
    {"name": "out_stream", "top": "out_stream", "files": ["out_stream.sv"], "macros": [],
     "checks": [
         {"name": "access_allow low",
          "ties": {"access_allow": 0},
          "vary_inputs": "*",
          "vary_state_reset": "dp_rst_n",
          "compare_registers": ["out_valid", "out_data"]}]},
    {"name": "sram_bank", "top": "sram_bank", "files": ["sram_bank.sv"], "macros": [BANK_MACRO],
     "checks": macro_checks("u_bank")},
    {"name": "sram_cal", "top": "sram_cal", "files": ["sram_cal.sv"], "macros": [CAL_MACRO],
     "checks": macro_checks("u_cal")},
    {"name": "cal_port", "top": "cal_port", "files": ["sram_cal.sv", "cal_port.sv"], "macros": [CAL_MACRO],
     "checks": [
         {"name": "access_allow low",
          "ties": {"access_allow": 0},
          "vary_inputs": ["lane_read", "lane_pair"],
          "compare_registers": "*"}]},
]

# Each mutant drops one masking term from a copy of the RTL, and the
# property named with it must then fail.
MUTANTS = {
    "regs_view": ("regs", "regs.sv",
                  "wire             datapath_view    = !dp_reset_active;",
                  "wire             datapath_view    = 1'b1;"),
    "regs_hist_data": ("regs", "regs.sv",
                       "response_data = (hist_done && !dp_reset_active) ? {16'd0, hist_count} : 32'd0;",
                       "response_data = hist_done ? {16'd0, hist_count} : 32'd0;"),
    "regs_hist_answer": ("regs", "regs.sv",
                         "wire       hist_answer = waiting_hist && (hist_done || dp_reset_active);",
                         "wire       hist_answer = waiting_hist && hist_done;"),
    "out_stream_send": ("out_stream", "out_stream.sv",
                        "assign send_allowed = send && access_allow;",
                        "assign send_allowed = send;"),
    "sram_bank_enable": ("sram_bank", "sram_bank.sv",
                         "assign macro_enable      = memory_enable && access_allow;",
                         "assign macro_enable      = memory_enable;"),
    "sram_bank_bist_enable": ("sram_bank", "sram_bank.sv",
                              "assign macro_bist_enable = bist_memory_enable && bist_allow;",
                              "assign macro_bist_enable = bist_memory_enable;"),
    "sram_cal_enable": ("sram_cal", "sram_cal.sv",
                        "assign macro_enable      = memory_enable && access_allow;",
                        "assign macro_enable      = memory_enable;"),
    "sram_cal_bist_enable": ("sram_cal", "sram_cal.sv",
                             "assign macro_bist_enable = bist_memory_enable && bist_allow;",
                             "assign macro_bist_enable = bist_memory_enable;"),
    "cal_port_access": ("cal_port", "cal_port.sv",
                        "if (mbist_busy || !access_allow) begin",
                        "if (mbist_busy) begin"),
}


def fail(message):
    print(f"reset_formal: FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------

def kit_macro_models(names):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    paths = []
    for name in names:
        path = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog", f"{name}.v")
        if not os.path.isfile(path):
            fail(f"kit model {path} not found")
        paths.append(path)
    return paths


def run_yosys(work, name, commands):
    """Runs one yosys script, returning its log and run time."""
    script = os.path.join(work, f"{name}.ys")
    with open(script, "w", encoding="utf-8") as handle:
        handle.write("# Written by tests/reset_formal/run.py\n\n" + commands)
    log = os.path.join(work, f"{name}.log")
    started = time.monotonic()
    try:
        run = subprocess.run(["yosys", "-q", "-l", log, "-s", script], cwd=work,
                             capture_output=True, text=True, timeout=YOSYS_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"yosys {name}.ys did not end within {YOSYS_TIMEOUT_S} s")
    seconds = time.monotonic() - started
    text = open(log, encoding="utf-8").read() if os.path.isfile(log) else ""
    if run.returncode != 0:
        fail(f"yosys {name}.ys ended with code {run.returncode} (see {log})\n{run.stderr.strip()}")
    return text, seconds


def elaborate(work, name, top, files, models, liberty=None):
    """Elaborated and flattened netlist of top as a JSON file."""
    with open(ELABORATE, encoding="utf-8") as handle:
        template = handle.read()
    kit = ""
    if liberty:
        kit += f"read_liberty -lib {liberty}\n"
    for model in models:
        kit += f"read_verilog -lib -DFUNCTIONAL {model}\n"
    output = os.path.join(work, f"{name}.json")
    commands = (template.replace("{KIT}", kit)
                        .replace("{FILES}", " ".join(files))
                        .replace("{TOP}", top)
                        .replace("{JSON}", output))
    run_yosys(work, name, commands)
    with open(output, encoding="utf-8") as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        fail(f"{top} is not in {output}")
    return design


# ----------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------

REGISTER_TYPES = {"$dff", "$dffe", "$adff", "$adffe"}
STATE_WORDS = ("dff", "dlatch", "mem", "$sr", "$ff", "$_")


def is_register(cell):
    return cell["type"] in REGISTER_TYPES


def is_instance(cell):
    return not cell["type"].startswith("$")


def check_cell_types(module, top):
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in REGISTER_TYPES or is_instance(cell):
            continue
        if any(word in kind for word in STATE_WORDS):
            fail(f"{top}: cell {name} of type {kind} holds state that this proof cannot model")


def bit_names(module):
    """Public wire name and index of every net bit."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def register_name(bits, names, module):
    """Name of the register that a cell's Q bits make up."""
    # Own name ahead of the port that it drives
    exact = [name for name, net in module["netnames"].items()
             if not net.get("hide_name") and "$" not in name and net["bits"] == bits]
    if exact:
        return min(exact, key=lambda name: (name in module["ports"], name.count("."), len(name), name))
    owners = [names.get(bit, [None])[0] for bit in bits]
    if None not in owners and len({owner[0] for owner in owners}) == 1:
        indices = [owner[1] for owner in owners]
        if indices == list(range(indices[0], indices[0] + len(indices))):
            return f"{owners[0][0]}[{indices[-1]}:{indices[0]}]"
    fail(f"no wire name for register bits {bits}")


def datapath_inputs_of_regs(work, files, models, liberty):
    """regs inputs whose logic cone in keta_core starts at dp_rst_n registers."""
    design = elaborate(work, "keta_core", "keta_core", files, models, liberty)
    module = design["modules"]["keta_core"]
    regs_ports = elaborate(work, "regs_ports", "regs", [f for f in files if f.endswith("/regs.sv")], [])
    inputs = [port for port, data in regs_ports["modules"]["regs"]["ports"].items()
              if data["direction"] == "input" and port not in ("pclk", "rst_n")]

    dp_reset = module["netnames"].get("dp_rst_n")
    if dp_reset is None or len(dp_reset["bits"]) != 1:
        fail("keta_core has no one-bit dp_rst_n")
    dp_reset_bit = dp_reset["bits"][0]

    driver = {}
    for name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    found = {}
    held_registers = 0
    for name, cell in module["cells"].items():
        if is_register(cell) and cell["connections"].get("ARST") == [dp_reset_bit]:
            held_registers += 1
    if held_registers < 500:
        fail(f"only {held_registers} registers on dp_rst_n in keta_core")

    for port in inputs:
        net = module["netnames"].get(f"u_regs.{port}")
        if net is None:
            fail(f"keta_core has no net u_regs.{port}")
        queue = [bit for bit in net["bits"] if isinstance(bit, int)]
        seen = set()
        sources = set()
        while queue:
            bit = queue.pop()
            if bit in seen or bit not in driver:
                continue
            seen.add(bit)
            cell = module["cells"][driver[bit]]
            if is_register(cell):
                reset = cell["connections"].get("ARST")
                sources.add("dp_rst_n" if reset == [dp_reset_bit] else "other")
                continue
            if cell["type"].startswith("RM_IHPSG13") or cell["type"] == "sg13g2_slgcp_1":
                sources.add("macro")
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    queue.extend(b for b in cell["connections"][pin] if isinstance(b, int))
        if "dp_rst_n" in sources:
            found[port] = sorted(sources)
    return found, held_registers


# ----------------------------------------------------------------------
# Registers and macros to ports
# ----------------------------------------------------------------------

def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def evert(design, top):
    """Cuts every register and macro out of top, with their pins as ports.

    A register's Q becomes an input, its D and enable become outputs. A
    macro's outputs become inputs and its inputs outputs. The clear pins
    are left out, so a register's current value is free in every cycle,
    also while a clear ripples through it.
    """
    module = design["modules"][top]
    check_cell_types(module, top)
    names = bit_names(module)
    ports = module["ports"]
    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))
    port_of_bit = {}
    for port, data in ports.items():
        if data["direction"] == "input":
            for bit in data["bits"]:
                port_of_bit[bit] = port

    def add_port(name, direction, bits):
        nonlocal next_bit
        if name in ports:
            fail(f"{top}: port name {name} is taken")
        if direction == "output" and any(not isinstance(bit, int) for bit in bits):
            # Constant bits reach an output through a buffer
            fresh = list(range(next_bit, next_bit + len(bits)))
            next_bit += len(bits)
            width = format(len(bits), "032b")
            module["cells"][f"$const_{name}"] = {
                "hide_name": 1, "type": "$pos",
                "parameters": {"A_SIGNED": "0" * 32, "A_WIDTH": width, "Y_WIDTH": width},
                "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": bits, "Y": fresh}}
            bits = fresh
        ports[name] = {"direction": direction, "bits": bits}

    registers = {}
    pins = {}
    for cell_name in sorted(module["cells"]):
        cell = module["cells"][cell_name]
        connections = cell["connections"]
        if is_register(cell):
            name = register_name(connections["Q"], names, module)
            port = sanitize(name)
            reset = None
            if "ARST" in connections:
                reset = port_of_bit.get(connections["ARST"][0], "internal")
            enable = "EN" in connections
            polarity = int(cell["parameters"].get("EN_POLARITY", "1"), 2) if enable else 1
            add_port(f"state__{port}", "input", connections["Q"])
            add_port(f"data__{port}", "output", connections["D"])
            if enable:
                add_port(f"enable__{port}", "output", connections["EN"])
            registers[name] = {"port": port, "width": len(connections["Q"]), "enable": enable,
                               "polarity": polarity, "reset": reset}
            del module["cells"][cell_name]
        elif is_instance(cell):
            for pin, direction in cell["port_directions"].items():
                bits = connections[pin]
                if all(not isinstance(bit, int) for bit in bits):
                    continue
                name = f"{cell_name}.{pin}"
                if direction == "output":
                    add_port(f"pin__{sanitize(name)}", "input", bits)
                else:
                    add_port(f"pin__{sanitize(name)}", "output", bits)
                pins[name] = {"port": f"pin__{sanitize(name)}", "direction": direction,
                              "width": len(bits)}
            del module["cells"][cell_name]

    for cell in module["cells"].values():
        if cell["type"] in design["modules"] and "blackbox" in design["modules"][cell["type"]].get("attributes", {}):
            fail(f"{top}: instance of {cell['type']} was not cut out")
    design["modules"] = {top: module}
    return registers, pins


# ----------------------------------------------------------------------
# Two copies
# ----------------------------------------------------------------------

def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_miter(path, top, ports, registers, pins, check, datapath):
    """Two copies of the cut netlist that share all but the varied inputs."""
    inputs = {name: len(data["bits"]) for name, data in ports.items() if data["direction"] == "input"}
    outputs = {name: len(data["bits"]) for name, data in ports.items() if data["direction"] == "output"}
    module_inputs = [name for name in inputs if not name.startswith(("state__", "pin__"))]

    varied = check.get("vary_inputs", [])
    if varied == "*":
        varied = [name for name in module_inputs if name not in check["ties"]]
    elif varied == "datapath":
        varied = datapath
    for name in varied:
        if name not in module_inputs:
            fail(f"{top}: no input {name} to vary")
    for name in check["ties"]:
        if name not in module_inputs:
            fail(f"{top}: no input {name} to tie")
    varied = list(varied)

    reset = check.get("vary_state_reset")
    varied_state = []
    if reset:
        varied_state = [f"state__{data['port']}" for data in registers.values() if data["reset"] == reset]
        if not varied_state:
            fail(f"{top}: no register on {reset}")
    varied += varied_state

    compared = check.get("compare_registers", [])
    if compared == "*":
        compared = sorted(registers)
    for name in compared + check.get("low_next", []):
        if name not in registers:
            fail(f"{top}: no register {name}")
        if f"state__{registers[name]['port']}" in varied:
            fail(f"{top}: register {name} is both compared and varied")
    for name in check.get("low_pins", []):
        if name not in pins or pins[name]["direction"] != "input":
            fail(f"{top}: no macro input pin {name}")

    lines = ["// Written by tests/reset_formal/run.py", "",
             f"module miter ("]
    declarations = []
    for name, width in inputs.items():
        if name in varied:
            declarations.append(f"    input  wire {vector(width)}a__{name}")
            declarations.append(f"    input  wire {vector(width)}b__{name}")
        else:
            declarations.append(f"    input  wire {vector(width)}{name}")

    checks = []
    body = []
    for name, width in outputs.items():
        body.append(f"    wire {vector(width)}a__{name};")
        body.append(f"    wire {vector(width)}b__{name};")
    body.append("")
    for copy in ("a", "b"):
        connections = []
        for name in inputs:
            source = f"{copy}__{name}" if name in varied else name
            connections.append(f"        .{name} ({source})")
        for name in outputs:
            connections.append(f"        .{name} ({copy}__{name})")
        body.append(f"    {top} copy_{copy} (")
        body.append(",\n".join(connections))
        body.append("    );")
        body.append("")

    def next_value(copy, name):
        data = registers[name]
        port = data["port"]
        if not data["enable"]:
            return f"{copy}__data__{port}"
        enable = f"{copy}__enable__{port}" if data["polarity"] else f"!{copy}__enable__{port}"
        return f"({enable} ? {copy}__data__{port} : state__{port})"

    for name in check.get("compare_outputs", []):
        if name not in outputs:
            fail(f"{top}: no output {name}")
        checks.append((f"same__{name}", f"a__{name} == b__{name}", f"{name} differs"))
    for name in compared:
        port = registers[name]["port"]
        checks.append((f"same_next__{port}", f"{next_value('a', name)} == {next_value('b', name)}",
                       f"next value of {name} differs"))
        if registers[name]["enable"]:
            checks.append((f"same_enable__{port}", f"a__enable__{port} == b__enable__{port}",
                           f"load enable of {name} differs"))
    for name in check.get("low_pins", []):
        port = pins[name]["port"]
        checks.append((f"low__{port}", f"a__{port} == 0", f"{name} is not 0"))
    for name in check.get("low_next", []):
        port = registers[name]["port"]
        checks.append((f"low_next__{port}", f"{next_value('a', name)} == 0", f"next value of {name} is not 0"))
    if not checks:
        fail(f"{top}: check '{check['name']}' compares nothing")

    for signal, _, _ in checks:
        declarations.append(f"    output wire {signal}")
    for signal, expression, _ in checks:
        body.append(f"    assign {signal} = {expression};")

    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines.extend(body)
    lines.append("")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return checks, varied


SAT_PASS = "SAT proof finished - no model found: SUCCESS!"
SAT_FAIL = "SAT proof finished - model found: FAIL!"


def prove(work, label, top, check, checks):
    ties = " ".join(f"-set {name} {value}" for name, value in check["ties"].items())
    proofs = " ".join(f"-prove {signal} 1" for signal, _, _ in checks)
    shown = " ".join(f"-show {signal}" for signal, _, _ in checks)
    commands = (f"read_json {top}_cut.json\n"
                f"read_verilog {label}_miter.v\n"
                "hierarchy -check -top miter\n"
                "flatten\n"
                "opt_clean\n"
                f"sat -timeout {SAT_TIMEOUT_S} {ties} {proofs} {shown}\n")
    log, seconds = run_yosys(work, label, commands)
    passed = SAT_PASS in log
    failed = SAT_FAIL in log
    if passed == failed or "TIMEOUT" in log:
        return "UNDECIDED", [], seconds
    if passed:
        return "PASS", [], seconds
    broken = []
    for signal, _, reason in checks:
        match = re.search(rf"^\s*\\{re.escape(signal)}\s+(\S+)\s+(\S+)\s+(\S+)\s*$", log, re.M)
        if match is None or match.group(3) != "1":
            broken.append(reason)
    return "FAIL", broken, seconds


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_formal"))
    parser.add_argument("--mutant", choices=sorted(MUTANTS),
                        help="drop one masking term from a copy of the RTL, which must fail")
    arguments = parser.parse_args()
    started = time.monotonic()

    if shutil.which("yosys") is None:
        fail("yosys is not on PATH")
    work = os.path.abspath(arguments.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(os.path.join(work, "rtl"))

    # Sources
    with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
        design_files = json.load(handle)["files"]
    for path in design_files:
        shutil.copy(os.path.join(ROOT, path), os.path.join(work, "rtl"))
    if arguments.mutant:
        _, file_name, original, changed = MUTANTS[arguments.mutant]
        path = os.path.join(work, "rtl", file_name)
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        if text.count(original) != 1:
            fail(f"'{original}' is not found once in rtl/{file_name}")
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(text.replace(original, changed))
        print(f"reset_formal: mutant {arguments.mutant}: rtl/{file_name}: '{original}' -> '{changed}'")
    rtl_files = [os.path.join(work, "rtl", os.path.basename(path)) for path in design_files]

    # Datapath inputs of regs
    macro_models = kit_macro_models([BANK_MACRO, CAL_MACRO])
    liberty = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                           "sg13g2_stdcell_slow_1p08V_125C.lib")
    if not os.path.isfile(liberty):
        fail(f"kit Liberty {liberty} not found")
    found, held = datapath_inputs_of_regs(work, rtl_files, macro_models, liberty)
    print(f"reset_formal: keta_core has {held} registers on dp_rst_n, and these regs inputs come from them:")
    print(f"    {' '.join(sorted(found))}")
    missing = sorted(set(found) - set(DATAPATH_INPUTS))
    if missing:
        fail(f"regs inputs {' '.join(missing)} come from dp_rst_n registers but are not varied")
    extra = sorted(set(DATAPATH_INPUTS) - set(found))
    if extra:
        print(f"reset_formal: varied also, though not from dp_rst_n registers: {' '.join(extra)}")

    # Proofs
    results = []
    for prop in PROPERTIES:
        top = prop["top"]
        files = [os.path.join(work, "rtl", name) for name in prop["files"]]
        design = elaborate(work, top, top, files, kit_macro_models(prop["macros"]))
        registers, pins = evert(design, top)
        with open(os.path.join(work, f"{top}_cut.json"), "w", encoding="utf-8") as handle:
            json.dump(design, handle)
        ports = design["modules"][top]["ports"]

        verdict = "PASS"
        total = 0.0
        details = []
        for index, check in enumerate(prop["checks"]):
            label = f"{top}_{index}"
            checks, varied = write_miter(os.path.join(work, f"{label}_miter.v"), top, ports, registers,
                                         pins, check, DATAPATH_INPUTS)
            outcome, broken, seconds = prove(work, label, top, check, checks)
            total += seconds
            ties = ", ".join(f"{name}={value}" for name, value in check["ties"].items())
            details.append(f"    {outcome:9} {check['name']} ({ties}): {len(checks)} claim{'s' if len(checks) != 1 else ''}, "
                           f"{len(varied)} signals varied, {seconds:.1f} s, log {label}.log")
            for reason in broken:
                details.append(f"              {reason}")
            if outcome != "PASS":
                verdict = "FAIL"
        results.append((prop["name"], verdict))
        print(f"{verdict} {prop['name']}: {len(registers)} registers cut, {total:.1f} s")
        for line in details:
            print(line)

    # Verdict
    elapsed = time.monotonic() - started
    failed = [name for name, verdict in results if verdict != "PASS"]
    if arguments.mutant:
        target = MUTANTS[arguments.mutant][0]
        caught = "caught" if target in failed else "NOT caught"
        print(f"reset_formal: mutant {arguments.mutant} is {caught} by the {target} property")
    if not failed:
        print(f"reset_formal: PASS, {len(results)} of {len(results)} properties proved in {elapsed:.1f} s")
        return 0
    print(f"reset_formal: FAIL, {len(failed)} of {len(results)} properties not proved "
          f"({' '.join(failed)}) in {elapsed:.1f} s")
    return 1


if __name__ == "__main__":
    sys.exit(main())
