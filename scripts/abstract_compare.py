#!/usr/bin/env python3
# Abstracts of two releases

import argparse
import sys

parser = argparse.ArgumentParser(description="Compare two abstracts below their headers. The shapes of the supply pins "
                                 "on the layers named may differ, and are listed; every other line must be equal.")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--supply-layer", action="append", default=[], help="a layer whose supply shapes may differ")
parser.add_argument("--name", default="abstract")
arguments = parser.parse_args()


# Split an abstract into its lines outside the supply pins, and the supply shapes by pin and layer
def read(path):
    body = []
    supply = {}
    pin = None
    layer = None
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            layer = None
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["USE"] and words[1] not in ("POWER", "GROUND"):
            pin = None
        if pin and words[:1] == ["LAYER"]:
            layer = words[1]
        if pin and layer in arguments.supply_layer and words[:1] == ["RECT"]:
            supply.setdefault((pin, layer), []).append(" ".join(words))
            continue
        body.append(line)
    return body, supply


before_body, before_supply = read(arguments.before)
after_body, after_supply = read(arguments.after)
if not before_body or not after_body:
    sys.exit(f"{arguments.name}: an abstract is empty")

failures = 0
if before_body != after_body:
    changed = sum(1 for a, b in zip(before_body, after_body) if a != b) + abs(len(before_body) - len(after_body))
    print(f"{arguments.name}: FAIL, {changed} lines differ outside the supply shapes on {', '.join(arguments.supply_layer) or 'no layer'}")
    failures += 1

for key in sorted(set(before_supply) | set(after_supply)):
    gone = sorted(set(before_supply.get(key, [])) - set(after_supply.get(key, [])))
    new = sorted(set(after_supply.get(key, [])) - set(before_supply.get(key, [])))
    if gone or new:
        print(f"{arguments.name}: {key[0]} on {key[1]}: {len(gone)} shapes gone, {len(new)} new")
        for rect in gone:
            print(f"  - {rect}")
        for rect in new:
            print(f"  + {rect}")

if failures:
    sys.exit(1)
print(f"{arguments.name}: PASS, equal outside the supply shapes on {', '.join(arguments.supply_layer) or 'no layer'}")
