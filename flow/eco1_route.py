# New cells of a functional ECO legalized beside their loads with every base cell locked, and the
# touched nets rerouted on the base's wires

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD_DIR"]
tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl(f"set_thread_count {env['THREADS']}")
tcl(f"read_db {env['ECO_APPLY_DB']}")
tcl(f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']} "
    f"-clock {env['MIN_CLOCK_LAYER']}-{env['MAX_ROUTING_LAYER']}")
adjustments = env["ROUTING_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
block = design.getBlock()
prefix = env["ECO_CELL_PREFIX"]
with open(env["ECO_TOUCHED"]) as source:
    touched = {line.strip() for line in source if line.strip()}

# Fillers come back in the final stage, around the new cells too.
tcl("remove_fillers")
base = {inst.getName() for inst in block.getInsts() if not inst.getName().startswith(prefix)}
places = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()
          if inst.getName() in base}
masters = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts() if inst.getName() in base}
base_widths = {inst.getName(): inst.getMaster().getWidth() for inst in block.getInsts() if inst.getName() in base}

# The global router sees each edit after this point and routes again only what they touch.
tcl("global_route -start_incremental")

# buffering and sizing of the new logic
# The patched synthesis has no buffers, so the new 256-to-1 flag select hangs about 120 loads on
# each bit of the head stage's interface register. The nets that the change left alone are held,
# so that only the new logic and the touched nets are buffered, and only cells on them sized, on
# placement estimates (the new nets have no wires yet). Holding the base cells too would stop the
# buffering at their load pins (ODB-1211).
tcl("source flow/libs.tcl")
tcl("set ::clock_tree_built 1")
tcl("source flow/read_backend_constraints.tcl")
tcl(f"set_wire_rc -clock -layer {env['CLOCK_WIRE_LAYER']}")
tcl("foreach pattern $::env(DONT_USE_CELLS) { set_dont_use [get_lib_cells */$pattern] }")
tcl("estimate_parasitics -placement")
for net in block.getNets():
    if net.getName() not in touched and net.getSigType() == "SIGNAL":
        net.setDoNotTouch(True)
tcl("report_worst_slack -max -digits 3")
tcl("repair_design")
tcl(f"repair_timing -setup -setup_margin {env['ECO_SETUP_MARGIN_PS']} -skip_buffer_removal -skip_pin_swap")
tcl("report_worst_slack -max -digits 3")
for net in block.getNets():
    net.setDoNotTouch(False)
added = {inst.getName() for inst in block.getInsts() if inst.getName() not in base}

# legalization
# Base cells keep their places unless sizing made them wider.
widths = {name: block.findInst(name).getMaster().getWidth() for name in base}
resized = {inst.getName() for inst in block.getInsts()
           if inst.getName() in base and inst.getMaster().getName() != masters[inst.getName()]}
grown = {name for name in resized if widths[name] != base_widths[name]}
locked = []
for inst in block.getInsts():
    name = inst.getName()
    if name in base and name not in grown and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
# Revision B's first ECO route (run eco1_b_route, runs/eco1.rst) kept 394 violations over 64
# iterations, mostly end-of-line keep-out and shorts on M2, in the channels between the north
# macros where the new cells stood packed. ECO_PADDING_SITES keeps that many sites free on each
# side of each new cell; with two, 310 stayed after this stage's route, and the repair stage's
# route cleared them (run eco1_b_padding).
padding = int(env.get("ECO_PADDING_SITES", "0"))
if padding:
    tcl(f"set_placement_padding -instances [get_cells {{{' '.join(sorted(added))}}}] "
        f"-left {padding} -right {padding}")
    print(f"[eco] {len(added)} new cells legalized with {padding} free sites on each side")
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")
tcl("global_connect")

moved = sorted(name for name, place in places.items()
               if (block.findInst(name).getLocation(), block.findInst(name).getOrient()) != place)
stray = [name for name in moved if name not in grown]
print(f"[eco] {len(added)} cells added, {len(resized)} base cells resized ({len(grown)} wider), "
      f"{len(moved)} base cells moved")
if stray:
    sys.exit(f"[eco] {len(stray)} base cells moved that were not resized, {stray[:5]} among them")

# reroute
# A threshold twin has the pins of its cell, and any other size has pins of its own.
def footprint(master):
    return re.sub(r"_ASAP7_75t_S?[LR]$", "", master)


resized_shape = {name for name in resized
                 if footprint(block.findInst(name).getMaster().getName()) != footprint(masters[name])}
for inst_name in sorted(added | resized_shape):
    for iterm in block.findInst(inst_name).getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "SIGNAL":
            touched.add(net.getName())


# The router keeps the wires of a net whose pins changed or moved unless they are removed, and a
# net is routed again only if the incremental global router hears of it, so each rerouted net is
# touched, a pin taken off and put back, after its wires go.
def reroute(names):
    for name in names:
        net = block.findNet(name)
        if net is None:
            continue
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        iterms = list(net.getITerms())
        if iterms:
            iterms[0].disconnect()
            iterms[0].connect(net)


def unrouted():
    return sorted(net.getName() for net in block.getNets()
                  if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is None
                  and len(net.getITerms()) + len(net.getBTerms()) >= 2)


# A pin without an access point stops the router (DRT-1231) on nets that were not touched: that
# pin's net loses its wires and the route starts again.
report = f"{build}/7_2_eco_route_drc.rpt"
route = (f"detailed_route -output_drc {report} -droute_end_iter {env['ROUTING_ITERATIONS']} -verbose 1")


def detailed_route():
    for attempt in range(1, 5):
        tcl("utl::teeStringBegin")
        failed = tcl(f"catch {{{route}}} message")
        messages = tcl("utl::teeStringEnd")
        if failed == "0":
            return
        found = re.search(r"DRT-1231\] Pin (\S+)/(\S+) does not have access point", messages)
        if attempt == 4 or not found:
            sys.exit(f"[eco] detailed route failed: {tcl('set message')}")
        net = block.findInst(found.group(1)).findITerm(found.group(2)).getNet()
        odb.dbWire_destroy(net.getWire())
        print(f"[eco] detailed route stopped at {found.group(1)}/{found.group(2)}; wires of {net.getName()} removed")


reroute(sorted(touched))
print(f"[eco] {len(touched)} nets rerouted")
tcl("global_route -end_incremental")
detailed_route()

# The nets that the difference created, in the process before this one, are unknown to the
# incremental global router: touching them does not give them guides, and the detailed router
# leaves them open (88 on revision A, all between new cells). They get guides of their own over the
# gcells that their pins span (flow/eco_guides.tcl), and the detailed router runs again.
tcl("source flow/eco_guides.tcl")
left = unrouted()
if left:
    print(f"[eco] {len(left)} nets without wires after the route, {left[:5]} among them")
    tcl(f"eco_guides [ord::get_db_block] {{{' '.join(left)}}}")
    touched.update(left)
    detailed_route()
left = unrouted()
if left:
    sys.exit(f"[eco] {len(left)} nets without wires: {left[:10]}")

tcl(f"write_db {build}/5_route.odb")
with open(f"{build}/7_2_eco_route.json", "w") as out:
    json.dump({"cells_added": sorted(added), "cells_resized": sorted(resized), "cells_moved": moved,
               "nets_rerouted": sorted(touched)}, out, indent=1)
