#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py
# Kit DRC decks on windows cut from the GDS
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    print("drc_windows: FAIL: the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

TIME_OUT_S  = 2 * 3600
PAD_BAND_UM = 150.0

# Markers listed apart and not counted, each with its reason. The pad
# band holds the bond pads and the outer edge of the I/O cells, where the
# design draws nothing of its own.
NOTED = [
    (r"Pad\.fR_\w+", True,  "the kit's bond pad against its I/O cell, as sign-off notes it"),
    (r"Pad\.d1R",    True,  "the kit's bond pad against its I/O cell's Activ"),
    (r"Seal\.n",     False, "a window cuts the Passiv ring, which sign-off's main rules judge whole"),
]


def cut_windows(gds, top_name, tile_um, halo_um, work):
    """Write one GDS a window, each a tile of the die widened by the halo."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"no cell {top_name} in {gds}")
    dbu = layout.dbu
    die = top.bbox()
    tile = int(round(tile_um / dbu))
    halo = int(round(halo_um / dbu))
    columns = math.ceil(die.width() / tile)
    rows = math.ceil(die.height() / tile)

    windows = []
    for row in range(rows):
        for column in range(columns):
            name = f"window_{column}_{row}"
            x0 = die.left + column * tile
            y0 = die.bottom + row * tile
            inner = db.Box(x0, y0, min(x0 + tile, die.right), min(y0 + tile, die.top))
            outer = db.Box(inner.left - halo, inner.bottom - halo,
                           inner.right + halo, inner.top + halo) & die
            clipped = layout.cell(layout.clip(top.cell_index(), outer))
            clipped.name = name
            path = work / name / f"{name}.gds"
            path.parent.mkdir(parents=True, exist_ok=True)
            fresh = path.with_suffix(".new.gds")
            options = db.SaveLayoutOptions()
            options.select_cell(clipped.cell_index())
            layout.write(str(fresh), options)

            # A window whose content equals the last run's keeps its report
            reuse = False
            if path.is_file() and finished_reports(name, path) is not None:
                earlier = db.Layout()
                earlier.read(str(path))
                current = db.Layout()
                current.read(str(fresh))
                reuse = db.LayoutDiff().compare(earlier, current)
            if reuse:
                fresh.unlink()
            else:
                fresh.replace(path)
                run_dir = path.parent / "run"
                if run_dir.is_dir():
                    for stale in run_dir.glob("*"):
                        stale.unlink()
            windows.append((name, path, [coordinate * dbu for coordinate in
                                         (inner.left, inner.bottom, inner.right, inner.top)], reuse))
    return windows, [coordinate * dbu for coordinate in (die.left, die.bottom, die.right, die.top)]


def run_window(kit_script, name, path, threads):
    """The kit's runner on one window: main rules and the extra rule sets."""
    run_dir = path.parent / "run"
    command = [sys.executable, str(kit_script), f"--path={path}", f"--topcell={name}",
               f"--run_dir={run_dir}", "--no_density", "--mp=1", "--run_mode=deep",
               f"--density_thr={threads}"]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=TIME_OUT_S)
    except subprocess.TimeoutExpired:
        return name, None, f"no end within {TIME_OUT_S} s"
    (path.parent / "run.log").write_text(run.stdout)

    merged = finished_reports(name, path)
    if merged is None or "Traceback" in run.stdout or run.returncode not in (0, 1):
        return name, None, f"runner ended with {run.returncode} without both decks' reports"
    return name, [merged], None


def finished_reports(name, path):
    """The merged report of a window where both decks ran, else None."""
    # The runner merges the decks' reports into one and deletes the rest,
    # and exits with 1 on markers as on a crash, so its logs tell that
    # both decks ran.
    run_dir = path.parent / "run"
    stem = f"{path.stem}_{name}"
    merged = run_dir / f"{stem}_full.lyrdb"
    logs = [run_dir / f"{stem}_main.log", run_dir / f"{stem}_sg13g2_maximal.log"]
    if not merged.is_file() or not all(log.is_file() for log in logs):
        return None
    return merged


def kit_cell_names(kit_gds_files):
    """Names of every cell in the kit's layouts that the GDS merges."""
    names = set()
    for path in kit_gds_files:
        layout = db.Layout()
        layout.read(str(path))
        names.update(cell.name for cell in layout.each_cell())
    return names


def read_markers(report, window):
    """Rule, centre in um and holding cell of each marker, placed in the window."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    placements = {}

    # Deep mode reports a marker once in the cell that holds it, with the
    # cell's references up to the window's top cell.
    def placed(cell_id):
        if cell_id not in placements:
            cell = database.cell_by_id(cell_id)
            references = list(cell.each_reference())
            if not references:
                if cell.name() != window:
                    raise RuntimeError(f"cell {cell.name()} of {report.name} has no path to {window}")
                placements[cell_id] = [db.DCplxTrans()]
            else:
                placements[cell_id] = [above * reference.trans
                                       for reference in references
                                       for above in placed(reference.parent_cell_id)]
        return placements[cell_id]

    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell_name = database.cell_by_id(item.cell_id()).name()
        boxes = []
        for value in item.each_value():
            if value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
        if not boxes:
            raise RuntimeError(f"marker of {rule} in {report.name} has no shape")
        for transformation in placed(item.cell_id()):
            centre = transformation * boxes[0].center()
            found.append((rule, centre.x, centre.y, cell_name))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tile", type=float, default=540.0, help="tile edge in um")
    parser.add_argument("--halo", type=float, default=20.0, help="margin around each tile in um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--kit-gds", action="append", default=[],
                        help="a kit layout merged into the GDS, whose cells' own markers are listed apart")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(status):
        if arguments.output:
            Path(arguments.output).write_text("\n".join(lines) + "\n")
        return status

    # Kit runner
    kit_root = os.environ.get("PDK_ROOT")
    if not kit_root:
        say("drc_windows: FAIL: PDK_ROOT is not set")
        return finish(1)
    kit_script = Path(kit_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not kit_script.is_file():
        say(f"drc_windows: FAIL: no runner at {kit_script}")
        return finish(1)

    # Kit cells
    try:
        kit_cells = kit_cell_names(arguments.kit_gds)
    except RuntimeError as error:
        say(f"drc_windows: FAIL: {error}")
        return finish(1)

    # Windows
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        windows, die = cut_windows(arguments.gds, arguments.top, arguments.tile, arguments.halo, work)
    except RuntimeError as error:
        say(f"drc_windows: FAIL: {error}")
        return finish(1)
    say(f"drc_windows: {arguments.gds}, top {arguments.top}, {len(windows)} windows of "
        f"{arguments.tile:g} um with {arguments.halo:g} um halos")
    say(f"drc_windows: kit runner {kit_script}, main rules and extra rule sets, density left to sign-off")

    # Decks
    inner_of = {name: inner for name, path, inner, reuse in windows}
    results = [(name, [finished_reports(name, path)], None) for name, path, inner, reuse in windows if reuse]
    say(f"drc_windows: {len(results)} windows unchanged since their last run, reports kept")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_window, kit_script, name, path, 1)
                   for name, path, inner, reuse in windows if not reuse]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())

    failed_runs = [(name, error) for name, reports, error in results if error]
    markers = []
    kit_markers = []
    noted_markers = []
    for name, reports, error in sorted(results):
        if error:
            continue
        left, bottom, right, top = inner_of[name]
        for report in reports:
            try:
                found = read_markers(report, name)
            except RuntimeError as problem:
                failed_runs.append((name, f"cannot read {report.name}: {problem}"))
                continue
            for rule, x, y, cell_name in found:
                if not (left <= x < right and bottom <= y < top):
                    continue
                base_name = cell_name.split("$")[0]
                in_band = min(x - die[0], y - die[1], die[2] - x, die[3] - y) < PAD_BAND_UM
                reason = next((reason for pattern, band_only, reason in NOTED
                               if re.fullmatch(pattern, rule) and (in_band or not band_only)), None)
                if reason:
                    noted_markers.append((rule, x, y, reason))
                elif base_name in kit_cells:
                    kit_markers.append((rule, x, y, base_name))
                else:
                    markers.append((rule, x, y, cell_name if cell_name != name else "top"))

    # Markers held inside the kit's own cells
    if kit_markers:
        counts = {}
        for rule, x, y, cell_name in kit_markers:
            counts[(cell_name, rule)] = counts.get((cell_name, rule), 0) + 1
        say("")
        say("Markers that the kit's cells hold on their own, listed and not counted:")
        say("")
        say(f"{'cell':<32} {'rule':<16} {'markers':>8}")
        for cell_name, rule in sorted(counts):
            say(f"{cell_name:<32} {rule:<16} {counts[(cell_name, rule)]:>8}")

    # Markers noted with a reason
    if noted_markers:
        counts = {}
        for rule, x, y, reason in noted_markers:
            counts[(rule, reason)] = counts.get((rule, reason), 0) + 1
        say("")
        say("Markers noted and not counted:")
        say("")
        say(f"{'rule':<16} {'markers':>8}  reason")
        for rule, reason in sorted(counts):
            say(f"{rule:<16} {counts[(rule, reason)]:>8}  {reason}")

    # Markers of the design
    counts = {}
    for rule, x, y, cell_name in markers:
        counts[rule] = counts.get(rule, 0) + 1
    if counts:
        say("")
        say("Markers of the design:")
        say("")
        say(f"{'rule':<16} {'markers':>8}  {'first at':<24} cell")
        for rule in sorted(counts):
            x, y, cell_name = min((x, y, cell_name) for marker_rule, x, y, cell_name in markers
                                  if marker_rule == rule)
            say(f"{rule:<16} {counts[rule]:>8}  {f'({x:.3f}, {y:.3f})':<24} {cell_name}")
    say("")
    for name, error in sorted(failed_runs):
        say(f"drc_windows: {name}: {error}")
    if failed_runs or markers:
        say(f"drc_windows: FAIL: {len(markers)} markers in {len(counts)} rules, "
            f"{len(failed_runs)} windows not checked, {len(kit_markers)} inside kit cells, "
            f"{len(noted_markers)} noted")
        return finish(1)
    say(f"drc_windows: PASS: no marker of the design in {len(windows)} windows, "
        f"{len(kit_markers)} inside kit cells, {len(noted_markers)} noted")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
