#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_paths.py
# Reset paths timed in every mode and corner
# ----------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(ROOT, "scripts", "reset_paths.tcl")
SESSION_TIMEOUT_S = 3600
MAX_JOBS = 3

MODES = ["func", "shift", "mbist"]

# Corners with the flow's Liberty list for each, as flow/config.mk exports it
CORNERS = [
    ("slow_1p08V_125C", "SLOW_LIB_FILES"),
    ("typ_1p20V_25C",   "TYP_LIB_FILES"),
    ("fast_1p32V_m40C", "FAST_LIB_FILES"),
]
CHECKS = ["setup", "hold"]


# A run that stops early leaves its reason in the report, in place of
# an earlier run's table.
output_path = None


def fail(message):
    line = f"reset_paths: FAIL: {message}"
    print(line)
    if output_path:
        os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
        with open(output_path, "w") as handle:
            handle.write("# Written by scripts/reset_paths.py\n" + line + "\n")
    sys.exit(1)


# ----------------------------------------------------------------------
# Session results
# ----------------------------------------------------------------------

def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: '{text}' is not a number")


def count(text, path):
    try:
        return int(text)
    except ValueError:
        fail(f"{path}: '{text}' is not a count")


def read_result(path, mode, corner):
    """Every line of a session's result, or a failure on any other line."""
    if not os.path.isfile(path):
        return None
    result = {"checks": {}, "groups": [], "paths": [], "done": False}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        fields = line.split()
        if not fields:
            fail(f"{path}: empty line")
        key = fields[0]
        if result["done"]:
            fail(f"{path}: line after 'done': {line}")
        if key == "session" and len(fields) == 3:
            if fields[1:] != [mode, corner]:
                fail(f"{path}: written for {fields[1]} {fields[2]}")
            result["session"] = True
        elif key == "parasitics" and len(fields) >= 2:
            result["parasitics"] = " ".join(fields[1:])
        elif key == "database" and len(fields) == 2:
            result["database"] = fields[1]
        elif key == "pins" and len(fields) == 3:
            result["pins"] = count(fields[1], path)
            result["cells"] = fields[2].split(",")
        elif key == "sources" and len(fields) == 3:
            result["sources"] = count(fields[1], path)
            result["tied"] = count(fields[2], path)
        elif key == "check" and len(fields) == 5 and fields[1] in CHECKS:
            worst = None if fields[4] == "none" else number(fields[4], path)
            result["checks"][fields[1]] = (count(fields[2], path), count(fields[3], path), worst)
        elif key == "group" and len(fields) == 7 and fields[1] in CHECKS:
            result["groups"].append((fields[1], fields[2], fields[3], count(fields[4], path),
                                     count(fields[5], path), number(fields[6], path)))
        elif key == "path" and len(fields) == 8 and fields[1] in CHECKS:
            result["paths"].append((fields[1], number(fields[2], path), *fields[3:]))
        elif key == "done" and len(fields) == 1:
            result["done"] = True
        else:
            fail(f"{path}: cannot read '{line}'")
    for name in ("session", "parasitics", "database", "pins", "sources"):
        if name not in result:
            fail(f"{path}: no '{name}' line")
    for check in CHECKS:
        if check not in result["checks"]:
            fail(f"{path}: no '{check}' check")
    if not result["done"]:
        fail(f"{path}: ends before 'done'")
    return result


def read_path_reports(path):
    """Full reports of the worst path from each source, by check and source."""
    reports = {}
    key = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("path ") and len(fields) == 5:
                key = (fields[1], fields[4])
                reports[key] = []
            elif key is None:
                if line.strip():
                    fail(f"{path}: text before the first path")
            else:
                reports[key].append(line.rstrip())
    for key, text in reports.items():
        if not any(line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")) for line in text):
            fail(f"{path}: the {key[0]} report from {key[1]} has no slack line")
    return {key: "\n".join(text).strip("\n") for key, text in reports.items()}


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def slack_text(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", help="sign-off's parasitics folder, with one CORNER.spef each")
    parser.add_argument("--estimate", choices=["placement", "global_routing"],
                        help="estimated parasitics, for a database that sign-off has not extracted")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(name for name, _ in CORNERS))
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--work", default=None)
    parser.add_argument("--output", default=None)
    arguments = parser.parse_args()

    global output_path
    output_path = arguments.output
    if output_path and os.path.exists(output_path):
        os.remove(output_path)

    if not os.path.isfile(arguments.database):
        fail(f"database {arguments.database} not found")
    if (arguments.parasitics is None) == (arguments.estimate is None):
        fail("give either --parasitics or --estimate")
    if not 1 <= arguments.jobs <= MAX_JOBS:
        fail(f"--jobs must lie between 1 and {MAX_JOBS}")

    modes = arguments.modes.split(",")
    corner_names = arguments.corners.split(",")
    for mode in modes:
        if mode not in MODES:
            fail(f"unknown mode {mode}")
    corners = []
    for name in corner_names:
        matches = [entry for entry in CORNERS if entry[0] == name]
        if not matches:
            fail(f"unknown corner {name}")
        corners.append(matches[0])

    # Liberty and parasitics of each corner
    liberty = {}
    spefs = {}
    for corner, variable in corners:
        files = os.environ.get(variable, "").split()
        if not files:
            fail(f"{variable} is not set (run from make, which reads flow/config.mk)")
        for path in files:
            if not os.path.isfile(path):
                fail(f"Liberty file {path} of {corner} not found")
        liberty[corner] = " ".join(files)
        spefs[corner] = ""
        if arguments.parasitics is not None:
            spefs[corner] = os.path.join(arguments.parasitics, corner + ".spef")
            if not os.path.isfile(spefs[corner]):
                fail(f"no parasitics for {corner}: {spefs[corner]} not found")

    work = arguments.work or os.path.join(os.path.dirname(os.path.abspath(arguments.database)), "reset_paths")
    os.makedirs(work, exist_ok=True)

    # ------------------------------------------------------------------
    # Sessions, one mode and one corner each
    # ------------------------------------------------------------------

    start = time.time()
    sessions = [(mode, corner) for mode in modes for corner, _ in corners]
    waiting = list(sessions)
    running = {}
    status = {}
    while waiting or running:
        for session, (process, log, began) in list(running.items()):
            if process.poll() is not None:
                status[session] = process.returncode
            elif time.time() - began > SESSION_TIMEOUT_S:
                process.kill()
                process.wait()
                status[session] = f"a time-out after {SESSION_TIMEOUT_S} s"
            else:
                continue
            log.close()
            del running[session]

        while waiting and len(running) < arguments.jobs:
            mode, corner = waiting.pop(0)
            stem = os.path.join(work, f"{mode}_{corner}")
            for suffix in (".txt", ".paths", ".endpoints", ".log"):
                if os.path.exists(stem + suffix):
                    os.remove(stem + suffix)
            environment = dict(os.environ, DATABASE=os.path.abspath(arguments.database), CORNER=corner,
                               LIBERTY=liberty[corner], SPEF=spefs[corner], SIGNOFF_MODE=mode,
                               RESULT=stem + ".txt", PATH_REPORT=stem + ".paths", ENDPOINTS=stem + ".endpoints",
                               PATH_COUNT=str(arguments.paths), ESTIMATE=arguments.estimate or "")
            log = open(stem + ".log", "w")
            process = subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "1", SESSION_SCRIPT],
                                       stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
            running[(mode, corner)] = (process, log, time.time())
        time.sleep(2)

    failed = []
    for mode, corner in sessions:
        if status[(mode, corner)] == 0:
            continue
        reason = f"ended with {status[(mode, corner)]}"
        with open(os.path.join(work, f"{mode}_{corner}.log"), errors="replace") as handle:
            for line in handle:
                if line.startswith("reset_paths: FAIL: "):
                    reason = line[len("reset_paths: FAIL: "):].strip()
        failed.append(f"{mode} {corner}: {reason}")
    if failed:
        for line in failed:
            print(f"reset_paths: {line}")
        fail(f"{len(failed)} of {len(sessions)} sessions did not finish, first {failed[0]} "
             f"(logs in {work})")

    results = {}
    reports = {}
    for mode, corner in sessions:
        stem = os.path.join(work, f"{mode}_{corner}")
        result = read_result(stem + ".txt", mode, corner)
        if result is None:
            fail(f"{mode} {corner} wrote no result, see {stem}.log")
        if not os.path.isfile(stem + ".paths"):
            fail(f"{mode} {corner} wrote no path report, see {stem}.log")
        results[(mode, corner)] = result
        reports[(mode, corner)] = read_path_reports(stem + ".paths")

    # Each session must have found the pins and a path through them
    for (mode, corner), result in results.items():
        if result["pins"] == 0:
            fail(f"{mode} {corner}: no asynchronous pin found")
        if sum(result["checks"][check][0] for check in CHECKS) == 0:
            fail(f"{mode} {corner}: no path through an asynchronous pin")
        for check, source, kind, endpoints, misses, worst in result["groups"]:
            if (check, source) not in reports[(mode, corner)]:
                fail(f"{mode} {corner}: no {check} report from {source}")

    # ------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------

    first = results[sessions[0]]
    if arguments.parasitics is not None:
        parasitics = f"extracted, {os.path.abspath(arguments.parasitics)}/CORNER.spef"
    else:
        parasitics = f"estimated from {arguments.estimate.replace('_', ' ')}"
    lines = []
    lines.append(f"Paths through asynchronous clear and preset arcs, {os.path.abspath(arguments.database)}")
    lines.append(f"Parasitics {parasitics}.")
    lines.append(f"{first['pins']} asynchronous pins on {', '.join(first['cells'])}, of which {first['tied']} "
                 f"are tied off.")
    lines.append("Each path runs from a reset source through a clear-to-output or preset-to-output arc.")
    lines.append("Setup counts every late check (setup, recovery, gating, output and max_delay) and hold")
    lines.append("every early one. Failing counts endpoints whose worst such path has negative slack.")
    lines.append("Endpoints are data (a register's or clock gate's input), clear (another asynchronous")
    lines.append("pin), macro (an SRAM pin), output (a port) or gate (a gating check).")
    lines.append("")

    header = f"{'mode':<6} {'corner':<16} {'setup ns':>9} {'failing':>8} {'hold ns':>9} {'failing':>8}"
    lines.append(header)
    lines.append("-" * len(header))
    total_failing = 0
    for mode, corner in sessions:
        checks = results[(mode, corner)]["checks"]
        total_failing += checks["setup"][1] + checks["hold"][1]
        lines.append(f"{mode:<6} {corner:<16} {slack_text(checks['setup'][2]):>9} {checks['setup'][1]:>8d} "
                     f"{slack_text(checks['hold'][2]):>9} {checks['hold'][1]:>8d}")
    lines.append("")

    # By source and endpoint kind, the worst corner of each mode
    lines.append("By reset source and endpoint kind: failing endpoints of all endpoints, and the worst")
    lines.append("slack in ns, at the worst corner of each mode.")
    lines.append("")
    table = {}
    for (mode, corner), result in results.items():
        for check, source, kind, endpoints, misses, worst in result["groups"]:
            entry = table.setdefault((check, source, kind), {}).setdefault(mode, [0, 0, None])
            entry[0] = max(entry[0], misses)
            entry[1] = max(entry[1], endpoints)
            entry[2] = worst if entry[2] is None else min(entry[2], worst)
    sources = sorted({key[1] for key in table})
    for index, source in enumerate(sources, 1):
        lines.append(f"  [{index}] {source}")
    lines.append("")
    header = f"{'check':<6} {'source':>6} {'end':<7}" + "".join(f" {mode:>22}" for mode in modes)
    lines.append(header)
    lines.append("-" * len(header))
    for check in CHECKS:
        for key in sorted(key for key in table if key[0] == check):
            cells = []
            for mode in modes:
                if mode in table[key]:
                    misses, endpoints, worst = table[key][mode]
                    cells.append(f"{misses:>6d} of {endpoints:<6d} {worst:>7.3f}")
                else:
                    cells.append(f"{'-':>22}")
            lines.append(f"{check:<6} {'[' + str(sources.index(key[1]) + 1) + ']':>6} {key[2]:<7}"
                         + "".join(f" {cell:>22}" for cell in cells))
    lines.append("")

    # Worst endpoints of each session
    lines.append(f"Worst {arguments.paths} endpoints from each source in each session: slack in ns, source,")
    lines.append(f"first asynchronous pin on the path, endpoint and its kind. {work} lists")
    lines.append("every failing endpoint in MODE_CORNER.endpoints.")
    for mode, corner in sessions:
        lines.append("")
        lines.append(f"{mode} {corner}")
        for check, slack, source, role, through, end, kind in results[(mode, corner)]["paths"]:
            lines.append(f"  {check:<5} {slack:>8.3f}  {source}  {through}  {end}  {kind}")
    lines.append("")

    # Full reports of the failing sources, at each mode's worst corner
    lines.append("Worst failing path from each source in each mode, at the corner where it is worst.")
    for mode in modes:
        for check in CHECKS:
            for source in sources:
                worst = None
                for corner, _ in corners:
                    for group in results[(mode, corner)]["groups"]:
                        if group[0] == check and group[1] == source and group[4] > 0:
                            if worst is None or group[5] < worst[1]:
                                worst = (corner, group[5])
                if worst is None:
                    continue
                lines.append("")
                lines.append(f"{check} {mode} {worst[0]} from {source}")
                lines.append("")
                lines.append(reports[(mode, worst[0])][(check, source)])
    lines.append("")

    elapsed = time.time() - start
    verdict = "PASS" if total_failing == 0 else "FAIL"
    lines.append(f"{len(sessions)} sessions in {elapsed:.0f} s, at most {arguments.jobs} at once.")
    lines.append(f"reset_paths: {verdict}" + ("" if total_failing == 0 else
                 f" ({total_failing} failing endpoints over all sessions)"))

    text = "\n".join(lines)
    print(text)
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as handle:
            handle.write("# Written by scripts/reset_paths.py\n" + text + "\n")
    return 0 if total_failing == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
