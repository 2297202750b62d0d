#!/usr/bin/env python3
# Readiness of a globally routed layout for detailed routing

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Hold the global-route stage report to the slack that routing needs.")
parser.add_argument("report", help="log of the stage report at global routing")
parser.add_argument("--setup", type=float, required=True, help="least worst setup slack in ps")
parser.add_argument("--hold", type=float, required=True, help="least worst hold slack in ps")
arguments = parser.parse_args()

text = open(arguments.report).read()
failures = 0
for kind, least in (("max", arguments.setup), ("min", arguments.hold)):
    found = re.findall(rf"^worst slack {kind} (-?\d+(?:\.\d+)?)$", text, re.M)
    name = "setup" if kind == "max" else "hold"
    if len(found) != 1:
        print(f"route ready: {arguments.report} gives the worst {name} slack {len(found)} times, not once")
        failures += 1
        continue
    slack = float(found[0])
    verdict = "ok  " if slack >= least else "FAIL"
    print(f"route ready: {verdict} worst {name} slack {slack:+.1f} ps at global routing, at least {least:+.1f} ps")
    failures += slack < least
if "Stage report: checks passed" not in text:
    print(f"route ready: FAIL the stage report in {arguments.report} did not pass (overflow, SLVT share or a check)")
    failures += 1
sys.exit(1 if failures else 0)
