#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_ratio.py
# Idle, partial-load and MBIST power against full load
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from itertools import product
from pathlib import Path

# ----------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------

IDLE_LIMIT_PCT    = 15.0
PARTIAL_LIMIT_PCT = 65.0
MBIST_LIMIT_PCT   = 100.0

PCLK_HZ           = 1.0e8


def fail(message):
    print(f"power_ratio: FAIL: {message}")
    sys.exit(1)


def core_power(folder):
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} not found")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{report_path} has no power check")
    if power.get("status") != "pass":
        fail(f"{report_path}: the power check did not pass ({power.get('status')})")
    figures = report.get("figures", {})
    for name in ("power_mw", "pad_power_mw", "workload_ns"):
        if name not in figures:
            fail(f"{report_path} has no figure {name}")
    # Pad power comes from IOVDD and is reported apart from core power
    return figures["power_mw"] - figures["pad_power_mw"], figures["workload_ns"]



# ----------------------------------------------------------------------
# Macro access energy
# ----------------------------------------------------------------------

# The power engine weighs each 'when' condition of a macro's clock pin by
# the product of its pins' static probabilities, as if A_MEN, A_WEN and
# A_REN were independent. They are not: a read or a write raises A_MEN
# with it, so the engine counts a bank access at about P(A_MEN) of its
# Liberty energy. The engine's term is rebuilt here and replaced by one
# that counts every cycle with A_REN or A_WEN high as one read or one
# write, since both wrappers raise A_MEN exactly with them. A read and a
# write never share a cycle in a bank, and a calibration write-through is
# counted as a read and a write. On the BIST port the read and write
# strobes go to all nine macros alike and only A_BIST_MEN selects, so
# there the pins are taken as independent. Either port counts its
# accesses at the pclk rate, since a group gate stops the macro clock
# whenever no access is due and the clock pin's own rate then undercounts.

def parse_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in path.read_text().splitlines():
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if match is None:
            fail(f"{path}: unparsed line {line!r}")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def parse_clock_energy(path):
    text = path.read_text()
    cells = {}
    for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
        cells[cell_match.group(1)] = cell_match.start()
    if len(cells) != 1:
        fail(f"{path}: expected one cell, found {len(cells)}")
    cell = next(iter(cells))
    energy = {}
    for pin in ("A_CLK", "A_BIST_CLK"):
        start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % pin, text)
        if start is None:
            fail(f"{path}: no pin {pin}")
        body = text[start.end():]
        following = re.search(r'\n\s*(pin|bus)\s*\(', body)
        if following is not None:
            body = body[:following.start()]
        terms = []
        for group in re.finditer(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;'
                                 r'\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE]+)"?\s*\)\s*;\s*\}'
                                 r'\s*fall_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE]+)"?\s*\)\s*;\s*\}', body):
            terms.append((group.group(1), float(group.group(2)), float(group.group(3))))
        if len(terms) != 8:
            fail(f"{path}: {pin} has {len(terms)} conditional energies, expected 8")
        energy[pin] = terms
    return cell, energy


def condition_states(condition, prefix):
    literals = {}
    for literal in condition.split("&"):
        literal = literal.strip()
        negated = literal.startswith("!")
        name = literal.lstrip("!").strip()
        if not name.startswith(prefix) or name[len(prefix):] not in ("MEN", "WEN", "REN"):
            fail(f"unexpected term {literal!r} in condition {condition!r}")
        literals[name[len(prefix):]] = not negated
    if len(literals) != 3:
        fail(f"condition {condition!r} does not name A_MEN, A_WEN and A_REN")
    return literals["MEN"], literals["WEN"], literals["REN"]


def access_terms(terms, prefix, clock, enables, strobes_implied):
    density, duty = clock
    rises = density / 2.0
    p_men, p_wen, p_ren = enables
    joint = {
        (True, False, True):  p_ren,
        (True, True, False):  p_wen,
        (True, True, True):   0.0,
        (True, False, False): max(0.0, p_men - p_ren - p_wen),
    }
    engine = 0.0
    counted = 0.0
    for condition, rise_pj, fall_pj in terms:
        state = condition_states(condition, prefix)
        independent = 1.0
        for value, probability in zip(state, enables):
            independent *= probability if value else 1.0 - probability
        engine += independent * rises * (rise_pj + fall_pj)
        if state[0]:
            probability = joint[state] if strobes_implied else independent
            counted += probability * PCLK_HZ * (rise_pj + fall_pj)
        else:
            counted += independent * rises * (rise_pj + fall_pj)
    return engine * 1e-9, counted * 1e-9


TABLE_CELLS = {}


def macro_correction(folder):
    folder = Path(folder)
    table_path = folder / "power" / "instances.tsv"
    activity_path = folder / "activity" / "activity.tcl"
    for path in (table_path, activity_path):
        if not path.is_file():
            fail(f"{path} not found")
    energy = {}
    for liberty in sorted((folder / "power").glob("macro*.lib")):
        cell, terms = parse_clock_energy(liberty)
        energy[cell] = terms
    if not energy:
        fail(f"{folder / 'power'} holds no macro Liberty")
    activity = parse_activity(activity_path)

    rows = []
    for line in table_path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table_path}: unparsed line {line!r}")
        instance, cell = fields[0], fields[1]
        if not cell.startswith("RM_IHPSG13_"):
            continue
        TABLE_CELLS[instance] = cell
        if cell not in energy:
            fail(f"{table_path}: no Liberty for {cell}")
        internal_mw = float(fields[2]) * 1e3
        engine_mw = 0.0
        counted_mw = 0.0
        for pin, prefix in (("A_CLK", "A_"), ("A_BIST_CLK", "A_BIST_")):
            names = [f"{instance}.{pin}"] + [f"{instance}.{prefix}{enable}" for enable in ("MEN", "WEN", "REN")]
            for name in names:
                if name not in activity:
                    fail(f"{activity_path}: no activity for {name}")
            clock = activity[names[0]]
            enables = tuple(activity[name][1] for name in names[1:])
            engine, counted = access_terms(energy[cell][pin], prefix, clock, enables, pin == "A_CLK")
            engine_mw += engine
            counted_mw += counted
        if engine_mw > internal_mw * 1.001 + 1e-6:
            fail(f"{instance}: rebuilt clock-pin term {engine_mw:.4f} mW exceeds the reported internal power {internal_mw:.4f} mW")
        rows.append((instance, internal_mw, engine_mw, counted_mw))
    if len(rows) != 9:
        fail(f"{table_path}: {len(rows)} macros, expected 9")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("--workload", default="build/signoff/keta_sfp")
parser.add_argument("--idle", default="build/signoff/power_idle")
parser.add_argument("--partial", default="build/signoff/power_partial")
parser.add_argument("--mbist", default="build/signoff/power_mbist")
parser.add_argument("--ir-config", help="write a sign-off configuration that adds the full-load correction to each macro")
arguments = parser.parse_args()

runs = (("full load", arguments.workload, None),
        ("idle", arguments.idle, IDLE_LIMIT_PCT),
        ("partial load", arguments.partial, PARTIAL_LIMIT_PCT),
        ("MBIST", arguments.mbist, MBIST_LIMIT_PCT))

results = []
for name, folder, limit in runs:
    power, window_ns = core_power(folder)
    macros = macro_correction(folder)
    correction = sum(counted - engine for _, _, engine, counted in macros)
    results.append((name, power, power + correction, window_ns, limit, macros))

print("Macro clock-pin power by access count (mW)")
print(f"{'run':<14}{'instance':<64}{'engine':>9}{'counted':>9}")
for name, _, _, _, _, macros in results:
    for instance, _, engine, counted in macros:
        print(f"{name:<14}{instance:<64}{engine:>9.3f}{counted:>9.3f}")
print()

# Sign-off adds a macro's macro_mw to each of its instances, so each master
# gets the mean of its instances' corrections at full load. The IR check of
# that configuration then drives the grid with the macros' power by access.
if arguments.ir_config:
    corrections = {}
    for instance, _, engine, counted in results[0][5]:
        cell = TABLE_CELLS[instance]
        corrections.setdefault(cell, []).append(counted - engine)
    lines = ["# Written by scripts/power_ratio.py from the full-load power check",
             'include = "signoff/keta_sfp.toml"', "", "[power]"]
    # Sign-off takes only a power above zero, and a master whose accesses
    # the engine already counts in full needs no entry.
    for cell, values in sorted(corrections.items()):
        mean = sum(values) / len(values)
        if mean >= 0.0001:
            lines.append(f"macro_mw.{cell} = {mean:.4f}")
    Path(arguments.ir_config).write_text("\n".join(lines) + "\n")
    print(f"power_ratio: wrote {arguments.ir_config}")
    print()

full_reported = results[0][1]
full = results[0][2]
if full <= 0.0 or full_reported <= 0.0:
    fail(f"full-load core power is {full} mW")

verdict = True
print(f"{'run':<14}{'reported mW':>12}{'counted mW':>12}{'window ns':>11}{'reported %':>12}{'counted %':>11}{'limit %':>9}  result")
for name, reported, counted, window_ns, limit, _ in results:
    if limit is None:
        print(f"{name:<14}{reported:>12.3f}{counted:>12.3f}{window_ns:>11.0f}")
        continue
    share = 100.0 * counted / full
    passed = share <= limit
    verdict = verdict and passed
    print(f"{name:<14}{reported:>12.3f}{counted:>12.3f}{window_ns:>11.0f}"
          f"{100.0 * reported / full_reported:>12.1f}{share:>11.1f}{limit:>9.1f}  {'PASS' if passed else 'FAIL'}")

print(f"power_ratio: {'PASS' if verdict else 'FAIL'}")
sys.exit(0 if verdict else 1)
