#!/usr/bin/env python3
# Latency and stage-balance report

import argparse
import os
import re
import sys

LATENCY_LIMIT = 19
KINDS = [
    ("stream-start", "stream start (line 0, column 0)"),
    ("first-line", "first line"),
    ("second-line", "second line"),
    ("first-column", "first column"),
    ("second-column", "second column"),
    ("last-column", "last column"),
    ("released", "released after an early close"),
    ("regular", "regular"),
]
MODES = [
    ("8-bit", "8-bit"),
    ("9-to-15-bit", "9 to 15 bit"),
    ("16-bit", "16-bit"),
    ("binary", "binary"),
]

# Kinds whose neighbours hold at most two values, so the specification codes them in binary mode only
BINARY_ONLY = {"stream-start", "first-line", "released"}

RUN = re.compile(r"^latency run: (.+)$")
TIMED = re.compile(r"^(\w+): (\d+) pixels timed \(")
HELD = re.compile(r"^(\w+): pipeline held in (\d+) of (\d+) cycles")
RANGE = re.compile(r"^(\w+): latency (\d+) to (\d+) core cycles, (\d+) to (\d+) advancing cycles")
SCAN = re.compile(r"^(\w+): scan_mode ([01])$")
CELL = re.compile(r"^(\w+): kind (\S+) mode (\S+) pixels (\d+) core (\d+) (\d+) advancing (\d+) (\d+)$")
GROUP = re.compile(r"^(\w+): (held|other) pixels (\d+)(?:, latency \d+ to \d+ core cycles, (\d+) to (\d+) advancing "
                   r"cycles from acceptance)?$")
MISS = re.compile(r"^(\w+): miss( held)?: (.+)$")
VERDICT = re.compile(r"^latency (\w+): (PASS|FAIL)$")
CASES = re.compile(r" \+cases=\S+")


def fail(message):
    print(f"stage report: {message}")
    sys.exit(1)


def spread(low, high):
    return f"{low}" if low == high else f"{low}-{high}"


def read_runs(path):
    runs = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = RUN.match(line)
            if match:
                runs.append({"args": CASES.sub("", match.group(1)), "cells": {}, "misses": [], "held_misses": []})
                continue
            if not runs:
                continue
            run = runs[-1]
            if match := TIMED.match(line):
                run["pixels"] = int(match.group(2))
            elif match := HELD.match(line):
                run["held"] = int(match.group(2))
            elif match := RANGE.match(line):
                run["core"] = (int(match.group(2)), int(match.group(3)))
                run["advancing"] = (int(match.group(4)), int(match.group(5)))
            elif match := SCAN.match(line):
                run["scan_mode"] = int(match.group(2))
            elif match := CELL.match(line):
                key = (match.group(2), match.group(3))
                if key in run["cells"]:
                    fail(f"{run['args']}: kind {key[0]} in mode {key[1]} reported twice")
                run["cells"][key] = [int(value) for value in match.group(4, 5, 6, 7, 8)]
            elif match := GROUP.match(line):
                figures = (int(match.group(4)), int(match.group(5))) if match.group(4) else None
                run[f"{match.group(2)}_pixels"] = (int(match.group(3)), figures)
            elif match := MISS.match(line):
                run["held_misses" if match.group(2) else "misses"].append(match.group(3))
            elif match := VERDICT.match(line):
                run["verdict"] = match.group(2)
    if not runs:
        fail(f"{path} holds no latency run")
    for run in runs:
        for field in ("pixels", "held", "core", "advancing", "held_pixels", "other_pixels", "scan_mode", "verdict"):
            if field not in run:
                fail(f"{path}: the run {run['args']} has no {field.replace('_', ' ')} line")
        if run["misses"]:
            fail(f"the latency run {run['args']} failed: {'; '.join(run['misses'])}")
        if run["verdict"] != "PASS" and not run["held_misses"]:
            fail(f"the latency run {run['args']} failed")
        if run["verdict"] == "PASS" and run["held_misses"]:
            fail(f"the latency run {run['args']} passed with a miss")
        if not run["cells"]:
            fail(f"the latency run {run['args']} reports no pixel kinds")
        if run["pixels"] == 0:
            fail(f"the latency run {run['args']} timed no pixel")
    return runs


def latency_section(runs):
    lines = [
        "1. Latency from acceptance to the interval update",
        "",
        "Measured by simulation of the RTL with the latency harness (make check-latency). A pixel counts from",
        "the edge that accepts it on s_axis to the edge that loads the interval registers of cycle 17. A pixel",
        "that closes an image early is held and coded as the next image's first pixel, and counts from its",
        "acceptance as well. Cycles are counted at every core_clk edge and at the edges that advance the",
        f"pipeline, which the limit of {LATENCY_LIMIT} judges. Stalled counts the cycles in which the pipeline did",
        "not advance, and released the pixels held by an early close.",
        "",
        f"{'run':<48} {'scan_mode':>9} {'pixels':>7} {'stalled':>7} {'released':>8} {'core cycles':>11} "
        f"{'advancing':>9}",
    ]
    for run in runs:
        lines.append(f"{run['args']:<48} {run['scan_mode']:>9} {run['pixels']:>7} {run['held']:>7} "
                     f"{run['held_pixels'][0]:>8} {spread(*run['core']):>11} {spread(*run['advancing']):>9}")

    # Merge the runs into kinds and modes
    merged = {}
    for run in runs:
        for key, (count, core_low, core_high, low, high) in run["cells"].items():
            if key[0] not in dict(KINDS) or key[1] not in dict(MODES):
                fail(f"the run {run['args']} reports an unknown kind {key[0]} or mode {key[1]}")
            total = merged.setdefault(key, [0, low, high])
            total[0] += count
            total[1] = min(total[1], low)
            total[2] = max(total[2], high)

    lines += ["", "Pixels and advancing cycles by kind and mode, over all runs. A pixel counts under each of its",
              "kinds.", ""]
    header = f"{'kind':<32}" + "".join(f" {title:>14}" for _, title in MODES)
    lines.append(header)
    missing = []
    impossible = []
    for kind, title in KINDS:
        row = f"{title:<32}"
        for mode, mode_title in MODES:
            cell = merged.get((kind, mode))
            expected = mode == "binary" or kind not in BINARY_ONLY
            if cell is None:
                row += f" {'-':>14}"
                if expected:
                    missing.append(f"{title} in {mode_title}")
            else:
                row += f" {f'{cell[0]} at {spread(cell[1], cell[2])}':>14}"
                if not expected:
                    impossible.append(f"{title} in {mode_title}")
        lines.append(row)
    if missing:
        fail("no run drives " + ", ".join(missing))
    if impossible:
        fail("the specification codes these only in binary mode, yet a run shows " + ", ".join(impossible))
    scan_modes = {run["scan_mode"] for run in runs}
    if scan_modes != {0, 1}:
        fail("the runs do not cover scan_mode both low and high")

    # Judge the pixels that no early close held, and state the released pixels' miss
    low = min(cell[1] for cell in merged.values())
    high = max(cell[2] for cell in merged.values())
    pixels = sum(run["pixels"] for run in runs)
    others = [run["other_pixels"] for run in runs if run["other_pixels"][0] > 0]
    other_count = sum(count for count, _ in others)
    other_low = min(figures[0] for _, figures in others)
    other_high = max(figures[1] for _, figures in others)
    held = [run["held_pixels"] for run in runs if run["held_pixels"][0] > 0]
    lines += [
        "",
        "The first line, and so each stream's first pixel and a released pixel, is always coded in binary mode,",
        "because its neighbours hold at most the two values W and WW. A dash marks a cell that cannot occur.",
        "",
    ]
    if other_low != other_high or other_high > LATENCY_LIMIT:
        fail(f"latency of the pixels not held {spread(other_low, other_high)} advancing cycles, "
             f"limit {LATENCY_LIMIT} and fixed")
    if low == high and high <= LATENCY_LIMIT:
        lines.append(f"Every one of {pixels} pixels: {spread(low, high)} advancing cycles, limit {LATENCY_LIMIT}, "
                     "fixed.")
        return lines
    if not held:
        fail(f"latency {spread(low, high)} advancing cycles, limit {LATENCY_LIMIT} and fixed")
    held_count = sum(count for count, _ in held)
    held_low = min(figures[0] for _, figures in held)
    held_high = max(figures[1] for _, figures in held)
    lines += [
        f"Pixels that no early close held: {other_count}, at {spread(other_low, other_high)} advancing cycles.",
        f"Pixels held by an early close: {held_count}, at {spread(held_low, held_high)} advancing cycles from "
        "acceptance.",
        f"The limit of {LATENCY_LIMIT} cycles, fixed, is missed by the pixels held by an early close.",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Join the latency runs and the layout timing into the report")
    parser.add_argument("--latency", required=True, help="log of the latency runs")
    parser.add_argument("--timing", required=True, help="stage and loop timing of the layout")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    print("stage report: latency runs")
    lines = ["# lic_engine latency and stage-balance report", ""]
    lines += latency_section(read_runs(args.latency))

    print("stage report: stage and loop timing")
    with open(args.timing) as timing:
        part = timing.read().splitlines()
    headings = ("2. Stage balance", "After a macro read", "Into a macro input", "Port stages", "3. Six-cycle loops")
    for heading in headings:
        if not any(line.startswith(heading) for line in part):
            fail(f"{args.timing} has no section {heading}")
    if sum(line.startswith("loop slack") for line in part) != 4:
        fail(f"{args.timing} does not give the slack of four loops")
    lines += [""] + part

    temporary = args.out + ".partial"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)
    print(f"stage report: {len(lines)} lines written to {args.out}")


if __name__ == "__main__":
    main()
