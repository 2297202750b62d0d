#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import sys
from pathlib import Path

import re


def stage_of(pin):
    register = pin.rsplit("/", 1)[0]
    match = re.search(r"(?:^|[._])(s\d\d)_", register)
    if match:
        return match.group(1)
    if "/" not in pin:
        return "port"
    if register.endswith("u_macro"):
        return "macro in"
    if "advance_q" in register or "select" in register:
        return "control"
    return register.split(".", 1)[0]


def read_slacks(path, kind):
    if not path.is_file():
        sys.exit(f"signoff_paths: {path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        if len(fields) != 7:
            sys.exit(f"signoff_paths: {path}:{number} has {len(fields)} fields, expected 7")
        rows.append((float(fields[4]) * 1000.0, fields[3] == "1", fields[5], fields[6]))
    if not rows:
        sys.exit(f"signoff_paths: {path} holds no {kind} slack")
    return sorted(rows)


def table(title, rows):
    print(title)
    print()
    header = ("slack ps", "stage", "start", "end")
    lines = [(f"{slack:+.1f}", stage_of(end), start, end) for slack, _, end, start in rows]
    widths = [max(len(row[i]) for row in lines + [header]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    run = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/lic_engine") / "timing"
    table("Five worst setup paths, func mode, SS:", read_slacks(run / "func/SS/sta.tsv", "max")[:5])
    table("Five worst hold paths, func mode, FF:", read_slacks(run / "func/FF/sta.tsv", "min")[:5])
    table("Worst shift paths, setup at SS and hold at FF:",
          read_slacks(run / "shift/SS/sta.tsv", "max")[:1] + read_slacks(run / "shift/FF/sta.tsv", "min")[:1])

    # Clock-gating checks: the enable pins of the clock-gate cells
    def gates(rows):
        return [row for row in rows if row[2].endswith("/ENA")]
    table("Worst clock-gate enable checks, func mode, setup at SS and hold at FF:",
          gates(read_slacks(run / "func/SS/sta.tsv", "max"))[:3] + gates(read_slacks(run / "func/FF/sta.tsv", "min"))[:3])


if __name__ == "__main__":
    main()
