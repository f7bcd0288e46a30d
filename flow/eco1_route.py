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
added = {inst.getName() for inst in block.getInsts() if inst.getName().startswith(prefix)}
places = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()
          if inst.getName() not in added}

# The global router sees each edit after this point and routes again only what they touch.
tcl("global_route -start_incremental")

# legalization
locked = []
for inst in block.getInsts():
    if inst.getName() not in added and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")
tcl("global_connect")

moved = sorted(name for name, place in places.items()
               if (block.findInst(name).getLocation(), block.findInst(name).getOrient()) != place)
if moved:
    sys.exit(f"[eco] {len(moved)} base cells moved in legalization, {moved[:5]} among them")

# reroute
for inst_name in added:
    for iterm in block.findInst(inst_name).getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "SIGNAL":
            touched.add(net.getName())
rerouted = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    rerouted += 1
print(f"[eco] {len(added)} new cells legalized, {rerouted} nets rerouted")
tcl("global_route -end_incremental")

# A pin without an access point stops the router (DRT-1231) on nets that were not touched: that
# pin's net loses its wires and the route starts again.
report = f"{build}/7_2_eco_route_drc.rpt"
route = (f"detailed_route -output_drc {report} -droute_end_iter {env['ROUTING_ITERATIONS']} -verbose 1")
for attempt in range(1, 5):
    tcl("utl::teeStringBegin")
    failed = tcl(f"catch {{{route}}} message")
    messages = tcl("utl::teeStringEnd")
    if failed == "0":
        break
    found = re.search(r"DRT-1231\] Pin (\S+)/(\S+) does not have access point", messages)
    if attempt == 4 or not found:
        sys.exit(f"[eco] detailed route failed: {tcl('set message')}")
    net = block.findInst(found.group(1)).findITerm(found.group(2)).getNet()
    odb.dbWire_destroy(net.getWire())
    print(f"[eco] detailed route stopped at {found.group(1)}/{found.group(2)}; wires of {net.getName()} removed")

tcl(f"write_db {build}/5_route.odb")
with open(f"{build}/7_2_eco_route.json", "w") as out:
    json.dump({"cells_added": sorted(added), "nets_rerouted": sorted(touched)}, out, indent=1)
