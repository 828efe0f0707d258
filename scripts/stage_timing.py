#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage_timing.py
# Each stage database timed with sign-off's units
# ----------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ECO_SCRIPT = os.path.join(ROOT, "flow", "scripts", "5_1_eco.tcl")
STAGES = ["4_cts", "5_route", "5_0_skew", "5_1_eco_1", "5_1_eco"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "mbist", "shift"]
SESSION_TIMEOUT_S = 3600


def fail(message):
    print(f"stage_timing: FAIL: {message}")
    sys.exit(1)


def routed(database):
    """A stage from the route stage on carries wiring."""
    return not os.path.basename(database).startswith(("3_", "4_"))


def session(environment, log):
    with open(log, "w") as handle:
        return subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "1", ECO_SCRIPT],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)


def read_result(path):
    """Summary and electrical lines of one timing session's result."""
    if not os.path.exists(path):
        return None
    figures = {"slew": 0, "capacitance": 0}
    summary = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "summary" and len(fields) == 5:
                summary = [float(value) for value in fields[1:]]
            elif fields[0] == "electrical" and fields[1] in figures:
                figures[fields[1]] += 1
    if summary is None:
        return None
    figures["setup"], figures["setup_total"], figures["hold"], figures["hold_total"] = summary
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "keta_sfp"))
    parser.add_argument("--work", default=None)
    parser.add_argument("--stages", default=",".join(STAGES))
    parser.add_argument("--jobs", type=int, default=9)
    parser.add_argument("--output", default=None)
    arguments = parser.parse_args()

    work = arguments.work or os.path.join(os.path.dirname(os.path.abspath(arguments.build)), "stage_timing")
    os.makedirs(work, exist_ok=True)
    stages = arguments.stages.split(",")
    for stage in stages:
        if not os.path.exists(os.path.join(arguments.build, stage + ".odb")):
            fail(f"no database {stage}.odb in {arguments.build}")

    base = dict(os.environ)
    base["BUILD_DIR"] = work
    base["RESULTS_DIR"] = work
    base["REPORTS_DIR"] = work
    base["ECO_HOLD_MARGIN"] = "0"
    base["ECO_PINS"] = ""

    # Extraction of each routed stage
    start = time.time()
    spefs = {}
    running = []
    for stage in stages:
        database = os.path.join(arguments.build, stage + ".odb")
        if not routed(database):
            spefs[stage] = ""
            continue
        spef = os.path.join(work, stage + ".spef")
        environment = dict(base, ECO_ROLE="extract", ECO_DB=database, ECO_SPEF=spef, NUM_CORES="2")
        running.append((stage, spef, session(environment, os.path.join(work, stage + "_extract.log"))))
        spefs[stage] = spef
    for stage, spef, process in running:
        try:
            status = process.wait(timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"extraction of {stage} timed out")
        if status != 0 or not os.path.exists(spef):
            fail(f"extraction of {stage} failed, see {work}/{stage}_extract.log")

    # Timing sessions, one corner and one mode each
    runs = [(stage, corner, mode) for stage in stages for corner in CORNERS for mode in MODES]
    pending = []
    for stage, corner, mode in runs:
        result = os.path.join(work, f"{stage}_{mode}_{corner}.txt")
        if os.path.exists(result):
            os.remove(result)
        environment = dict(base, ECO_ROLE="timing", ECO_DB=os.path.join(arguments.build, stage + ".odb"),
                           ECO_SPEF=spefs[stage], ECO_CORNER=corner, ECO_RESULT=result, SIGNOFF_MODE=mode)
        pending.append((stage, session(environment, os.path.join(work, f"{stage}_{mode}_{corner}.log"))))
        while sum(process.poll() is None for _, process in pending) >= arguments.jobs:
            time.sleep(2)
    for stage, process in pending:
        try:
            process.wait(timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"a timing session of {stage} timed out")

    # Table
    lines = []
    lines.append(f"Stage databases timed with sign-off's units, {arguments.build}")
    lines.append("Routed stages read their own extraction, earlier ones the placement estimate.")
    lines.append("")
    header = f"{'stage':<11} {'parasitics':<10} {'setup slow':>10} {'setup typ':>10} {'hold slow':>10} {'hold typ':>10} {'hold fast':>10} {'slew':>6} {'cap':>6}"
    lines.append(header)
    missing = []
    for stage in stages:
        worst = {}
        over = {"slew": 0, "capacitance": 0}
        for corner in CORNERS:
            for mode in MODES:
                figures = read_result(os.path.join(work, f"{stage}_{mode}_{corner}.txt"))
                if figures is None:
                    missing.append(f"{stage} {mode} {corner}")
                    continue
                for key in ("setup", "hold"):
                    name = (key, corner)
                    worst[name] = min(worst.get(name, 1e9), figures[key])
                for key in over:
                    over[key] = max(over[key], figures[key])
        if any(key not in worst for key in [("setup", "slow"), ("setup", "typ"), ("hold", "slow"), ("hold", "typ"), ("hold", "fast")]):
            continue
        lines.append(f"{stage:<11} {'extracted' if spefs[stage] else 'estimate':<10} "
                     f"{worst[('setup', 'slow')]:>10.3f} {worst[('setup', 'typ')]:>10.3f} "
                     f"{worst[('hold', 'slow')]:>10.3f} {worst[('hold', 'typ')]:>10.3f} {worst[('hold', 'fast')]:>10.3f} "
                     f"{over['slew']:>6d} {over['capacitance']:>6d}")
    lines.append("")
    lines.append(f"Worst over the func, mbist and shift modes, in ns. Slew and cap count pins over their")
    lines.append(f"limits in the worst session. {len(runs)} sessions in {time.time() - start:.0f} s.")
    text = "\n".join(lines)
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("# Written by scripts/stage_timing.py\n" + text + "\n")
    if missing:
        fail(f"{len(missing)} sessions wrote no result, first {missing[0]}")
    print("stage_timing: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
