#!/usr/bin/env python3
"""Design description of the patched copy: its own sources, tests and
model, with paths from the project's root; the rest as released."""
import json
import sys

design_file, copy = sys.argv[1], sys.argv[2].rstrip("/")
OWN = ("rtl/", "tb/", "model/", "tests/")


def moved(path):
    return f"{copy}/{path}" if path.startswith(OWN) else path


design = json.load(open(design_file))
design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])
# the bench reads its cases from the working folder's tests/cases unless told
bench["plusargs"] = [f"{plusarg} +cases={copy}/tests/cases" for plusarg in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
