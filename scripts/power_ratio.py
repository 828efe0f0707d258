#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_ratio.py
# Idle, partial-load and MBIST power against full load
# ----------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------

IDLE_LIMIT_PCT    = 15.0
PARTIAL_LIMIT_PCT = 65.0
MBIST_LIMIT_PCT   = 100.0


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


parser = argparse.ArgumentParser()
parser.add_argument("--workload", default="build/signoff/keta_sfp")
parser.add_argument("--idle", default="build/signoff/power_idle")
parser.add_argument("--partial", default="build/signoff/power_partial")
parser.add_argument("--mbist", default="build/signoff/power_mbist")
arguments = parser.parse_args()

full, full_ns = core_power(arguments.workload)
if full <= 0.0:
    fail(f"full-load core power is {full} mW")

rows = [("full load", full, full_ns, None)]
verdict = True
for name, folder, limit in (("idle", arguments.idle, IDLE_LIMIT_PCT),
                            ("partial load", arguments.partial, PARTIAL_LIMIT_PCT),
                            ("MBIST", arguments.mbist, MBIST_LIMIT_PCT)):
    power, window_ns = core_power(folder)
    share = 100.0 * power / full
    passed = share <= limit
    verdict = verdict and passed
    rows.append((name, power, window_ns, (share, limit, passed)))

print(f"{'run':<14}{'core mW':>10}{'window ns':>12}{'share %':>10}{'limit %':>10}  result")
for name, power, window_ns, judged in rows:
    if judged is None:
        print(f"{name:<14}{power:>10.3f}{window_ns:>12.0f}")
        continue
    share, limit, passed = judged
    print(f"{name:<14}{power:>10.3f}{window_ns:>12.0f}{share:>10.1f}{limit:>10.1f}  {'PASS' if passed else 'FAIL'}")

print(f"power_ratio: {'PASS' if verdict else 'FAIL'}")
sys.exit(0 if verdict else 1)
