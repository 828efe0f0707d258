#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Unbounded proof of the MBIST sequencer's assertions
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SOURCE = os.path.join(ROOT, "rtl", "mbist_ctrl.sv")
HARNESS = os.path.join(HERE, "mbist_ctrl_formal.sv")
TIMEOUT_S = 600

# A start in the cycle after the end is what the guard keeps out. Without
# it a counterexample needs a whole March C- of 1,024 words, so the bad
# input also shortens the sweep to two words.
GUARDED_START = "wire accepted_start = mbist_start && !mbist_busy && !finished_last;"
UNGUARDED_START = "wire accepted_start = mbist_start && !mbist_busy;"
ADDRESS_LAST = "localparam logic [9:0] ADDRESS_LAST = 10'd1023;"
SHORT_ADDRESS_LAST = "localparam logic [9:0] ADDRESS_LAST = 10'd1;"


def fail(message):
    print(f"mbist_formal: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mbist_formal"))
    parser.add_argument("--short-march", action="store_true",
                        help="sweep two words in place of 1,024")
    parser.add_argument("--no-guard", action="store_true",
                        help="accept a start in the cycle after the end, which must fail")
    arguments = parser.parse_args()
    short = arguments.short_march or arguments.no_guard

    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    work = os.path.abspath(arguments.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    # Sources
    with open(SOURCE, encoding="utf-8") as handle:
        text = handle.read()
    for line in (GUARDED_START, ADDRESS_LAST):
        if text.count(line) != 1:
            fail(f"'{line}' is not found once in {SOURCE}")
    if len(re.findall(r"\bassert\s+property\b", text)) != 3:
        fail(f"{SOURCE} does not hold the three assertions that this proof covers")
    if short:
        text = text.replace(ADDRESS_LAST, SHORT_ADDRESS_LAST)
    if arguments.no_guard:
        text = text.replace(GUARDED_START, UNGUARDED_START)
    with open(os.path.join(work, "mbist_ctrl.sv"), "w", encoding="utf-8") as handle:
        handle.write(text)
    shutil.copy(HARNESS, work)

    # Proof script. A counterexample of the full sweep runs to some 41,000
    # cycles, too long to write out, so only the short sweep writes a trace.
    script = f"""[options]
mode prove
vcd {'on' if short else 'off'}

[engines]
abc pdr

[script]
read_slang mbist_ctrl.sv mbist_ctrl_formal.sv --top mbist_ctrl_formal
prep -top mbist_ctrl_formal

[files]
mbist_ctrl.sv
mbist_ctrl_formal.sv
"""
    with open(os.path.join(work, "mbist.sby"), "w", encoding="utf-8") as handle:
        handle.write("# Written by tests/mbist_formal/run.py\n" + script)

    # Proof
    try:
        run = subprocess.run(["sby", "-f", "mbist.sby"], cwd=work, capture_output=True,
                             text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the proof did not end within {TIMEOUT_S} s")
    output = run.stdout + run.stderr
    with open(os.path.join(work, "sby.log"), "w", encoding="utf-8") as handle:
        handle.write(output)

    changes = [name for name, given in (("two-word march", short),
                                        ("no guard after the end", arguments.no_guard)) if given]
    print(f"mbist_formal: rtl/mbist_ctrl.sv{', ' + ', '.join(changes) if changes else ''}")
    for line in output.splitlines():
        if "summary:" in line and "Elapsed" not in line or "DONE" in line:
            print(line.split("] ", 1)[-1])

    verdict = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
    if not verdict:
        fail("sby gave no verdict (see sby.log)")
    if verdict.group(1) != "PASS" or run.returncode != 0:
        fail(f"the proof ended {verdict.group(1)}, not PASS (see {work}/sby.log)")
    print("mbist_formal: PASS, the three assertions of mbist_ctrl hold in every reachable state")
    return 0


if __name__ == "__main__":
    sys.exit(main())
