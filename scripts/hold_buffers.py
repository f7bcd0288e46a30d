# Counts the hold buffers of a database by what they feed: scan input, data input, macro pin or port

import os
import sys
from collections import Counter

import odb

path = os.environ["HOLD_DB"]
if not os.path.exists(path):
    sys.exit(f"[hold] ERROR: {path} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "HB")) and not inst.getMaster().isBlock()


def endpoints(inst, seen):
    """Pins at the end of the buffer chain that starts at inst."""
    found = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        for bterm in net.getBTerms():
            found.append(("port", bterm.getName()))
        for sink in net.getITerms():
            if sink.isOutputSignal():
                continue
            sink_inst = sink.getInst()
            if sink_inst.getName() in seen:
                continue
            seen.add(sink_inst.getName())
            if is_buffer(sink_inst):
                found.extend(endpoints(sink_inst, seen))
            elif sink_inst.getMaster().isBlock():
                found.append(("macro pin", sink.getMTerm().getName()))
            elif sink.getMTerm().getName() == "SI":
                found.append(("scan input", sink_inst.getMaster().getName()))
            elif sink_inst.getMaster().getName().startswith(("SDF", "DFF", "ICG")):
                found.append(("register data or enable", sink.getMTerm().getName()))
            else:
                found.append(("logic", sink_inst.getMaster().getName()))
    return found


heads = []
hold_names = set()
for inst in block.getInsts():
    if inst.getName().startswith("hold"):
        hold_names.add(inst.getName())
for inst in block.getInsts():
    if inst.getName() not in hold_names:
        continue
    # a chain is counted once, from the buffer whose driver is not a hold buffer
    driver = None
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            driver = next((d.getInst().getName() for d in iterm.getNet().getITerms() if d.isOutputSignal()), None)
    if driver not in hold_names:
        heads.append(inst)

by_class = Counter()
chain_buffers = Counter()
for head in heads:
    seen = {head.getName()}
    classes = {kind for kind, _ in endpoints(head, seen)} or {"nothing"}
    kind = " + ".join(sorted(classes))
    by_class[kind] += 1
    chain_buffers[kind] += sum(1 for name in seen if name in hold_names)

print(f"[hold] {len(hold_names)} hold buffers in {len(heads)} chains in {path}")
print(f"{'feeds':40s} {'chains':>7s} {'buffers':>8s}")
for kind, count in by_class.most_common():
    print(f"{kind:40s} {count:7d} {chain_buffers[kind]:8d}")
