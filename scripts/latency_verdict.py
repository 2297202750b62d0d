#!/usr/bin/env python3
# Verdict of the latency runs

import argparse
import os
import re
import sys

RUN = re.compile(r"^latency run: (.+)$")
STATUS = re.compile(r"^latency run status: (\d+)$")
HELD = re.compile(r"^(\w+): held pixels (\d+)(?:, latency (\d+) to (\d+) core cycles, "
                  r"(\d+) to (\d+) advancing cycles from acceptance)?$")
MISS = re.compile(r"^(\w+): miss( held)?: (.+)$")
VERDICT = re.compile(r"^latency (\w+): (PASS|FAIL)$")


def pending_row(path, key):
    with open(path) as rows:
        for row in rows:
            fields = row.split(None, 1)
            if fields and fields[0] == key:
                return fields[1].strip() if len(fields) > 1 else ""
    return None


parser = argparse.ArgumentParser(description="Judge the latency runs, with the held pixels' miss if it is listed")
parser.add_argument("log")
parser.add_argument("--pending", required=True, help="the open items, whose row KEY lists the held pixels' miss")
parser.add_argument("--key", required=True)
parser.add_argument("--listed", required=True, help="file that holds the listed miss, written only when one is")
arguments = parser.parse_args()
if os.path.exists(arguments.listed):
    os.remove(arguments.listed)

# Read each run's status, held pixels, misses and verdict
runs = []
with open(arguments.log) as log:
    for line in log:
        line = line.rstrip("\n")
        if match := RUN.match(line):
            runs.append({"args": match.group(1), "misses": [], "held_misses": []})
        elif not runs:
            continue
        elif match := STATUS.match(line):
            runs[-1]["status"] = int(match.group(1))
        elif match := HELD.match(line):
            runs[-1]["held"] = int(match.group(2))
            if match.group(5):
                runs[-1]["held_range"] = (int(match.group(5)), int(match.group(6)))
        elif match := MISS.match(line):
            runs[-1]["held_misses" if match.group(2) else "misses"].append(match.group(3))
        elif match := VERDICT.match(line):
            runs[-1]["verdict"] = match.group(2)

problems = []
if not runs:
    problems.append(f"{arguments.log} holds no latency run")
for run in runs:
    for field in ("status", "held", "verdict"):
        if field not in run:
            problems.append(f"the run {run['args']} has no {field} line")
    if "status" in run and "verdict" in run and (run["status"] == 0) != (run["verdict"] == "PASS"):
        problems.append(f"the run {run['args']} ends with status {run['status']} and verdict {run['verdict']}")
    for miss in run["misses"]:
        problems.append(f"{run['args']}: {miss}")
    if run.get("verdict") == "FAIL" and not run["misses"] and not run["held_misses"]:
        problems.append(f"the run {run['args']} failed without naming a miss")

# Name the held pixels' miss, which passes as a listed miss only while the open items list it
missed = [run for run in runs if run["held_misses"]]
passed = [run for run in runs if run.get("verdict") == "PASS"]
print(f"latency: {len(runs)} runs, {len(passed)} pass, {len(missed)} miss the limit in their held pixels")
if missed:
    low = min(run["held_range"][0] for run in missed if "held_range" in run)
    high = max(run["held_range"][1] for run in missed if "held_range" in run)
    held = sum(run["held"] for run in missed)
    summary = (f"{held} pixels held by an early close take {low} to {high} advancing cycles from acceptance, "
               f"limit 19, fixed (runs: {'; '.join(run['args'] for run in missed)})")
    print(f"latency: {summary}")
row = pending_row(arguments.pending, arguments.key)
if missed and row is None:
    problems.append(f"the held pixels miss the target and {arguments.pending} has no row {arguments.key}")
if not missed and row is not None:
    problems.append(f"no held pixel misses the target, yet {arguments.pending} lists {arguments.key}: drop the row")

if problems:
    for problem in problems:
        print(f"latency: {problem}")
    print("latency: FAIL")
    sys.exit(1)
if missed:
    with open(arguments.listed, "w") as listed:
        listed.write(f"latency: {summary}\n")
    print(f"latency: MISSED, listed in {arguments.pending} as {arguments.key}")
else:
    print("latency: PASS")
