#!/usr/bin/env python3
"""Writes the design description of a metal revision: the patched copies of the RTL and the bench,
and the revision's own cases, whose names become the bench's tests."""
import json
import pathlib
import sys

design_file, source, cases = sys.argv[1:4]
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
print(json.dumps(design, indent=1))
