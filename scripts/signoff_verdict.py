#!/usr/bin/env python3
# Verdicts of the releases' sign-off runs

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="Hold each release's sign-off run to the verdict that it must reach.")
parser.add_argument("--runs", default="build/signoff", help="folder of the sign-off runs")
parser.add_argument("--signed", nargs="*", default=[], help="runs that must end in SIGNOFF PASS")
parser.add_argument("--open", nargs="*", default=[], help="runs that may also end OPEN, on rows of their own")
parser.add_argument("--pending", nargs="*", default=["tb/pending", "signoff/pending"], help="lists of open items")
arguments = parser.parse_args()


def pending_rows(path):
    if not os.path.exists(path):
        return []
    rows = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            rows.append(line.split()[0])
    return rows


# A row without a colon is the project's own: a target that the sign-off does not judge, missed and listed
failures = 0
rows = [(path, key) for path in arguments.pending for key in pending_rows(path)]
for path, key in rows:
    if ":" not in key:
        print(f"signoff verdict: {path} lists {key}, a missed target that the sign-off does not judge")
        continue
    name = key.split(":")[0]
    if name not in arguments.open:
        print(f"signoff verdict: {path} holds {key}, and only {', '.join(arguments.open) or 'no run'} may stay open")
        failures += 1

for name in arguments.signed + arguments.open:
    report = os.path.join(arguments.runs, name, "report.json")
    try:
        verdict = json.load(open(report))["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff verdict: {name}: no verdict in {report} ({error})")
        failures += 1
        continue
    allowed = {"PASS"} if name in arguments.signed else {"PASS", "OPEN"}
    status = "ok  " if verdict in allowed else "FAIL"
    print(f"signoff verdict: {status} {name} SIGNOFF {verdict}, must be {' or '.join(sorted(allowed, reverse=True))}")
    failures += verdict not in allowed

if failures:
    sys.exit(1)
print(f"signoff verdict: {len(arguments.signed) + len(arguments.open)} runs as required")
