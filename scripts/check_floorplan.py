# Holds the placed design and the flow settings to the floorplan and scan targets

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_measures import apply_damage, macros, pin_positions, pin_side_errors, plain, read_design, utilisation  # noqa: E402
from pin_plan import CONTROL, NORTH, REVISION_B_CUT, SCAN_CHAINS  # noqa: E402

env = dict(os.environ)
tech, design = read_design(env["CHECK_DB"])
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
failures = []


def fail(topic, detail):
    failures.append(f"FAIL {topic}: {detail}")


def um(value):
    return value / dbu


# damage for the bad-input case
if env.get("CHECK_DAMAGE"):
    apply_damage(block, env["CHECK_DAMAGE"], env)

die = block.getDieArea()
core = block.getCoreArea()
core_width, core_height = um(core.dx()), um(core.dy())

# routing layers
if env["MAX_ROUTING_LAYER"] != "M7":
    fail("routing layer", f"MAX_ROUTING_LAYER is {env['MAX_ROUTING_LAYER']}, signals stop at M7")
if env["MIN_ROUTING_LAYER"] not in ("M1", "M2"):
    fail("routing layer", f"MIN_ROUTING_LAYER is {env['MIN_ROUTING_LAYER']}")
if env["SUPPLY_LAYERS"].split() != ["M8", "M9"]:
    fail("routing layer", f"SUPPLY_LAYERS is {env['SUPPLY_LAYERS']}, the supplies are carried on M8 and M9")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail("supply", f"no {net_name} net")
        continue
    layers = {}
    for wire in net.getSWires():
        for shape in wire.getWires():
            if not shape.isVia():
                layers[shape.getTechLayer().getName()] = layers.get(shape.getTechLayer().getName(), 0) + 1
    for needed in ("M8", "M9"):
        if not layers.get(needed):
            fail("supply", f"{net_name} has no straps on {needed}")
    if layers.get("M7"):
        fail("supply", f"{net_name} has {layers['M7']} straps on M7")
    pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if pin_layers != {"M9"}:
        fail("supply", f"{net_name} pins on {sorted(pin_layers) or 'no layer'}, expected M9 straps")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > 7:
                    fail("routing layer", f"pin {plain(bterm.getName())} on {layer.getName()}")

# M7 reservation: every third track, whole die height, no supply via on a reserved track
every = int(env["M7_RESERVED_EVERY"])
m7 = db_tech.findLayer("M7")
grid = block.findTrackGrid(m7)
origins = grid.getGridX() if grid else []
pitch = (origins[1] - origins[0]) if len(origins) > 1 else 64
reserved = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() != "M7":
        continue
    centre = (box.xMin() + box.xMax()) // 2
    if box.yMin() > die.yMin() or box.yMax() < die.yMax():
        fail("M7 reservation", f"blockage at x = {um(centre):.3f} does not span the die")
    reserved.add(centre)
expected = {x for index, x in enumerate(origins) if index % every == 0}
if not origins:
    fail("M7 reservation", "no M7 track grid")
missing = sorted(expected - reserved)
stray = sorted(reserved - expected)
if missing:
    fail("M7 reservation", f"{len(missing)} of {len(expected)} reserved tracks have no blockage, first at x = {um(missing[0]):.3f}")
if stray:
    fail("M7 reservation", f"{len(stray)} blockages off the reserved tracks (pitch {um(pitch * every):.3f} um)")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    for wire in net.getSWires() if net else []:
        for shape in wire.getWires():
            if shape.isVia() and shape.getTechVia() and shape.getTechVia().getName() in ("VIA67", "VIA78"):
                if (shape.xMin() + shape.xMax()) // 2 in expected:
                    fail("M7 reservation", f"{net_name} via stack on a reserved track at x = {um(shape.xMin()):.3f}")
                    break

# macros: legal, clear of the edges, pin edges facing their logic
clearance = float(env["EDGE_CLEARANCE"])
halo = float(env["MACRO_HALO"])
boxes = []
for inst in macros(block):
    box = inst.getBBox()
    rect = (um(box.xMin() - core.xMin()), um(box.yMin() - core.yMin()),
            um(box.xMax() - core.xMin()), um(box.yMax() - core.yMin()))
    boxes.append((inst, rect))
    name = plain(inst.getName())
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail("macro placement", f"{name} is {inst.getPlacementStatus()}, not fixed")
    if rect[0] < -1e-3 or rect[1] < -1e-3 or rect[2] > core_width + 1e-3 or rect[3] > core_height + 1e-3:
        fail("macro placement", f"{name} leaves the core")
    for gap in (rect[0], rect[1], core_width - rect[2], core_height - rect[3]):
        if 1e-3 < gap < clearance - 1e-3:
            fail("macro placement", f"{name} is {gap:.2f} um from the core edge, neither flush nor {clearance} um clear")
for index, (first, a) in enumerate(boxes):
    for second, b in boxes[index + 1:]:
        if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
            fail("macro placement", f"{plain(first.getName())} overlap with {plain(second.getName())}")

for inst, rect in boxes:
    pins_east = inst.getOrient() in ("MY", "R180")
    if inst.getOrient() not in ("R0", "MX", "MY", "R180"):
        fail("orientation", f"{plain(inst.getName())} is {inst.getOrient()}; rotated macros lose the M4 rails under M5")
        continue
    xs = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() in ("clk", "rclk", "wclk"):
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell != inst and not cell.getMaster().isBlock() and cell.isPlaced():
                xs.append(um((cell.getBBox().xMin() + cell.getBBox().xMax()) // 2 - core.xMin()))
    if not xs:
        continue
    logic_x = sorted(xs)[len(xs) // 2]
    centre = (rect[0] + rect[2]) / 2
    if pins_east != (logic_x > centre):
        fail("orientation", f"{plain(inst.getName())} ({inst.getOrient()}) has its pins on the "
             f"{'east' if pins_east else 'west'} edge, but its logic lies to the {'east' if logic_x > centre else 'west'} "
             f"(median x {logic_x:.1f} um, macro centre {centre:.1f} um)")

# keep-outs: rows and cells clear of every macro by the halo
for row in block.getRows():
    box = row.getBBox()
    for inst, rect in boxes:
        bx0, by0 = um(box.xMin() - core.xMin()), um(box.yMin() - core.yMin())
        bx1, by1 = um(box.xMax() - core.xMin()), um(box.yMax() - core.yMin())
        if bx0 < rect[2] + halo - 1e-3 and bx1 > rect[0] - halo + 1e-3 and by0 < rect[3] + halo - 1e-3 and by1 > rect[1] - halo + 1e-3:
            fail("keep-out", f"row {row.getName()} comes within {halo} um of {plain(inst.getName())}")
            break
cells_in_halo = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    x0, y0 = um(box.xMin() - core.xMin()), um(box.yMin() - core.yMin())
    x1, y1 = um(box.xMax() - core.xMin()), um(box.yMax() - core.yMin())
    for _, rect in boxes:
        if x0 < rect[2] + halo - 1e-3 and x1 > rect[0] - halo + 1e-3 and y0 < rect[3] + halo - 1e-3 and y1 > rect[1] - halo + 1e-3:
            cells_in_halo += 1
            break
if cells_in_halo:
    fail("keep-out", f"{cells_in_halo} cells inside a macro halo")

# channels between facing macros: cell density held near the channel blockage
channel_limit = float(env["CHANNEL_DENSITY"]) + 15.0
channels = 0
for index, (first, a) in enumerate(boxes):
    for second, b in boxes[index + 1:]:
        low, high = max(a[1], b[1]), min(a[3], b[3])
        left, right = (a, b) if a[0] < b[0] else (b, a)
        if high - low <= 1.0 or not 1e-3 < right[0] - left[2] < 30.0:
            continue
        if any(c[0] < right[0] and c[2] > left[2] and c[1] < high and c[3] > low for _, c in boxes):
            continue
        channels += 1
        region = (left[2] + halo, low, right[0] - halo, high)
        cell_area = 0.0
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            cx = um((box.xMin() + box.xMax()) // 2 - core.xMin())
            cy = um((box.yMin() + box.yMax()) // 2 - core.yMin())
            if region[0] <= cx < region[2] and region[1] <= cy < region[3]:
                cell_area += um(box.getDX()) * um(box.getDY())
        density = 100.0 * cell_area / max(1e-6, (region[2] - region[0]) * (region[3] - region[1]))
        if density > channel_limit:
            fail("keep-out", f"channel at x {region[0]:.1f} to {region[2]:.1f} um is {density:.0f}% full, limit {channel_limit:.0f}%")
if channels == 0:
    fail("keep-out", "no channel between facing macros")

# pins by edge
positions, unplaced = pin_positions(block)
for error in pin_side_errors(positions, unplaced):
    fail("pin side", error)
for name, (edge, _, y) in positions.items():
    if edge in ("west", "east") and y > core_height - REVISION_B_CUT:
        fail("pin height", f"{name} at y = {y:.2f} um is above the revision-B north edge")
north_x = [positions[name][1] for name in NORTH if name in positions and positions[name][0] == "north"]
if north_x != sorted(north_x):
    fail("pin order", "north pins are not in declaration order from west to east")
strip = core_width / SCAN_CHAINS
for k in range(SCAN_CHAINS):
    for name in (f"scan_in[{k}]", f"scan_out[{k}]"):
        if name in positions:
            x = positions[name][1]
            if not (k - 0.5) * strip <= x <= (k + 1.5) * strip:
                fail("pin side", f"{name} at x = {x:.1f} um is not beside strip {k} ({k * strip:.1f} to {(k + 1) * strip:.1f} um)")
for name in CONTROL:
    if name not in positions:
        fail("pin side", f"{name} missing")

# utilisation: cells and taps, without fill and decap, plus macros, over the core
utilisation_pct = utilisation(block)
target = float(env["UTILISATION_TARGET"])
tolerance = float(env["UTILISATION_TOLERANCE"])
print(f"[check] utilisation {utilisation_pct:.1f}% (target {target:.0f} +- {tolerance:.0f}), core {core_width:.2f} x {core_height:.2f} um")
if abs(utilisation_pct - target) > tolerance:
    fail("utilisation", f"{utilisation_pct:.1f}% is outside {target:.0f} +- {tolerance:.0f}%")

# scan: every register a scan flip-flop whose SE comes from scan_en through buffers
plain_flop = re.compile(r"^(DFF|DHL|DLL|SDFL)")
scan_flops = 0
unreached = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if plain_flop.match(master):
        fail("scan", f"{plain(inst.getName())} is a {master}, not a scan flip-flop")
        continue
    if not master.startswith("SDFH"):
        continue
    scan_flops += 1
    net = inst.findITerm("SE").getNet()
    for _ in range(32):
        if net is None or any(plain(b.getName()) == "scan_en" for b in net.getBTerms()):
            break
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            net = None
            break
        net = drivers[0].getInst().findITerm("A").getNet()
    if net is None or not any(plain(b.getName()) == "scan_en" for b in net.getBTerms()):
        unreached += 1
if unreached:
    fail("scan", f"{unreached} scan flip-flops whose SE does not come from scan_en through buffers")
if scan_flops == 0:
    fail("scan", "no scan flip-flops")
print(f"[check] {scan_flops} scan flip-flops, {len(boxes)} macros, {channels} channels, {len(reserved)} reserved M7 tracks")

for line in failures:
    print(line)
print(f"[check] {'FAILED' if failures else 'passed'}: {len(failures)} violations")
sys.exit(1 if failures else 0)
