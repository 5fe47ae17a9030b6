#!/usr/bin/env python3
import argparse
import json
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

LEVELS = {"model": "zs_core", "flat": "zs_core", "part": "zs_part"}

parser = argparse.ArgumentParser(description="hand-off timing against the sign-off runs")
parser.add_argument("--report", required=True, action="append", help="LEVEL=report.json of the level's sign-off run")
parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
parser.add_argument("logs", nargs="+", help="logs of scripts/handoff_timing.tcl")
arguments = parser.parse_args()

reports = {}
figures = {}
for given in arguments.report:
    level, _, path = given.partition("=")
    try:
        with open(path) as stream:
            figures[level] = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR: no figures in {path}: {error}")
        sys.exit(1)
    reports[level] = path

failed = False
rows = []
for log in arguments.logs:
    try:
        with open(log) as stream:
            text = stream.read()
    except OSError as error:
        print(f"ERROR: {error}")
        sys.exit(1)
    found = re.findall(r"^figure (\S+) (setup|hold) (\S+)$", text, re.M)
    if len(found) != 2 or "ERROR" in text:
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        print(f"ERROR: {log} has {len(found)} of 2 figures {' '.join(errors)}")
        failed = True
        continue
    for label, check, value in found:
        match = re.fullmatch(r"(\w+?)_(func|shift)_(slow|typ|fast)", label)
        if not match:
            print(f"ERROR: {log}: unknown run {label}")
            failed = True
            continue
        netlists, mode, corner = match.groups()
        name = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
        level = LEVELS.get(netlists)
        if level not in figures or name not in figures[level]:
            print(f"ERROR: no sign-off figure {name} for {label}")
            failed = True
            continue
        signoff = figures[level][name]
        difference = float(value) - signoff
        # linked flat, the top also sees the partition's own paths and its wires at the boundary, which
        # its sign-off times through the partition's Liberty view, so only the slack's sign is held
        if netlists == "flat":
            verdict = "met" if float(value) >= 0 else "VIOLATED"
        else:
            verdict = "ok" if abs(difference) <= arguments.tolerance else "MISMATCH"
        failed |= verdict not in ("ok", "met")
        rows.append((netlists, mode, corner, check, float(value), signoff, difference, verdict))

print(f"{'netlists':8} {'mode':5} {'corner':6} {'check':5} {'hand-off':>9} {'sign-off':>9} {'diff':>8}")
for netlists, mode, corner, check, value, signoff, difference, verdict in rows:
    print(f"{netlists:8} {mode:5} {corner:6} {check:5} {value:9.4f} {signoff:9.4f} {difference:+8.4f} {verdict}")
if failed:
    print(f"FAIL: hand-off timing differs from sign-off by more than {arguments.tolerance} ns, fails flat, or a run is missing")
    sys.exit(1)
print(f"PASS: {len(rows)} slacks, within {arguments.tolerance} ns of {' and '.join(reports.values())}, and the flat ones met")
