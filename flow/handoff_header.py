#!/usr/bin/env python3
# Header of the hand-off views

import argparse
import re
import subprocess

# The layout's sources of each release. The hand-off scripts are left out, because they change no layout, and so
# are the files that later releases added, which an earlier layout never reads. Release 1.1 is the 1.0 layout
# changed by the ECO, so its sources add the ECO's. Release 1.2 is a new layout of 1.1's function with the grade's
# own constraints and settings, and leaves out the grade's make targets and its probe of the 1.1 layout. Release
# 1.3 is the 1.2 layout changed in its wiring only, and adds the files of its own folder without its make targets.
# Release 1.4 is a new layout of 1.3's function with clock gating, and adds its own folders without their make
# targets. Release 1.5 is a new layout of 1.4's function in a smaller outline, and adds its own folder without its
# make targets. Release 1.6 is a new layout of 1.5's function with the CDF store in single-port SRAMs in 1.4's
# outline, and adds its own folder without its make targets and the bench model, faults and scan run that no layout
# reads. No earlier release reads the folders of a later one.
SOURCES = {
    "1.0": (["rtl", "constraints", "flow", "tools", "design.json"],
            [":(exclude)flow/handoff*", ":(exclude)tools/eco", ":(exclude)tools/grade", ":(exclude)tools/eco13",
             ":(exclude)tools/lp", ":(exclude)tools/compact", ":(exclude)tools/sram"],
            "rtl, constraints, flow without its hand-off scripts, tools, design.json"),
    "1.1": (["rtl", "constraints", "flow", "tools", "design.json", "eco"],
            [":(exclude)flow/handoff*", ":(exclude)tools/grade", ":(exclude)tools/eco13", ":(exclude)tools/lp",
             ":(exclude)tools/compact", ":(exclude)tools/sram"],
            "rtl, constraints, flow without its hand-off scripts, tools, design.json, eco"),
    "1.2": (["rtl", "constraints", "flow", "tools", "design.json", "eco", "grade"],
            [":(exclude)flow/handoff*", ":(exclude)grade/grade.mk", ":(exclude)grade/probe*", ":(exclude)tools/eco13",
             ":(exclude)tools/lp", ":(exclude)tools/compact", ":(exclude)tools/sram"],
            "rtl, constraints, flow without its hand-off scripts, tools, design.json, eco, grade without its make targets and probe"),
    "1.3": (["rtl", "constraints", "flow", "tools", "design.json", "eco", "grade", "eco13"],
            [":(exclude)flow/handoff*", ":(exclude)grade/grade.mk", ":(exclude)grade/probe*", ":(exclude)eco13/release.mk",
             ":(exclude)tools/lp", ":(exclude)tools/compact", ":(exclude)tools/sram"],
            "rtl, constraints, flow without its hand-off scripts, tools, design.json, eco, grade without its make targets and probe, eco13 without its make targets"),
    "1.4": (["rtl", "constraints", "flow", "tools", "design.json", "eco", "grade", "eco13", "lp"],
            [":(exclude)flow/handoff*", ":(exclude)grade/grade.mk", ":(exclude)grade/probe*", ":(exclude)eco13/release.mk",
             ":(exclude)eco13/eco.mk", ":(exclude)lp/lp.mk", ":(exclude)tools/compact", ":(exclude)tools/sram"],
            "rtl, constraints, flow without its hand-off scripts, tools, design.json, eco, grade without its make targets and probe, eco13 without its make targets, lp without its make targets"),
    "1.5": (["rtl", "constraints", "flow", "tools", "design.json", "eco", "grade", "eco13", "lp", "compact"],
            [":(exclude)flow/handoff*", ":(exclude)grade/grade.mk", ":(exclude)grade/probe*", ":(exclude)eco13/release.mk",
             ":(exclude)eco13/eco.mk", ":(exclude)lp/lp.mk", ":(exclude)compact/compact.mk", ":(exclude)tools/sram"],
            "rtl, constraints, flow without its hand-off scripts, tools, design.json, eco, grade without its make targets and probe, eco13 without its make targets, lp and compact without their make targets"),
    "1.6": (["rtl", "constraints", "flow", "tools", "design.json", "eco", "grade", "eco13", "lp", "compact", "sram"],
            [":(exclude)flow/handoff*", ":(exclude)grade/grade.mk", ":(exclude)grade/probe*", ":(exclude)eco13/release.mk",
             ":(exclude)eco13/eco.mk", ":(exclude)lp/lp.mk", ":(exclude)compact/compact.mk", ":(exclude)sram/sram.mk",
             ":(exclude)sram/models", ":(exclude)sram/faults", ":(exclude)sram/scan"],
            "rtl, constraints, flow without its hand-off scripts, tools, design.json, eco, grade without its make targets and probe, eco13 without its make targets, lp and compact without their make targets, sram without its make targets, bench model, faults and scan run"),
}


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"handoff_header: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


parser = argparse.ArgumentParser(description="Put the hand-off header at the top of each view.")
parser.add_argument("views", nargs="+")
parser.add_argument("--written", action="store_true", help="the layout tool wrote the views: drop its comments")
parser.add_argument("--release", choices=sorted(SOURCES), default="1.0")
arguments = parser.parse_args()
paths, left_out, source_text = SOURCES[arguments.release]

# Name the last commit that changed the layout's sources
commit = git("log", "-1", "--format=%H", "--", *paths, *left_out)
if not re.fullmatch(r"[0-9a-f]{40}", commit):
    raise SystemExit(f"handoff_header: no commit changed {source_text}")
if git("status", "--porcelain", "--", *paths, *left_out):
    commit += " with uncommitted changes"
lines = [
    f"Generated by make handoff from the layout of commit {commit},",
    f"the last commit that changed the layout's sources ({source_text}).",
]

for view in arguments.views:
    text = open(view).read()
    liberty = view.endswith(".lib")
    if arguments.written and liberty:
        text = re.sub(r"^[ \t]*/\*.*?\*/[ \t]*\n", "", text, flags=re.M | re.S)
    elif arguments.written:
        text = re.sub(r"^#.*\n", "", text, flags=re.M)
    if liberty:
        notes = lines + ["Of the two timing groups of an arc, the one with an sdf_cond holds the early delays."]
        header = "/* " + "\n   ".join(notes) + " */\n"
    else:
        header = "".join(f"# {line}\n" for line in lines)
    open(view, "w").write(header + text)
    print(f"handoff_header: {view} from {commit[:12]}")
