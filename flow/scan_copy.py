# Revision B: the scan chains rewired flip-flop for flip-flop as in revision A's database

import json
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD_DIR"]
source_path = env["SCAN_SOURCE_DB"]
chains = int(env.get("SCAN_CHAINS", "8"))

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_5_scan_stitch.odb")
block = design.getBlock()


def fail(message):
    print(f"[scan_copy] ERROR: {message}")
    sys.exit(1)


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def only_load(net, what):
    loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1:
        fail(f"{what} has {len(loads)} loads")
    return loads[0]


def scan_sinks(net):
    """Scan flip-flops whose SI the net reaches directly or through buffers (repair on long hops)."""
    found, pending = [], [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and is_scan_flop(inst):
                found.append(inst)
            elif iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    pending.append(out)
    return found


# A's chains, from scan_in[k] through its buffer and each QN to the next SI
source_db = odb.dbDatabase.create()
odb.read_db(source_db, source_path)
source = source_db.getChip().getBlock()
orders = []
for k in range(chains):
    net = only_load(source.findBTerm(f"scan_in[{k}]").getNet(), f"scan_in[{k}] of {source_path}").findITerm("Y").getNet()
    names = []
    while True:
        sinks = scan_sinks(net)
        if not sinks:
            break
        if len(sinks) > 1:
            fail(f"{net.getName()} of {source_path} feeds {len(sinks)} scan inputs")
        names.append(sinks[0].getName())
        net = sinks[0].findITerm("QN").getNet()
    orders.append(names)
flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
if sum(len(names) for names in orders) != len(flops):
    fail(f"{sum(len(names) for names in orders)} flip-flops in A's chains, {len(flops)} here")

# rewiring
# The head is the net of this chain's scan_in buffer, and the tail goes into the buffer that
# drives scan_out. Repair buffers that the stitching put on the old hops are left without loads.
report = []
for k, names in enumerate(orders):
    previous = only_load(block.findBTerm(f"scan_in[{k}]").getNet(), f"scan_in[{k}]").findITerm("Y").getNet()
    for name in names:
        flop = block.findInst(name)
        if flop is None or not is_scan_flop(flop):
            fail(f"{name} of chain {k} is not a scan flip-flop here")
        si = flop.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        previous = flop.findITerm("QN").getNet()
    drivers = [iterm for iterm in block.findBTerm(f"scan_out[{k}]").getNet().getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        fail(f"scan_out[{k}] has {len(drivers)} drivers")
    tail = drivers[0].getInst().findITerm("A")
    tail.disconnect()
    tail.connect(previous)
    report.append({"chain": k, "length": len(names), "scan_in": f"scan_in[{k}]", "scan_out": f"scan_out[{k}]",
                   "inverted": len(names) % 2 == 1, "first": names[0], "last": names[-1]})

# buffers and nets left without loads
removed = 0
changed = True
while changed:
    changed = False
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith("BUF"):
            continue
        out = inst.findITerm("Y").getNet()
        if out is not None and (out.getBTerms() or any(i.isInputSignal() for i in out.getITerms())):
            continue
        odb.dbInst_destroy(inst)
        if out is not None:
            odb.dbNet_destroy(out)
        removed += 1
        changed = True
for net in list(block.getNets()):
    if not net.getITerms() and not net.getBTerms() and not net.isSpecial():
        odb.dbNet_destroy(net)

loose = [flop.getName() for flop in flops
         if flop.findITerm("SI").getNet() is not None and flop.findITerm("SI").getNet() == flop.findITerm("QN").getNet()]
if loose:
    fail(f"{len(loose)} flip-flops in no chain, such as {loose[:3]}")
print(f"[scan_copy] {len(orders)} chains of {[len(names) for names in orders]} copied from {source_path}, "
      f"{removed} buffers without loads removed")
with open(f"{build}/scan_chains.json", "w") as out:
    json.dump(report, out, indent=1)
design.writeDb(f"{build}/3_5_scan_stitch.odb")
