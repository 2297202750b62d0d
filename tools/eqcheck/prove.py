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


def fresh(folder):
    """An empty run folder by its real path, with the input folder below it."""
    folder = Path(os.path.realpath(folder))
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "in").mkdir(parents=True)
    return folder


def write_job(folder, template, fields):
    job = (HERE / template).read_text()
    for key, value in fields.items():
        job = job.replace(f"@{key}@", value)
    (folder / "job.yaml").write_text(job)


def prove(folder, equiv, label):
    """Runs the checker in its folder and returns its exit status."""
    print(f"eqcheck: {label}, in {folder}", flush=True)
    with open(folder / "eqcheck.out", "w") as out:
        run = subprocess.Popen([equiv, "--config", "job.yaml"], cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            out.write(line)
            if "Verdict" in line or "search is at work" in line:
                print(line.rstrip(), flush=True)
        status = run.wait()
    print(f"eqcheck: {label}: {'EQUIVALENT' if status == 0 else f'NOT PROVED (exit {status})'}", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="folder of synthesis stages, as hints")
    parser.add_argument("--via", help="the synthesized netlist, proved against the RTL first and then against --netlist")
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
    common = {"TOP": top, "LIBERTY": quoted(os.path.realpath(lib) for lib in args.lib),
              "CLOCKS": quoted(clock["port"] for clock in design["clocks"]), "THREADS": str(args.threads), "WALL": str(args.wall)}
    work = Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    removed = ["scan_out"] if args.scan else []

    # Prove the RTL against the synthesized netlist, or against the netlist itself if it came straight from synthesis
    first = work / "rtl" if args.via else work
    first = fresh(first)
    command = [args.synth, "ref", "--top", top, *[word for lib in args.lib for word in ("--lib", lib)],
               *[word for port in ([] if args.via else removed) for word in ("--remove-port", port)],
               "-o", str(first / "in" / "ref.v"), "--findings", str(first / "in" / "ref.findings"), *includes, *sources]
    with open(first / "ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"eqcheck: the reference failed, see {first / 'ref.log'}")
    kinds = {line.split()[0] for line in (first / "in" / "ref.findings").read_text().splitlines() if line.strip()}
    unknown = sorted(kinds & UNKNOWN_FINDINGS)
    if unknown:
        print(f"eqcheck: the RTL leaves values open ({', '.join(unknown)}), so they are taken as don't-care", flush=True)
    netlist = Path(args.via or args.netlist).read_text()
    (first / "in" / "net.v").write_text(without_ports(netlist, [] if args.via else removed))
    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), first / "in" / "stages")
        hints.append("in/stages")
    constants = "constants: {scan_en: 0}\n" if args.scan and not args.via else ""
    write_job(first, "rtl.yaml.in", common | {"GOLDEN_X": "dont_care" if unknown else "free", "HINTS": quoted(hints), "CONSTANTS": constants})
    status = prove(first, args.equiv, f"RTL against {args.via or args.netlist}")
    if status or not args.via:
        sys.exit(status)

    # Prove the synthesized netlist against the later one, register by register in function
    second = fresh(work / "netlist")
    (second / "in" / "golden.v").write_text(without_ports(netlist, removed))
    (second / "in" / "net.v").write_text(without_ports(Path(args.netlist).read_text(), removed))
    write_job(second, "netlist.yaml.in", common | {"CONSTANTS": "constants: {scan_en: 0}\n" if args.scan else ""})
    sys.exit(prove(second, args.equiv, f"{args.via} against {args.netlist}"))


if __name__ == "__main__":
    main()
