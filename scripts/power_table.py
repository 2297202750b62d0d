#!/usr/bin/env python3
# Power tables of a sign-off power run

import argparse
import collections
import re
import sys
import json
import tomllib
from pathlib import Path

STANDARD_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(?:x\w+)?_ASAP7_75t_(?:R|L|SL|SRAM)$")
SET_LINE = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
FLOP_BASES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
BUFFER_BASES = ("BUF", "INV", "HB", "CKINV")
TREE_PREFIX = "clkbuf_"
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
MACRO_ENABLE_PINS = ("ren_in", "wen_in", "ce_in", "we_in")
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def fail(message):
    print(f"power_table: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: expected 6 fields, found {len(fields)}: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power figures: {line.strip()!r}") from None

            # Check each row against its own parts
            if abs(internal + switching + leakage - total) > 1e-6:
                raise InputError(f"{path}:{number}: parts do not add up to the total of {fields[0]}")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    activity = {}
    depth = 0
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")

            # Skip the block that applies the table, brace-balanced
            if depth or text.startswith("foreach {objects setter}"):
                depth += text.count("{") - text.count("}")
                if depth < 0:
                    raise InputError(f"{path}:{number}: unbalanced braces")
                continue
            match = SET_LINE.match(text)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line {text[:120]!r}")
            try:
                rate, duty = float(match["rate"]), float(match["duty"])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed activity {text[:120]!r}") from None
            activity[match["name"].replace("\\", "")] = (rate, duty)
    if depth:
        raise InputError(f"{path}: file ends inside a block")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_macro_mw(arguments):
    figures = {}
    if arguments.limits:
        path = Path(arguments.limits)
        if not path.is_file():
            raise InputError(f"missing file {path}")
        with path.open("rb") as handle:
            table = tomllib.load(handle).get("power", {}).get("macro_mw")
        if not table:
            raise InputError(f"{path}: no [power.macro_mw] table")
        figures.update({name: float(value) for name, value in table.items()})
    for item in arguments.macro_mw:
        name, _, value = item.partition("=")
        try:
            figures[name] = float(value)
        except ValueError:
            raise InputError(f"--macro-mw {item!r} is not CELL=MW") from None
    return figures


def read_figures(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
        return {name: float(figures[name]) for name in (
            "power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figures ({error})") from None


def base_name(cell):
    match = STANDARD_CELL.match(cell)
    return match["base"] if match else None


def clock_rates(activity):
    # Take the clocks as the ports that toggle twice a period at half duty
    rates = {}
    for name, (rate, duty) in activity.items():
        if "." not in name and "[" not in name and abs(duty - 0.5) < 0.01 and rate > 0 and name.endswith("clk"):
            rates[name] = rate
    if not rates:
        raise InputError("no clock port found in the activity")
    return rates


def is_clock_buffer(instance, activity, clocks):
    # A buffer is on a clock net when its input toggles exactly like a clock
    rate, duty = activity.get(f"{instance}.A", (0.0, 0.0))
    by_rate = any(abs(rate - clock) <= 1e-3 * clock for clock in clocks.values()) and abs(duty - 0.5) < 0.01
    by_name = instance.startswith(TREE_PREFIX)
    return by_rate, by_name


def classify(rows, activity, macro_mw):
    clocks = clock_rates(activity)
    categories = {}
    rule_counts = collections.Counter()
    for instance, cell, *_ in rows:
        base = base_name(cell)
        if base is None:
            if cell not in macro_mw:
                raise InputError(f"cell {cell} of {instance} is not a standard cell and has no assumed macro power")
            categories[instance] = ("macro", cell)
        elif base.startswith(FLOP_BASES):
            categories[instance] = ("flop", None)
        elif base.startswith("ICG"):
            categories[instance] = ("clock gate", None)
        elif base.startswith(BUFFER_BASES):
            by_rate, by_name = is_clock_buffer(instance, activity, clocks)
            rule_counts[(by_rate, by_name)] += 1
            categories[instance] = ("clock buffer" if by_rate or by_name else "other", None)
        else:
            categories[instance] = ("other", None)
    return categories, rule_counts, clocks


def table(headings, body, footer=None):
    rows = [headings] + body + ([footer] if footer else [])
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for i, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[i]) if i == 0 else text.rjust(widths[i]))
        return "  ".join(cells).rstrip()

    out = [rule, line(headings), rule] + [line(row) for row in body]
    if footer:
        out += [rule.replace("=", "-"), line(footer)]
    out.append(rule)
    return "\n".join(out)


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power by category, unit, macro port and register bank")
    parser.add_argument("power_folder", help="the sign-off's power folder (instances.tsv)")
    parser.add_argument("--activity", help="activity file (default: ../activity/activity.tcl beside the folder)")
    parser.add_argument("--report", help="the run's report.json (default: beside the folder)")
    parser.add_argument("--limits", help="limits toml with a [power.macro_mw] table")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="assumed power of one macro of type CELL")
    parser.add_argument("--banks", type=int, default=25, help="register banks to list, largest first (0 for all)")
    arguments = parser.parse_args()

    folder = Path(arguments.power_folder)
    activity_path = Path(arguments.activity) if arguments.activity else folder.parent / "activity" / "activity.tcl"
    report_path = Path(arguments.report) if arguments.report else folder.parent / "report.json"
    try:
        macro_mw = read_macro_mw(arguments)
        if not macro_mw:
            raise InputError("no assumed macro power: give --limits or --macro-mw")
        print(f"reading {folder / 'instances.tsv'}", file=sys.stderr)
        rows = read_instances(folder / "instances.tsv")
        print(f"reading {activity_path}", file=sys.stderr)
        activity = read_activity(activity_path)
        categories, rule_counts, clocks = classify(rows, activity, macro_mw)
        print(f"reading {report_path}", file=sys.stderr)
        figures = read_figures(report_path)
    except InputError as error:
        fail(str(error))

    total = sum(row[5] for row in rows)
    internal = sum(row[2] for row in rows)
    switching = sum(row[3] for row in rows)
    leakage = sum(row[4] for row in rows)
    if abs(internal + switching + leakage - total) > TOLERANCE_MW:
        fail(f"internal, switching and leakage add up to {internal + switching + leakage:.4f} mW, not {total:.4f}")

    # Sum by category
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, cell, p_int, p_sw, p_leak, p_total in rows:
        kind, macro = categories[instance]
        key = f"macro {macro}" if kind == "macro" else kind
        entry = sums[key]
        entry[0] += 1
        entry[1] += p_int
        entry[2] += p_sw
        entry[3] += p_leak
        entry[4] += p_total
    order = sorted(k for k in sums if k.startswith("macro ")) + ["flop", "clock gate", "clock buffer", "other"]
    categorized = sum(sums[k][4] for k in order if k in sums)
    if abs(categorized - total) > TOLERANCE_MW:
        fail(f"categories add up to {categorized:.4f} mW, the file to {total:.4f} mW")
    assumed = {cell: sums[f"macro {cell}"][0] * figure for cell, figure in macro_mw.items() if f"macro {cell}" in sums}

    # Hold each category to the run's own figure
    checks = {
        "power_mw": total + sum(assumed.values()),
        "macro_power_mw": sum(sums[k][4] for k in sums if k.startswith("macro ")) + sum(assumed.values()),
        "sequential_power_mw": sums["flop"][4],
        "clock_power_mw": sums["clock buffer"][4] + sums["clock gate"][4],
        "combinational_power_mw": sums["other"][4],
    }
    for name, value in checks.items():
        if abs(value - figures[name]) > TOLERANCE_MW:
            fail(f"{name} is {value:.4f} mW from the instances and {figures[name]:.4f} mW in {report_path}")
    print(f"checked against {report_path}: total, macro, flop, clock and other power within {TOLERANCE_MW} mW",
          file=sys.stderr)

    print("Power by category\n")
    body = []
    for key in order:
        if key not in sums:
            continue
        count, p_int, p_sw, p_leak, p_total = sums[key]
        label = f"{key[6:]} (Liberty)" if key.startswith("macro ") else {
            "flop": "flops", "clock gate": "clock gates", "clock buffer": "clock buffers",
            "other": "other cells"}[key]
        body.append([label, count, mw(p_int), mw(p_sw), mw(p_leak), mw(p_total)])
    body.append(["total from Liberty", len(rows), mw(internal), mw(switching), mw(leakage), mw(total)])
    for cell, figure in sorted(assumed.items()):
        count = sums[f"macro {cell}"][0]
        body.append([f"{cell} (assumed, {macro_mw[cell]:g} mW each)", count, "", "", "", mw(figure)])
    grand = total + sum(assumed.values())
    print(table(["category", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], body,
                ["total", "", "", "", "", mw(grand)]))
    print()
    both = rule_counts[(True, True)]
    print(f"Clock buffers are buffers and inverters whose input toggles like a clock port "
          f"({', '.join(f'{name} {rate:.4g}/s' for name, rate in sorted(clocks.items()))}) or that carry the "
          f"tree builder's names ({TREE_PREFIX}*): {both} by both rules, {rule_counts[(True, False)]} by the "
          f"rate alone, {rule_counts[(False, True)]} by the name alone.\n")

    # Sum by unit
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    for instance, cell, _, _, _, p_total in rows:
        kind, _ = categories[instance]
        first = instance.split(".", 1)[0]
        unit = first if first.startswith("u_") and "." in instance else "outside the units"
        units[unit][kind] += p_total
        unit_cells[unit] += 1
    kinds = ["macro", "flop", "clock gate", "clock buffer", "other"]
    body = []
    for unit in sorted(units, key=lambda u: (u == "outside the units", -sum(units[u].values()))):
        body.append([unit, unit_cells[unit]] + [mw(units[unit][k]) for k in kinds] + [mw(sum(units[unit].values()))])
    unit_total = sum(sum(v.values()) for v in units.values())
    if abs(unit_total - total) > TOLERANCE_MW:
        fail(f"units add up to {unit_total:.4f} mW, the file to {total:.4f} mW")
    print("Power by unit (Liberty only)\n")
    print(table(["unit", "cells", "macros mW", "flops mW", "clock gates mW", "clock buffers mW", "other mW",
                 "total mW"], body,
                ["total", len(rows)] + [mw(sum(units[u][k] for u in units)) for k in kinds] + [mw(unit_total)]))
    print()

    # Macro ports
    body = []
    for instance, cell, *_, p_total in rows:
        if categories[instance][0] != "macro":
            continue
        found = 0
        for pin in MACRO_CLOCK_PINS + MACRO_ENABLE_PINS:
            name = f"{instance}.{pin}"
            if name in activity:
                rate, duty = activity[name]
                body.append([instance, pin, f"{rate:.4g}", f"{duty:.4f}"])
                found += 1
        if found == 0:
            fail(f"no clock or enable pin of macro {instance} in the activity")
    print("Macro clock and enable pins\n")
    print(table(["macro", "pin", "transitions/s", "duty high"], body))
    print()

    # Register banks
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance, cell, p_int, _, _, p_total in rows:
        if categories[instance][0] != "flop":
            continue
        bank = re.sub(r"\[\d+\]", "", instance.split("$", 1)[0])
        banks[bank][0] += 1
        banks[bank][1] += p_total
        banks[bank][2] += p_int
    listed = sorted(banks.items(), key=lambda item: -item[1][1])
    if arguments.banks:
        listed = listed[:arguments.banks]
    body = [[bank, count, mw(p_int), mw(p_total), f"{p_total / count * 1e3:.2f}"]
            for bank, (count, p_total, p_int) in listed]
    print(f"Register banks ({len(listed)} of {len(banks)}, largest first)\n")
    print(table(["bank", "flops", "internal mW", "total mW", "uW per flop"], body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
