#!/usr/bin/env python3
"""Equivalence of a netlist of lic_engine with its RTL."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNKNOWN_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def without_ports(text, names):
    """The netlist with these outputs turned into inner wires."""
    for name in names:
        text = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){name}\s*;", rf"\1wire\2{name};", text, count=1, flags=re.M)
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
        ports = [port.strip() for port in header.group(1).split(",")]
        kept = ", ".join(port for port in ports if port != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="folder of synthesis stages, as hints")
    parser.add_argument("--work", required=True, help="run folder, made anew")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    root = Path(args.design).resolve().parent
    sources = [str(root / name) for name in design["files"]]
    includes = [word for folder in design.get("inc") or [] for word in ("-I", str(root / folder))]
    clocks = [clock["port"] for clock in design["clocks"]]

    # Make the run folder in the real path, inputs one folder below
    work = Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    print(f"eqcheck: {args.netlist} against the RTL of {top} in {work}", flush=True)

    # Write the reference
    removed = ["scan_out"] if args.scan else []
    command = [args.synth, "ref", "--top", top, *[word for lib in args.lib for word in ("--lib", lib)],
               *[word for port in removed for word in ("--remove-port", port)],
               "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings"), *includes, *sources]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"eqcheck: the reference failed, see {work / 'ref.log'}")
    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    unknown = sorted(kinds & UNKNOWN_FINDINGS)
    if unknown:
        print(f"eqcheck: the RTL leaves values open ({', '.join(unknown)}), so they are taken as don't-care", flush=True)

    # Copy the netlist and the hints
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(without_ports(netlist, removed))
    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
        hints.append("in/stages")

    # Write the job
    job = (HERE / "job.yaml.in").read_text()
    fields = {"TOP": top, "LIBERTY": quoted(os.path.realpath(lib) for lib in args.lib), "CLOCKS": quoted(clocks),
              "GOLDEN_X": "dont_care" if unknown else "free", "HINTS": quoted(hints), "THREADS": str(args.threads),
              "WALL": str(args.wall), "CONSTANTS": "constants: {scan_en: 0}\n" if args.scan else ""}
    for key, value in fields.items():
        job = job.replace(f"@{key}@", value)
    (work / "job.yaml").write_text(job)

    # Prove
    with open(work / "eqcheck.out", "w") as out:
        run = subprocess.Popen([args.equiv, "--config", "job.yaml"], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            out.write(line)
            if "Verdict" in line or "error" in line.lower():
                print(line.rstrip(), flush=True)
        status = run.wait()
    print(f"eqcheck: {'EQUIVALENT' if status == 0 else f'NOT PROVED (exit {status})'}, log in {work}", flush=True)
    sys.exit(status)


if __name__ == "__main__":
    main()
