#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

UTILIZATION_TARGET    = 52.0
UTILIZATION_TOLERANCE = 4.0
HALO_UM               = 20.0
EAST_STRIP_UM         = 60.0
CHANNEL_UM            = 200.0
CHAIN_COUNT           = 8
SPARE_GROUPS          = 40
SPARE_GROUP_CELLS     = 15
BANK                  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CAL                   = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SIGNAL_LAYERS         = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Port sides from the pad plan
SIDES = [
    (r"pix_b\[",                                  "N"),
    (r"pix_|pclk$",                               "W"),
    (r"out_",                                     "E"),
    (r"spi_|rst_n$|test_mode$|scan_en$|mbist_",   "S"),
]

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes, obstructions = {}, {}
    for path in paths:
        macro, layer, in_obs = None, None, False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, in_obs = words[1], False
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "END" and in_obs and len(words) == 1:
                    in_obs = False
                elif in_obs and words[0] == "LAYER":
                    layer = words[1]
                elif in_obs and words[0] == "RECT":
                    rect = tuple(float(value) for value in words[1:5])
                    obstructions.setdefault(macro, {}).setdefault(layer, []).append(rect)
    return sizes, obstructions


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [],
              "routed_layers": set()}
    with open(path) as handle:
        text = handle.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 1)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name.group(1)] = (layers, tuple(int(v) for v in place.groups()) if place else None)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
            if match:
                design["blockages"].append((match.group(1), tuple(int(v) for v in match.groups()[1:])))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section):
        design["routed_layers"].add(layer)
    return design


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = []
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) length (\d+) from (\S+) net \S+ to (\S+) pin", line)
            if match:
                chains.append({"index": int(match.group(1)), "length": int(match.group(2)),
                               "start": match.group(3), "end": match.group(4), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
    return chains


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def outline(component, sizes, units):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def covered_share(rects, width, height):
    best = 0.0
    for x0, y0, x1, y1 in rects:
        best = max(best, (x1 - x0) * (y1 - y0) / (width * height))
    return best


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/keta_sfp/3_place.def")
    parser.add_argument("--chains", default="build/keta_sfp/reports/scan_chains.rpt")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "ihp-sg13g2", "lef"))
    arguments = parser.parse_args()

    lefs = [os.path.join(arguments.kit, name) for name in
            ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", BANK + ".lef", CAL + ".lef")]
    for path in [arguments.def_path, arguments.chains, arguments.config] + lefs:
        if not os.path.exists(path):
            check(False, "input %s exists" % path)
            return 1

    sizes, obstructions = read_lef_sizes(lefs)
    design = read_def(arguments.def_path)
    settings = read_settings(arguments.config)
    chains = read_chains(arguments.chains)
    units = design["units"]
    um = float(units)

    # Utilization: standard cells and macros over the core
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / um ** 2
    die = design["die"]
    check(die[2] - die[0] == die[3] - die[1], "die is square (%.1f x %.1f um)"
          % ((die[2] - die[0]) / um, (die[3] - die[1]) / um))
    check(abs((core[2] - core[0]) - (core[3] - core[1])) <= 3.78 * um,
          "core is square within a row (%.2f x %.2f um)" % ((core[2] - core[0]) / um, (core[3] - core[1]) / um))
    cell_area = macro_area = 0.0
    unknown = set()
    for name, component in design["components"].items():
        master = component[0]
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Filler") \
                or master.startswith("sg13g2_Corner") or master.startswith("bondpad"):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in (BANK, CAL):
            macro_area += area
        elif not master.startswith("sg13g2_fill") and not master.startswith("sg13g2_decap"):
            cell_area += area
    check(not unknown, "every master has a LEF size (unknown: %s)" % ", ".join(sorted(unknown)))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
          "utilization %.1f%% within %.0f +- %.0f points (cells %.0f um2, macros %.0f um2, core %.0f um2)"
          % (utilization, UTILIZATION_TARGET, UTILIZATION_TOLERANCE, cell_area, macro_area, core_area))

    # Macros: count, placement, grid, inside the core, no overlap
    macros = {name: c for name, c in design["components"].items() if c[0] in (BANK, CAL)}
    banks = {name: c for name, c in macros.items() if c[0] == BANK}
    cals = {name: c for name, c in macros.items() if c[0] == CAL}
    check(len(banks) == 8 and len(cals) == 1, "8 banks and 1 calibration macro (%d, %d)" % (len(banks), len(cals)))
    boxes = {name: outline(c, sizes, units) for name, c in macros.items()}
    for name, component in macros.items():
        box = boxes[name]
        check(component[1] == "FIXED", "%s is fixed" % name)
        check(component[2] % 5 == 0 and component[3] % 5 == 0, "%s on the 5 nm grid" % name)
        check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
              "%s inside the core" % name)
        check(box[2] <= core[2] - EAST_STRIP_UM * um, "%s keeps the %.0f um east strip clear" % (name, EAST_STRIP_UM))
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(grow(boxes[first], HALO_UM * um - 1), boxes[second]):
                check(False, "%s and %s are %.0f um apart or more" % (first, second, HALO_UM))

    # Halos: no standard cell within 20 um of a macro
    intruders = []
    for name, component in design["components"].items():
        master = component[0]
        if master in (BANK, CAL) or master not in sizes or not master.startswith("sg13g2_") \
                or master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Filler") \
                or master.startswith("sg13g2_Corner"):
            continue
        box = outline(component, sizes, units)
        for macro_box in boxes.values():
            if overlaps(box, grow(macro_box, HALO_UM * um)):
                intruders.append(name)
                break
    check(not intruders, "no cell inside a %.0f um macro halo (%d found%s)"
          % (HALO_UM, len(intruders), ": " + intruders[0] if intruders else ""))

    # Routing keep-outs: Metal1 to Metal3 by the macro's own obstruction,
    # Metal4 by a blockage over the outline
    for master in (BANK, CAL):
        width, height = sizes[master]
        for layer in ("Metal1", "Metal2", "Metal3"):
            share = covered_share(obstructions.get(master, {}).get(layer, []), width, height)
            check(share >= 0.99, "%s obstructs %s over %.2f%% of its outline" % (master, layer, 100 * share))
    metal4 = [rect for layer, rect in design["blockages"] if layer == "Metal4"]
    for name, box in boxes.items():
        check(any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3] for r in metal4),
              "%s has a Metal4 blockage over its outline" % name)

    # Orientations: lower row of each bank pair MX (FS), upper row R0 (N)
    rows = sorted(set(c[3] for c in banks.values()))
    check(len(rows) == 4, "banks stand in four rows (%d)" % len(rows))
    if len(rows) == 4:
        for index, row in enumerate(rows):
            wanted = "FS" if index % 2 == 0 else "N"
            members = [name for name, c in banks.items() if c[3] == row]
            check(len(members) == 2, "bank row %d holds two banks" % index)
            for name in members:
                check(banks[name][4] == wanted, "%s in bank row %d is %s (%s)"
                      % (name, index, "MX" if wanted == "FS" else "R0", banks[name][4]))
        bank_height = round(sizes[BANK][1] * units)
        for lower in (0, 2):
            channel = (rows[lower + 1] - rows[lower] - bank_height) / um
            check(channel >= CHANNEL_UM, "channel above bank row %d is %.1f um" % (lower, channel))
    for name, component in cals.items():
        check(component[4] == "N", "%s is R0 with its pins facing south (%s)" % (name, component[4]))
        check(boxes[name][1] > max(b[3] for n, b in boxes.items() if n in banks),
              "%s sits above the bank stack" % name)

    # Pin sides of every signal port
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    for port, (layers, place) in sorted(design["pins"].items()):
        wanted = next((side for pattern, side in SIDES if re.match(pattern, port)), None)
        if place is None or wanted is None:
            check(False, "port %s is placed and has a planned side" % port)
            continue
        x, y = place
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        side = min(distances, key=distances.get)
        detail = ""
        if port.startswith("pix_a") and y <= middle_y:
            side, detail = "W lower half", ", expected upper half"
        if port.startswith("pix_b") and x >= middle_x:
            side, detail = "N eastern half", ", expected western half"
        check(side == wanted, "port %s on side %s%s" % (port, side, detail))
        check(all(layer in SIGNAL_LAYERS for layer in layers), "port %s on %s" % (port, ", ".join(layers)))

    # Routing layers for signals
    lowest, highest = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check(lowest in SIGNAL_LAYERS and highest in SIGNAL_LAYERS,
          "flow routes signals on %s to %s" % (lowest, highest))
    above = sorted(layer for layer in design["routed_layers"]
                   if layer.startswith(("Metal", "TopMetal")) and layer not in SIGNAL_LAYERS)
    check(not above, "no signal wire above Metal5 (%s)" % ", ".join(above))

    # Scan chains
    scan_flops = {name for name, c in design["components"].items() if c[0].startswith("sg13g2_sdf")}
    plain_flops = [name for name, c in design["components"].items()
                   if c[0].startswith("sg13g2_df") and not name.startswith("spare_")]
    spare_flops = {name for name, c in design["components"].items()
                   if c[0].startswith("sg13g2_df") and name.startswith("spare_")}
    check(not plain_flops, "every functional flop is a scan flop (%d plain)" % len(plain_flops))

    # Spare groups
    groups = {}
    for name in design["components"]:
        if name.startswith("spare_"):
            group = "_".join(name.split("_")[:2])
            groups[group] = groups.get(group, 0) + 1
    check(len(groups) == SPARE_GROUPS, "%d spare groups (%d planned)" % (len(groups), SPARE_GROUPS))
    short = sorted(group for group, count in groups.items() if count != SPARE_GROUP_CELLS)
    check(not short, "each spare group holds its %d cells (%s)" % (SPARE_GROUP_CELLS, ", ".join(short[:5]) or "all"))
    check(len(spare_flops) == SPARE_GROUPS, "one spare flop a group (%d)" % len(spare_flops))
    check(sorted(c["index"] for c in chains) == list(range(CHAIN_COUNT)),
          "chains 0 to %d present (%d found)" % (CHAIN_COUNT - 1, len(chains)))
    if chains:
        lengths = [c["length"] for c in chains]
        check(max(lengths) - min(lengths) <= 2, "chains balanced (%d to %d flops)" % (min(lengths), max(lengths)))
        stitched = [flop for c in chains for flop in c["flops"]]
        check(set(stitched) == scan_flops and len(stitched) == len(scan_flops),
              "chains hold every scan flop once (%d of %d)" % (len(set(stitched)), len(scan_flops)))
        check(not spare_flops & set(stitched), "no spare flop on a chain")
        for chain in chains:
            check(chain["length"] == len(chain["flops"]), "chain %d lists its %d flops" % (chain["index"], chain["length"]))
            last = chain["flops"][-1] if chain["flops"] else ""
            check("metastable" not in last, "chain %d does not end on a synchronizer's first stage" % chain["index"])
            check(chain["start"] == "pix_a[%d]" % chain["index"] and chain["end"] == "out_data[%d]" % chain["index"],
                  "chain %d runs from pix_a[%d] to out_data[%d] (%s to %s)"
                  % (chain["index"], chain["index"], chain["index"], chain["start"], chain["end"]))

    print("%d checks failed" % len(failures) if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
