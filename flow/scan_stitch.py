# Scan chains stitched by position on the placed database

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD_DIR"]
chains = int(env.get("SCAN_CHAINS", "8"))
columns = int(env.get("SCAN_COLUMNS", "8"))

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_place.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
db = tech.getDB()


def tcl(command):
    return design.evalTclString(command)


def fail(message):
    print(f"[scan_stitch] ERROR: {message}")
    sys.exit(1)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name}")
    return bterm.getNet()


def port_x(name):
    box = block.findBTerm(name).getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu


# clk_axi domain in one cluster
# Placement puts the AXI reset synchronizer by its south pin, far from the AXI slave. The tree
# builder then clones the clk_axi gate for the two clusters, and the clone's registers lose the
# generated clock. The gate and the synchronizer move to the middle of the slave's registers
# here, ahead of the chains and the scan-enable tree, which are then built around them.
axi_gate = next((inst for inst in block.getInsts() if inst.getName().replace("\\", "") == "u_axi_clock_gate/u_cell"), None)
if axi_gate is None:
    fail("no clk_axi gate u_axi_clock_gate/u_cell")
axi_moved = [axi_gate]
axi_points = []
for iterm in axi_gate.findITerm("GCLK").getNet().getITerms():
    inst = iterm.getInst()
    if inst.getId() == axi_gate.getId():
        continue
    if re.match(r"^u_axi_reset_sync\\?/", inst.getName()):
        axi_moved.append(inst)
    else:
        axi_points.append(inst.getLocation())
axi_x = sum(x for x, _ in axi_points) // len(axi_points)
axi_y = sum(y for _, y in axi_points) // len(axi_points)
for inst in axi_moved:
    inst.setLocation(axi_x, axi_y)
    inst.setPlacementStatus("PLACED")
tcl("detailed_placement")
print(f"[scan_stitch] clk_axi gate and {len(axi_moved) - 1} synchronizer flip-flops moved to "
      f"({axi_x / dbu:.1f}, {axi_y / dbu:.1f}) um among {len(axi_points)} registers")

# scan flip-flops
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    fail("no scan flip-flops")
scan_enable = port_net("scan_en")
for flop in flops:
    net = flop.findITerm("SE").getNet()
    if net is None or net.getName() != scan_enable.getName():
        fail(f"{flop.getName()} has SE on {net.getName() if net else 'nothing'}, not scan_en")

# Each synchronizer's first stage is stitched right before its second stage, so its output
# still has a single flip-flop behind it and no chain ends on it.
first_stages = {}
for flop in flops:
    match = re.match(r"^(.*reset_sync)\\?/stage1\$", flop.getName())
    if match:
        second = block.findInst(flop.getName().replace("stage1", "reset_n"))
        if second is None:
            fail(f"no second stage beside {flop.getName()}")
        first_stages[second.getName()] = flop
if len(first_stages) != 2:
    fail(f"two reset synchronizers expected, {len(first_stages)} found")
movable = [flop for flop in flops if flop not in first_stages.values()]

# strips of equal flip-flop count, west to east
# A second stage brings its first stage into its strip, and the strip sizes count both.
movable.sort(key=lambda flop: centre(flop))
strips = [[]]
remaining = len(flops)
target = remaining // chains
for flop in movable:
    if len(strips[-1]) >= target and len(strips) < chains:
        remaining -= len(strips[-1])
        target = remaining // (chains - len(strips))
        strips.append([])
    strips[-1].append(flop)
    if flop.getName() in first_stages:
        strips[-1].append(first_stages[flop.getName()])


def clock_branch(flop):
    net = flop.findITerm("CLK").getNet()
    return net.getName() if net is not None else ""


# Columns alternate north and south, so a chain leaves and returns at the south edge.
def order(members):
    seconds = {flop.getName() for flop in members} & set(first_stages)
    members = sorted((flop for flop in members if flop not in first_stages.values()), key=centre)
    ordered = []
    start = 0
    for column in range(columns):
        size = (len(members) - start) // (columns - column)
        column_members = sorted(members[start:start + size], key=lambda flop: centre(flop)[1])
        start += size
        ordered += column_members if column % 2 == 0 else column_members[::-1]
    # Flip-flops of one clock branch (the clock root or one clock gate) follow each other. A hop
    # between branches sees their difference in insertion delay, which made most of the shift
    # hold misses, so the chain crosses each branch boundary once per strip.
    rank = {}
    for flop in ordered:
        rank.setdefault(clock_branch(flop), len(rank))
    ordered.sort(key=lambda flop: rank[clock_branch(flop)])
    # The chain ends on the register nearest the south end whose synchronous reset does not wait
    # for its enable ($_SDFF_ or $_SDFFE_ of synthesis), so scan_out is known once the core
    # reset is applied. A $_SDFFCE_ register resets only when enabled.
    for index in range(len(ordered) - 1, -1, -1):
        if "_SDFF_" in ordered[index].getName() or "_SDFFE_" in ordered[index].getName():
            ordered.append(ordered.pop(index))
            break
    for second in seconds:
        index = [flop.getName() for flop in ordered].index(second)
        ordered.insert(index, first_stages[second])
    return ordered


chain_members = [order(members) for members in strips]
sizes = [len(members) for members in chain_members]
if max(sizes) - min(sizes) > 1:
    fail(f"chain lengths {sizes} differ by more than one")

# stitching
# SDFH has only QN, so every hop inverts. A chain of N flip-flops gives scan_out equal to
# scan_in shifted N times and inverted N times; the polarity is written to scan_chains.json.
buffer_master = db.findMaster(env.get("SCAN_BUFFER", "BUFx2_ASAP7_75t_L"))
report = []
removed_ties = 0
for k, members in enumerate(chain_members):
    if members[-1] in first_stages.values():
        fail(f"chain {k} ends on {members[-1].getName()}")
    scan_in = port_net(f"scan_in[{k}]")
    scan_out = port_net(f"scan_out[{k}]")

    # input buffer beside the pin
    buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{k}")
    buffer.findITerm("A").connect(scan_in)
    head = odb.dbNet_create(block, f"scan_in_{k}_buffered")
    buffer.findITerm("Y").connect(head)
    pin_box = block.findBTerm(f"scan_in[{k}]").getBBox()
    buffer.setLocation(pin_box.xMin(), block.getCoreArea().yMin())
    buffer.setPlacementStatus("PLACED")

    previous = head
    for flop in members:
        si = flop.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        previous = flop.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"{flop.getName()}_qn")
            flop.findITerm("QN").connect(previous)

    # The output buffer that synthesis left on scan_out now takes the last QN; its tie cell goes.
    out_buffers = [iterm for iterm in scan_out.getITerms() if iterm.isOutputSignal()]
    if len(out_buffers) != 1:
        fail(f"scan_out[{k}] has {len(out_buffers)} drivers")
    out_buffer = out_buffers[0].getInst()
    old_input = out_buffer.findITerm("A")
    tied = old_input.getNet()
    old_input.disconnect()
    old_input.connect(previous)
    if tied is not None and not [iterm for iterm in tied.getITerms() if iterm.isInputSignal()] \
            and not tied.getBTerms():
        for iterm in list(tied.getITerms()):
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("TIE") and \
                    all(term.getNet() in (None, tied) or term.getNet().getSigType() in ("POWER", "GROUND")
                        for term in inst.getITerms()):
                odb.dbInst_destroy(inst)
                removed_ties += 1
        odb.dbNet_destroy(tied)

    xs = [centre(flop)[0] for flop in members]
    length_um = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])
                    for a, b in zip(members, members[1:]))
    report.append({
        "chain": k,
        "length": len(members),
        "scan_in": f"scan_in[{k}]",
        "scan_out": f"scan_out[{k}]",
        "inverted": len(members) % 2 == 1,
        "x_um": [round(min(xs), 2), round(max(xs), 2)],
        "pins_x_um": [round(port_x(f"scan_in[{k}]"), 2), round(port_x(f"scan_out[{k}]"), 2)],
        "first": members[0].getName(),
        "last": members[-1].getName(),
        "wire_um": round(length_um),
        "branches": len({clock_branch(flop) for flop in members}),
    })

# Flip-flops whose SI still takes their own QN are flip-flops left out of every chain.
loose = [flop.getName() for flop in flops
         if flop.findITerm("SI").getNet() is not None
         and flop.findITerm("SI").getNet() == flop.findITerm("QN").getNet()]
if loose:
    fail(f"{len(loose)} flip-flops in no chain, such as {loose[:3]}")

for entry in report:
    print(f"[scan_stitch] chain {entry['chain']}: {entry['length']} flip-flops, {entry['branches']} clock branches, "
          f"x {entry['x_um'][0]:.1f} to {entry['x_um'][1]:.1f} um, {entry['wire_um']} um of hops, "
          f"scan_out {'inverted' if entry['inverted'] else 'true'}")
print(f"[scan_stitch] {len(flops)} flip-flops in {chains} chains, {removed_ties} tie cells removed")
with open(f"{build}/scan_chains.json", "w") as out:
    json.dump(report, out, indent=1)

# scan enable tree
# Placement leaves scan_en unbuffered because buffer_ports skips an input under case analysis.
# A buffer at the pin takes every load and repair_design builds the fan-out tree behind it.
enable_buffer = odb.dbInst_create(block, db.findMaster(env.get("SCAN_ENABLE_BUFFER", "BUFx4_ASAP7_75t_L")),
                                  "scan_en_buffer")
enable_net = odb.dbNet_create(block, "scan_en_buffered")
for iterm in list(scan_enable.getITerms()):
    iterm.disconnect()
    iterm.connect(enable_net)
enable_buffer.findITerm("A").connect(scan_enable)
enable_buffer.findITerm("Y").connect(enable_net)
pin_box = block.findBTerm("scan_en").getBBox()
enable_buffer.setLocation(pin_box.xMin(), block.getCoreArea().yMin())
enable_buffer.setPlacementStatus("PLACED")

tcl(f"set_thread_count {env['THREADS']}")
tcl("source flow/libs.tcl")
tcl("read_sdc flow/constraints/func.sdc")
tcl(f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}")
for pattern in env["DONT_USE_CELLS"].split():
    tcl(f"set_dont_use [get_lib_cells */{pattern}]")
tcl("set_dont_use [get_lib_cells */*_ASAP7_75t_SL]")
tcl("estimate_parasitics -placement")
# repair_design leaves a net alone while case analysis holds it constant, so the
# functional mode's hold on scan_en is lifted for this repair.
tcl("unset_case_analysis [get_ports scan_en]")
tcl("repair_design")

# placement of the buffers and supplies
tcl("global_connect")
tcl("detailed_placement")
tcl("check_placement -verbose")
design.writeDb(f"{build}/3_5_scan_stitch.odb")
