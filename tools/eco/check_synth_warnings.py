#!/usr/bin/env python3
# Synthesis warnings against their list

import argparse
import re
import sys
import tomllib

WARNING = re.compile(r"Warning: \[(?P<id>[A-Z]+-\d+)\] (?:(?P<path>[^\s:]+):(?P<line>\d+): )?(?P<text>.*)")
FINISHED = re.compile(r"Note: \[FLOW-040\] \d+ cells")

# Where each message names its signal
SIGNAL_FORMS = {
    "SV-276": re.compile(r"this read of (\S+) can pass the end"),
    "FLOW-064": re.compile(r"give x at (\S+?)(?: and | where |,)"),
    "OUT-012": re.compile(r"of the dont_use cell (\S+?),"),
}

# Messages that name no signal take it from a warning of the same line that does
SAME_LINE = {"SV-250"}


def read_list(path):
    entries = tomllib.load(open(path, "rb")).get("warning", [])
    for number, entry in enumerate(entries, 1):
        missing = [key for key in ("id", "signal", "text", "reason") if not entry.get(key)]
        if missing:
            raise SystemExit(f"synth warnings: FAIL: entry {number} of {path} has no {', '.join(missing)}")
        entry["pattern"] = re.compile(entry["text"])
        entry["count"] = entry.get("count", 1)
    return entries


def read_log(path):
    """Warnings of a synthesis log as dicts, with the source path, line and signal."""
    warnings = []
    finished = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if FINISHED.match(line):
            finished = True
        if not line.startswith("Warning"):
            continue
        match = WARNING.fullmatch(line)
        if match is None:
            warnings.append({"id": None, "path": None, "line": None, "text": line, "signal": None, "at": number})
            continue
        warning = match.groupdict()
        warning["at"] = number
        form = SIGNAL_FORMS.get(warning["id"])
        found = form.search(warning["text"]) if form else None
        warning["signal"] = found.group(1) if found else None
        warnings.append(warning)
    for warning in warnings:
        if warning["id"] in SAME_LINE and warning["path"]:
            named = [other["signal"] for other in warnings if other is not warning and other["signal"]
                     and (other["path"], other["line"]) == (warning["path"], warning["line"])]
            warning["signal"] = named[0] if len(set(named)) == 1 else None
    return warnings, finished


def same_file(path, listed):
    if path is None or listed is None:
        return path is None and listed is None
    return path == listed or path.endswith("/" + listed)


def check_assertions(entries, sources):
    """Names of listed assertions that the sources lack."""
    missing = []
    for entry in entries:
        name = entry.get("assertion")
        if not name:
            continue
        try:
            text = open(f"{sources}/{entry['file']}").read()
        except OSError as error:
            missing.append(f"{entry['file']} {name} ({error.strerror})")
            continue
        if not re.search(rf"^\s*{re.escape(name)}\s*:\s*assert\b", text, re.M):
            missing.append(f"{entry['file']} {name}")
    return sorted(set(missing))


def check_log(path, entries):
    print(f"synth warnings: reading {path}")
    try:
        warnings, finished = read_log(path)
    except OSError as error:
        print(f"synth warnings: FAIL: {path}: {error.strerror}")
        return False
    if not finished:
        print(f"synth warnings: FAIL: {path} ends before the synthesis summary (FLOW-040)")
        return False

    faults = []
    matched = {index: [] for index in range(len(entries))}
    for warning in warnings:
        where = f"{warning['path']}:{warning['line']}" if warning["path"] else "(no file)"
        label = f"{warning['id']} {where} {warning['signal'] or '(no signal)'}"
        candidates = [index for index, entry in enumerate(entries)
                      if entry["id"] == warning["id"] and entry["signal"] == warning["signal"]
                      and same_file(warning["path"], entry.get("file"))]
        if not candidates:
            faults.append(f"log line {warning['at']}: not listed: {label}: {warning['text']}")
            continue
        index = candidates[0]
        matched[index].append(warning)
        if not entries[index]["pattern"].search(warning["text"]):
            faults.append(f"log line {warning['at']}: {label}: the text differs from the list: {warning['text']}")
            continue
        print(f"synth warnings: listed {label}")

    for index, entry in enumerate(entries):
        label = f"{entry['id']} {entry.get('file', '(no file)')} {entry['signal']}"
        seen = len(matched[index])
        if seen == 0:
            faults.append(f"gone from the log: {label}")
        elif seen != entry["count"]:
            faults.append(f"{label} is in the log {seen} times, listed {entry['count']}")

    for fault in faults:
        print(f"synth warnings: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"synth warnings: {verdict}: {path}: {len(warnings)} warnings, {len(entries)} listed, {len(faults)} faults")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Compare the warnings of synthesis logs with their list.")
    parser.add_argument("--list", required=True, help="list of the known warnings")
    parser.add_argument("--sources", help="source tree whose files must hold the listed assertions")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    try:
        entries = read_list(arguments.list)
    except (OSError, tomllib.TOMLDecodeError, re.error) as error:
        print(f"synth warnings: FAIL: {arguments.list}: {error}")
        sys.exit(1)
    passed = True
    if arguments.sources:
        missing = check_assertions(entries, arguments.sources)
        for name in missing:
            print(f"synth warnings: FAIL: {arguments.sources} lacks the assertion {name}")
        passed = not missing
    for path in arguments.logs:
        passed = check_log(path, entries) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
