#!/usr/bin/env python3
"""Writes the design description of a metal revision: the patched copies of the RTL and the bench,
and the revision's own cases, whose names become the bench's tests."""
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design_file")
parser.add_argument("source")
parser.add_argument("cases")
parser.add_argument("--period-ns", type=float, help="clock period and target of a speed grade")
arguments = parser.parse_args()
design_file, source, cases = arguments.design_file, arguments.source, arguments.cases

design = json.loads(pathlib.Path(design_file).read_text())
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [cases]
names = sorted(path.stem for path in pathlib.Path(cases).glob("*.hex"))
if not names:
    sys.exit(f"no cases in {cases}")
listed = [argument.removeprefix("+test=") for argument in design["bench"]["plusargs"]]
ordered = [name for name in listed if name in names] + [name for name in names if name not in listed]
design["bench"]["plusargs"] = [f"+test={name}" for name in ordered]

if arguments.period_ns is not None:
    if arguments.period_ns <= 0:
        sys.exit(f"the period {arguments.period_ns} ns is not positive")
    if len(design["clocks"]) != 1:
        sys.exit(f"{design_file} has {len(design['clocks'])} clocks, not one")
    design["clocks"][0]["period_ns"] = arguments.period_ns
    design["clocks"][0]["target_ns"] = arguments.period_ns
print(json.dumps(design, indent=1))
