#!/usr/bin/env python3
# Design description of release 1.4

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Point a release copy's design description at 1.4's clock and layout.")
parser.add_argument("source")
parser.add_argument("--out", required=True)
parser.add_argument("--period-ns", type=float, default=0.8)
parser.add_argument("--flow-config", default="lp/layout/config.mk")
parser.add_argument("--sdc", default="grade/constraints/lic_engine.func.sdc")
arguments = parser.parse_args()

design = json.load(open(arguments.source))

# Set core_clk's period and target
core = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
if len(core) != 1:
    sys.exit(f"lp design: {arguments.source} names core_clk {len(core)} times, not once")
core[0]["period_ns"] = arguments.period_ns
core[0]["target_ns"] = arguments.period_ns

# Name the layout settings and constraints
if not isinstance(design.get("flow"), dict):
    sys.exit(f"lp design: {arguments.source} has no flow settings")
design["flow"]["config"] = arguments.flow_config
design["flow"]["sdc"] = [arguments.sdc]

with open(arguments.out, "w") as output:
    json.dump(design, output, indent=2)
print(f"lp design: {arguments.out} with core_clk at {arguments.period_ns} ns and {arguments.flow_config}")
