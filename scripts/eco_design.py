#!/usr/bin/env python3
"""Writes the sign-off design file of a patched copy, with its paths relative to the project root."""
import json
import sys

copy_dir, output = sys.argv[1], sys.argv[2]
with open(f"{copy_dir}/design.json") as source:
    design = json.load(source)


def moved(paths):
    return [f"{copy_dir}/{path}" for path in paths]


# Sources, bench, specification and model come from the copy. The flow settings and
# constraints are not in the copy and keep their own paths.
design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
for key in ("spec", "model"):
    if design[key] is not None:
        design[key] = f"{copy_dir}/{design[key]}"

with open(output, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
