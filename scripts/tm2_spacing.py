#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tm2_spacing.py
# TopMetal2 spacing of wide parallel lines (TM2.bR)
# ----------------------------------------------------------------------

import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    print("tm2_spacing: FAIL: the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

TOPMETAL2       = (134, 0)
INDUCTOR        = (27, 0)
WIDE_UM         = 5.0
PARALLEL_RUN_UM = 50.0
SPACE_UM        = 5.0


def projected_run(pair):
    """Length over which the two edges of a pair lie beside each other."""
    first = pair.first
    second = pair.second
    dx = first.dx()
    dy = first.dy()
    length = first.length()
    if length == 0:
        return 0.0

    def along(point):
        return ((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length

    low = max(0.0, min(along(second.p1), along(second.p2)))
    high = min(float(length), max(along(second.p1), along(second.p2)))
    return max(0.0, high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    # Layout
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"tm2_spacing: FAIL: cannot read {arguments.gds}: {error}")
        return 1
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            print(f"tm2_spacing: FAIL: no cell {arguments.top} in {arguments.gds}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops)
            print(f"tm2_spacing: FAIL: {len(tops)} top cells ({names}); give --top")
            return 1
        top = tops[0]

    dbu = layout.dbu
    topmetal2 = layout.find_layer(*TOPMETAL2)
    if topmetal2 is None:
        print(f"tm2_spacing: FAIL: no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {arguments.gds}")
        return 1
    lines = db.Region(top.begin_shapes_rec(topmetal2))
    lines.merge()
    if lines.is_empty():
        print(f"tm2_spacing: FAIL: TopMetal2 of {top.name} is empty")
        return 1

    # The kit does not apply the rule inside inductor regions.
    inductor = layout.find_layer(*INDUCTOR)
    if inductor is not None:
        lines -= db.Region(top.begin_shapes_rec(inductor))

    # Wide parts
    # Opening by half the width keeps what is strictly wider than 5 um. Mode
    # 5 keeps square corners, so wide edges coincide with the drawn ones.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = lines.sized(-half, -half, 5).sized(half, half, 5)
    wide_edges = wide.edges()

    # Close pairs with a long parallel run
    space = int(round(SPACE_UM / dbu))
    run = int(round(PARALLEL_RUN_UM / dbu)) + 1
    pairs = lines.space_check(space, False, db.Metrics.Projection, None, run, None)

    violations = []
    for pair in pairs.each():
        parallel = projected_run(pair) * dbu
        if parallel <= PARALLEL_RUN_UM:
            continue
        wide_run = max(
            (db.Edges([pair.first]) & wide_edges).length(),
            (db.Edges([pair.second]) & wide_edges).length()) * dbu
        if wide_run <= PARALLEL_RUN_UM:
            continue
        box = pair.bbox()
        violations.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                           pair.distance() * dbu, parallel))

    # Report
    print(f"tm2_spacing: {arguments.gds}, top {top.name}, {lines.count()} TopMetal2 polygons, "
          f"{wide.count()} wider than {WIDE_UM:g} um")
    print(f"tm2_spacing: rule TM2.bR, {SPACE_UM:g} um space where a line wider than {WIDE_UM:g} um "
          f"runs beside another for more than {PARALLEL_RUN_UM:g} um")
    if violations:
        print("")
        print(f"{'x1 um':>10} {'y1 um':>10} {'x2 um':>10} {'y2 um':>10} {'space um':>9} {'run um':>9}")
        for left, bottom, right, top_edge, distance, parallel in sorted(violations):
            print(f"{left:>10.3f} {bottom:>10.3f} {right:>10.3f} {top_edge:>10.3f} {distance:>9.3f} {parallel:>9.3f}")
        print("")
        print(f"tm2_spacing: FAIL: {len(violations)} violations")
        return 1
    print("tm2_spacing: PASS: no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
