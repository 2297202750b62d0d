#!/usr/bin/env python3
# Design description of a release copy

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="Point a copied design description at the files of its copy.")
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

source = os.path.join(arguments.copy, "design.json")
design = json.load(open(source))


# Move each path that the copy holds; leave the others (documents, flow settings) at the project's root
def relocate(path):
    moved = os.path.join(arguments.copy, path)
    return moved if os.path.exists(moved) else path


def relocate_list(paths):
    return [relocate(path) for path in paths or []]


design["files"] = relocate_list(design.get("files"))
design["inc"] = relocate_list(design.get("inc"))
bench = design.get("bench")
if bench:
    bench["files"] = relocate_list(bench.get("files"))
    bench["inc"] = relocate_list(bench.get("inc"))
    bench["data"] = relocate_list(bench.get("data"))

    # Point every run at the copy's cases
    cases = os.path.join(arguments.copy, "tests", "cases")
    if not os.path.isdir(cases):
        sys.exit(f"relocate_design: {cases} is missing")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench.get("plusargs", [])]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = relocate(design[key])

missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
if missing:
    sys.exit(f"relocate_design: missing files {' '.join(missing)}")

with open(arguments.out, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"relocate_design: {arguments.out} names {len(design['files'])} design files under {arguments.copy}")
