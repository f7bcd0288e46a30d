# Swap every DFFHQN flip-flop for the SDFH scan flip-flop of the same drive and Vt

import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
block = design.getBlock()
db = tech.getDB()

# The flow's scan_replace fails on this kit, so the swap is done here. SDFH has the same D, CLK
# and QN as DFFHQN and adds SE and SI. SE goes to scan_en. Until the chains are stitched by
# position, SI takes the flip-flop's own QN, which holds its value in shift mode.
flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$")
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    print("[scan_swap] ERROR: no scan_en net")
    sys.exit(1)

swapped = 0
for inst in list(block.getInsts()):
    match = flop.match(inst.getMaster().getName())
    if not match:
        continue
    scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if scan_master is None:
        print(f"[scan_swap] ERROR: no scan flip-flop for {inst.getMaster().getName()}")
        sys.exit(1)
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    name = inst.getName()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    if nets["QN"] is None:
        nets["QN"] = odb.dbNet_create(block, f"{name}_qn")
        scan_flop.findITerm("QN").connect(nets["QN"])
    scan_flop.findITerm("SI").connect(nets["QN"])
    swapped += 1

plain_storage = re.compile(r"^(DFF|DHL|DLL|SDFL)")
left = [inst.getName() for inst in block.getInsts() if plain_storage.match(inst.getMaster().getName())]
if left:
    print(f"[scan_swap] ERROR: {len(left)} flip-flops without scan, such as {left[:5]}")
    sys.exit(1)

design.evalTclString("global_connect")
print(f"[scan_swap] {swapped} flip-flops swapped for SDFH")
design.writeDb(f"{build}/2_floorplan.odb")
