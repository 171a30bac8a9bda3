#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources.

Arguments: the frozen design description, the copy's folder, and the output
file. RTL and bench files that lie in the copy are named there; the rest keep
their paths.
"""
import json
import os
import sys

source, copy, output = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


design["files"] = [moved(f) for f in design["files"]]
design["inc"] = [moved(f) for f in design["inc"]]
design["bench"]["files"] = [moved(f) for f in design["bench"]["files"]]
design["bench"]["inc"] = [moved(f) for f in design["bench"]["inc"]]
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
