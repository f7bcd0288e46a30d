# Cells added, removed, resized and moved, and nets rerouted, between a base database and its
# ECO level's final database (fillers left out)

import json
import os
import re
import sys

import odb

FILLER = re.compile(r"^FILLER")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if FILLER.match(master):
            continue
        found[inst.getName()] = (master, tuple(inst.getLocation()), inst.getOrient())
    return found


def wires(block):
    found = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            found[net.getName()] = None
            continue
        found[net.getName()] = hash(tuple((wire.getOpcode(index), wire.getData(index))
                                          for index in range(wire.length())))
    return found


def footprint(master):
    return re.sub(r"_ASAP7_75t_S?[LR]$", "", master)


base = load(os.environ["ECO_BASE_DB"])
final = load(os.environ["ECO_FINAL_DB"])
before = cells(base)
after = cells(final)

added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
kept = sorted(set(before) & set(after))
resized = [name for name in kept if footprint(before[name][0]) != footprint(after[name][0])]
swapped = [name for name in kept if before[name][0] != after[name][0] and name not in resized]
moved = [name for name in kept if before[name][1:] != after[name][1:]]

wires_before = wires(base)
wires_after = wires(final)
rerouted = sorted(name for name in wires_after
                  if name not in wires_before or wires_before[name] != wires_after[name])

figures = {
    "cells_added": len(added),
    "cells_removed": len(removed),
    "cells_resized": len(resized),
    "cells_threshold_swapped": len(swapped),
    "cells_moved": len(moved),
    "nets_rerouted": len(rerouted),
}
with open(os.environ["ECO_REPORT"], "w") as out:
    for key, value in figures.items():
        out.write(f"{key} {value}\n")
    for title, names in (("added", added), ("removed", removed), ("resized", resized),
                         ("threshold swapped", swapped), ("moved", moved), ("rerouted", rerouted)):
        out.write(f"\n# {title}\n")
        for name in names:
            detail = after.get(name, before.get(name, ("net",)))[0] if title != "rerouted" else ""
            out.write(f"{name} {detail}\n".rstrip() + "\n")
# outlines of the added cells in microns, for the layout picture
units = final.getDbUnitsPerMicron()
boxes = []
for name in added:
    box = final.findInst(name).getBBox()
    boxes.append([box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units])
with open(os.environ["ECO_BOXES"], "w") as out:
    json.dump({"cells": added, "boxes": boxes}, out)
for key, value in figures.items():
    print(f"[eco_report] {key} {value}")
sys.exit(0)
