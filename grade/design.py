#!/usr/bin/env python3
# Design description of the 1.25 GHz grade

import argparse
import json
import sys

CORE_PERIOD_NS = 0.8
FLOW_CONFIG = "grade/layout/config.mk"
FLOW_SDC = "grade/constraints/lic_engine.func.sdc"

parser = argparse.ArgumentParser(description="State the grade's clock and layout settings in a design description.")
parser.add_argument("source", help="description of the grade's source copy")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.source))
clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
if len(clocks) != 1:
    sys.exit(f"grade design: {arguments.source} names core_clk {len(clocks)} times, not once")
clocks[0]["period_ns"] = CORE_PERIOD_NS
clocks[0]["target_ns"] = CORE_PERIOD_NS
flow = design.get("flow")
if not isinstance(flow, dict):
    sys.exit(f"grade design: {arguments.source} has no flow settings")
flow["config"] = FLOW_CONFIG
flow["sdc"] = [FLOW_SDC]

with open(arguments.out, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"grade design: {arguments.out} with core_clk at {CORE_PERIOD_NS} ns")
