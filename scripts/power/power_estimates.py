#!/usr/bin/env python3
"""Power estimates of a layout before routing"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

ROWS = ["clock_network", "clock_wiring_estimate", "registers", "macros_liberty", "assumed_macros", "combinational",
        "leakage", "liberty", "total", "total_with_clock_estimate"]


def fail(message):
    print(f"power estimates: FAIL, {message}")
    sys.exit(1)


def read_figures(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    figures = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["figure", "value", "unit"]:
        fail(f"{path} has no header line")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"unparsed line of {path}: {line}")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"unparsed value in {path}: {line}")
    for name in ["total", "liberty", "assumed_macros"]:
        if name not in figures:
            fail(f"{path} gives no {name}")
    return figures


def estimate(figures):
    return figures.get("total_with_clock_estimate", figures["total"])


def judge(arguments):
    figures = read_figures(arguments.figures)
    value = estimate(figures)
    what = "with the clock wiring estimate" if "total_with_clock_estimate" in figures else "in all"
    verdict = "under" if value < arguments.goal_mw else "not under"
    print(f"{arguments.name}: {value:.3f} mW {what}, {verdict} the goal of {arguments.goal_mw:.1f} mW")
    return 0 if value < arguments.goal_mw else 1


def routed_figures(path, layout, assumed):
    if not Path(path).is_file():
        fail(f"the routed sign-off report {path} is missing")
    report = json.loads(Path(path).read_text())
    digest = report.get("inputs", {}).get(layout)
    if digest is None:
        fail(f"{path} does not name {layout} among its inputs")
    if not Path(layout).is_file():
        fail(f"{layout} is missing")
    if hashlib.sha256(Path(layout).read_bytes()).hexdigest() != digest:
        fail(f"{path} was made on another {layout}")
    figures = report.get("figures", {})
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "macro_power_mw", "combinational_power_mw",
             "leakage_power_mw"]
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} gives no {name}")
    return {
        "clock_network": figures["clock_power_mw"],
        "registers": figures["sequential_power_mw"],
        "macros_liberty": figures["macro_power_mw"] - assumed,
        "assumed_macros": assumed,
        "combinational": figures["combinational_power_mw"],
        "leakage": figures["leakage_power_mw"],
        "liberty": figures["power_mw"] - assumed,
        "total": figures["power_mw"],
    }


def compare(arguments):
    stages = []
    for entry in arguments.compare:
        name, _, path = entry.partition("=")
        if not name or not path:
            fail(f"unparsed stage {entry}, expected NAME=FIGURES")
        stages.append((name, read_figures(path)))
    assumed = {figures["assumed_macros"] for _, figures in stages}
    if len(assumed) != 1:
        fail(f"the stages assume different macro power: {sorted(assumed)}")
    routed = routed_figures(arguments.routed, arguments.layout, assumed.pop())

    # Tabulate each stage and its difference from the routed figure
    header = ["figure"] + [name for name, _ in stages] + ["routed"] + [f"{name} - routed" for name, _ in stages]
    table = [header]
    for row in ROWS:
        if not any(row in figures for _, figures in stages) and row not in routed:
            continue
        line = [row]
        for _, figures in stages:
            line.append(f"{figures[row]:.3f}" if row in figures else "")
        line.append(f"{routed[row]:.3f}" if row in routed else "")
        for _, figures in stages:
            line.append(f"{figures[row] - routed[row]:+.3f}" if row in figures and row in routed else "")
        table.append(line)
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table]

    # State each estimate against the routed total
    text.append("")
    for name, figures in stages:
        value = estimate(figures)
        difference = value - routed["total"]
        text.append(f"{name}: {value:.3f} mW, {difference:+.3f} mW ({100.0 * difference / routed['total']:+.1f}%) "
                    f"against the routed {routed['total']:.3f} mW")
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", nargs="?", help="figures of one estimate, judged against the goal")
    parser.add_argument("--goal-mw", type=float)
    parser.add_argument("--name", default="power estimate")
    parser.add_argument("--compare", nargs="+", metavar="NAME=FIGURES", help="estimates to set beside the routed figures")
    parser.add_argument("--routed", help="the sign-off's report of the routed layout")
    parser.add_argument("--layout", help="the routed layout that the report must have read")
    parser.add_argument("--out", help="the comparison table")
    arguments = parser.parse_args()
    if arguments.compare:
        if not (arguments.routed and arguments.layout and arguments.out):
            parser.error("--compare needs --routed, --layout and --out")
        return compare(arguments)
    if arguments.figures is None or arguments.goal_mw is None:
        parser.error("give a figures file and --goal-mw, or --compare")
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
