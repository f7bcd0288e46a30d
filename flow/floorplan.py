# Hessle-MRE floorplan on OpenDB: outline, macros, keep-outs, pins, taps, power grid, M7 reservation

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_plan import CONTROL, EAST, NORTH, REVISION_B_CUT, SCAN_CHAINS, WEST, side_of  # noqa: E402

env = os.environ
platform = env["PLATFORM_DIR"]
build = env["BUILD_DIR"]
design_name = env["DESIGN"]

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def fail(message):
    print(f"[floorplan] ERROR: {message}")
    sys.exit(1)


# netlist and views
tcl(f"set_thread_count {env['THREADS']}")
tcl(f"read_lef {platform}/lef/asap7_tech_1x_201209.lef")
for vt in (env["PRIMARY_VT"], env["OTHER_VT"]):
    tcl(f"read_lef {platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for macro in ("fakeram7_256x256", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"):
    tcl(f"read_lef {platform}/lef/{macro}.lef")
tcl("source flow/libs.tcl")
tcl(f"read_verilog {build}/1_synth.v")
tcl(f"link_design {design_name}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, pitch, offset=0.0):
    return offset + round((value - offset) / pitch) * pitch


# outline
# place_macro puts macro pins on M4 tracks (0.048 um). That puts an upright macro's y on a
# multiple of 0.048 and a flipped one's 0.024 off it. The core origin is 2.16 um (8 rows,
# 45 tracks) and the core height 4 rows over a multiple of 2.16, so that upright macros sit
# flush with the south edge and flipped ones flush with the north edge.
site_width = 0.054
outline_grid = 2.16
macro_grid = (0.054, 0.048)
core_width = snap(float(env["CORE_WIDTH"]), site_width)
core_height = snap(float(env["CORE_HEIGHT"]) - outline_grid / 2, outline_grid) + outline_grid / 2
margin = float(env["CORE_MARGIN"])
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
tcl(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}"
)
tcl(f"source {platform}/openRoad/make_tracks.tcl")
print(f"[floorplan] die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")


# macros by query
def natural_key(inst):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", inst.getName())]


def find_macros(substring, master):
    found = [
        inst
        for inst in block.getInsts()
        if inst.getMaster().getName() == master and substring in inst.getName()
    ]
    return sorted(found, key=natural_key)


clusters = {
    "bitmap": find_macros("u_bitmap_ram", "fakeram7_256x256"),
    "record": find_macros("u_record_ram", "fakeram_256x64"),
    "descriptor": find_macros("u_descriptor_ram", "fakeram7_256x32"),
    "session_head": find_macros("u_session_head_ram", "fakeregfile_128x64"),
    "session_tail": find_macros("u_session_tail_ram", "fakeregfile_128x64"),
    "refcount": find_macros("u_refcount_ram", "fakeregfile_128x64"),
    "interface_head": find_macros("u_interface_head_ram", "fakeregfile_128x64"),
    "interface_tail": find_macros("u_interface_tail_ram", "fakeregfile_128x64"),
}
expected = {"bitmap": 2, "record": 4, "descriptor": 4, "session_head": 2, "session_tail": 2,
            "refcount": 2, "interface_head": 1, "interface_tail": 1}
for name, count in expected.items():
    if len(clusters[name]) != count:
        fail(f"{count} {name} macros expected, {len(clusters[name])} found")
all_macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(all_macros) != sum(expected.values()):
    fail(f"{len(all_macros)} macros in the netlist, {sum(expected.values())} planned")


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


# Every macro has its pins on its west edge in R0. MY and R180 turn them to the east.
# Macros in the north band are flipped (MX, R180) so that their clock pin, near the top
# edge in R0, comes to the side that faces the core.
PINS_WEST_SOUTH, PINS_EAST_SOUTH = "R0", "MY"
PINS_WEST_NORTH, PINS_EAST_NORTH = "MX", "R180"
placements = []


def place(inst, x, y, orientation):
    x = math.ceil(round(x / macro_grid[0], 6)) * macro_grid[0]
    shift = macro_grid[1] / 2 if orientation in (PINS_WEST_NORTH, PINS_EAST_NORTH) else 0.0
    y = math.ceil(round((y - shift) / macro_grid[1], 6)) * macro_grid[1] + shift
    placements.append((inst, x, y, orientation))
    return x


clearance = float(env["EDGE_CLEARANCE"])
wide_channel = 24.0
narrow_channel = 12.0

# South band, flush with the south edge. The bitmaps face each other across the channel
# that holds the row mux and the interface picker.
bitmap_width, bitmap_height = size(clusters["bitmap"][0])
x = place(clusters["bitmap"][0], 30.0, 0.0, PINS_EAST_SOUTH)
place(clusters["bitmap"][1], x + bitmap_width + wide_channel, 0.0, PINS_WEST_SOUTH)

# Records as two columns of two, both with their pins to the west: the arrival and the
# transmit lie west of the cluster, and the channel between the columns serves the east
# column. The reference counts stand against the back of the east column and face the
# logic along the east edge.
record_width, record_height = size(clusters["record"][0])
count_width, count_height = size(clusters["refcount"][0])
# Positions round up to the macro grid, so the east clusters keep 0.5 um in hand.
count_x = core_width - clearance - count_width - 0.5
record_east_x = count_x - record_width
record_west_x = record_east_x - narrow_channel - record_width
# One row height between the two rows of records: flush, the wire into the upper macro's lowest
# pin came within M4 spacing of the lower macro's obstruction.
record_pitch = record_height + 0.27
for row in range(2):
    place(clusters["record"][2 * row], record_west_x, row * record_pitch, PINS_WEST_SOUTH)
    x = place(clusters["record"][2 * row + 1], record_east_x, row * record_pitch, PINS_WEST_SOUTH)
for row, inst in enumerate(clusters["refcount"]):
    place(inst, x + record_width, row * count_height, PINS_EAST_SOUTH)


# North band, flush with the north edge: pairs face a channel and stand back to back.
def north_pairs(pairs, x):
    for first, second in pairs:
        width, height = size(first)
        x = place(first, x, core_height - height, PINS_EAST_NORTH) + width + narrow_channel
        width, height = size(second)
        x = place(second, x, core_height - height, PINS_WEST_NORTH) + width
    return x


# The session heads face each other across a channel. The session tails both face east:
# the arrival logic that reads them fills the gap between the sessions and the descriptors.
session_heads = [(clusters["session_head"][0], clusters["session_head"][1])]
x = north_pairs(session_heads, 16.0)
for inst in clusters["session_tail"]:
    width, height = size(inst)
    x = place(inst, x + narrow_channel, core_height - height, PINS_EAST_NORTH) + width

# The descriptor banks each face a channel of their own to the west, where the copy and
# transmit logic comes up from the centre of the die; the interface heads and tails face
# each other east of them.
descriptor = clusters["descriptor"]
east_pairs = [(clusters["interface_head"][0], clusters["interface_tail"][0])]
descriptor_width = sum(narrow_channel + size(inst)[0] for inst in descriptor)
east_width = descriptor_width + sum(size(a)[0] + size(b)[0] + narrow_channel for a, b in east_pairs)
x = core_width - clearance - east_width - 0.5
for inst in descriptor:
    width, height = size(inst)
    x = place(inst, x + narrow_channel, core_height - height, PINS_WEST_NORTH) + width
north_pairs(east_pairs, x)

core_box = block.getCoreArea()
core_x0, core_y0 = core_box.xMin() / dbu, core_box.yMin() / dbu
for inst, x, y, orientation in placements:
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{core_x0 + x:.3f} {core_y0 + y:.3f}}} -orientation {orientation}")
    inst.setPlacementStatus("FIRM")


# legality: inside the core, no overlap, flush with an edge or clear of it
def box_um(inst):
    box = inst.getBBox()
    return (box.xMin() / dbu - core_x0, box.yMin() / dbu - core_y0,
            box.xMax() / dbu - core_x0, box.yMax() / dbu - core_y0)


problems = []
boxes = [(inst, box_um(inst)) for inst in all_macros]
for inst, (x0, y0, x1, y1) in boxes:
    if not inst.isPlaced():
        problems.append(f"{inst.getName()} is not placed")
        continue
    if x0 < -1e-6 or y0 < -1e-6 or x1 > core_width + 1e-6 or y1 > core_height + 1e-6:
        problems.append(f"{inst.getName()} leaves the core")
    for gap in (x0, y0, core_width - x1, core_height - y1):
        if 1e-3 < gap < clearance - 1e-3:
            problems.append(f"{inst.getName()} is {gap:.2f} um from a core edge")
for i, (first, a) in enumerate(boxes):
    for second, b in boxes[i + 1:]:
        if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
            problems.append(f"{first.getName()} overlaps {second.getName()}")
if problems:
    fail("illegal macro placement:\n  " + "\n  ".join(problems))
for inst, (x0, y0, x1, y1) in sorted(boxes, key=lambda item: natural_key(item[0])):
    print(f"[floorplan] {inst.getMaster().getName():20s} {inst.getOrient():5s} "
          f"({x0:7.2f}, {y0:7.2f}) to ({x1:7.2f}, {y1:7.2f})  {inst.getName().replace(chr(92), '')}")


# keep-outs
# The halo is made by cutting the rows MACRO_HALO around every macro (tapcell below). Instance
# halos in the database made global placement diverge (GPL-0305), so none are set.
halo = float(env["MACRO_HALO"])

channel_density = float(env["CHANNEL_DENSITY"])
channel_limit = 30.0
for i, (first, a) in enumerate(boxes):
    for second, b in boxes[i + 1:]:
        low, high = max(a[1], b[1]), min(a[3], b[3])
        left, right = (a, b) if a[0] < b[0] else (b, a)
        gap = right[0] - left[2]
        between = any(c[0] < right[0] and c[2] > left[2] and c[1] < high and c[3] > low for _, c in boxes)
        if high - low > 1.0 and 1e-3 < gap < channel_limit and not between:
            blockage = odb.dbBlockage_create(
                block, to_dbu(core_x0 + left[2] + halo), to_dbu(core_y0 + low),
                to_dbu(core_x0 + right[0] - halo), to_dbu(core_y0 + high))
            blockage.setMaxDensity(channel_density)


# pins
pin_layer_side, pin_layer_end = "M4", "M5"
track_side = (0.012, 0.048)
track_end = (0.012, 0.048)


pin_positions = {}

# West and east pins are spread from the south over a band that ends below the revision-B
# north edge, so their coordinates do not depend on the outline height.
side_bottom = float(env["SIDE_PIN_BOTTOM"])
side_top = float(env["SIDE_PIN_TOP"])
if side_top > core_height - REVISION_B_CUT:
    fail(f"SIDE_PIN_TOP {side_top} lies above the revision-B north edge")
for pins, x in ((WEST, 0.0), (EAST, die_width)):
    pitch = (side_top - side_bottom) / (len(pins) - 1)
    for index, pin in enumerate(reversed(pins)):
        if pin:
            y = snap(margin + side_bottom + index * pitch, track_side[1], track_side[0])
            pin_positions[pin] = (pin_layer_side, x, y)


def free_intervals(edge_y):
    """Stretches of the north or south core edge not covered by a macro that touches it."""
    covered = sorted((b[0] - halo, b[2] + halo) for _, b in boxes
                     if abs(b[1] - edge_y) < 1e-3 or abs(b[3] - edge_y) < 1e-3)
    intervals, start = [], 1.0
    for low, high in covered:
        if low > start:
            intervals.append((start, low))
        start = max(start, high)
    if start < core_width - 1.0:
        intervals.append((start, core_width - 1.0))
    return intervals


def nearest_free(x, intervals, spread):
    best = None
    for low, high in intervals:
        candidate = min(max(x, low + spread), high - spread)
        if low + spread <= high - spread and (best is None or abs(candidate - x) < abs(best - x)):
            best = candidate
    if best is None:
        fail(f"no free edge near x = {x:.1f}")
    return best


# North: the AXI port in declaration order, centred on the widest free stretch of the edge.
low, high = max(free_intervals(core_height), key=lambda interval: interval[1] - interval[0])
pitch = min(0.96, snap((high - low - 2.0) / len(NORTH), track_end[1]))
if pitch < 2 * track_end[1]:
    fail(f"the north gap of {high - low:.1f} um is too narrow for {len(NORTH)} pins")
start = (low + high) / 2 - pitch * (len(NORTH) - 1) / 2
for index, pin in enumerate(NORTH):
    x = snap(margin + start + index * pitch, track_end[1], track_end[0])
    pin_positions[pin] = (pin_layer_end, x, die_height)

# South: clock, resets and scan enable together at the free spot nearest the centre; each
# scan_in[k] and scan_out[k] pair at the free spot nearest the centre of strip k of eight.
south_free = free_intervals(0.0)
centre = nearest_free(core_width / 2, south_free, 3.0)
for index, pin in enumerate(CONTROL):
    x = snap(margin + centre + (index - 2) * 0.96, track_end[1], track_end[0])
    pin_positions[pin] = (pin_layer_end, x, 0.0)
strip = core_width / SCAN_CHAINS
for k in range(SCAN_CHAINS):
    x = nearest_free((k + 0.5) * strip, south_free, 1.0)
    if abs(x - centre) < 3.5:
        x = centre + (3.5 if x >= centre else -3.5)
    for offset, pin in ((-0.48, f"scan_in[{k}]"), (0.48, f"scan_out[{k}]")):
        pin_positions[pin] = (pin_layer_end, snap(margin + x + offset, track_end[1], track_end[0]), 0.0)

# The database keeps bus bits escaped (pb_ntf_ptr\\[0\\]).
ports = {bterm.getName().replace("\\", ""): bterm.getName() for bterm in block.getBTerms()}
missing = sorted(set(ports) - set(pin_positions))
unknown = sorted(set(pin_positions) - set(ports))
if missing or unknown:
    fail(f"pin plan and netlist differ: missing {missing[:8]}, unknown {unknown[:8]}")
tcl("suppress_message PPL 70")
pin_source = env.get("PIN_SOURCE_DB", "")
if not pin_source:
    for plain, (layer, x, y) in pin_positions.items():
        pin = ports[plain]
        size_x, size_y = (0.4, 0.024) if layer == pin_layer_side else (0.024, 0.4)
        tcl(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
            f" -pin_size {{{size_x} {size_y}}} -force_to_die_boundary -placed_status")

# Revision B copies the pins of revision A's database: west, east and south shapes exactly,
# north shapes moved down with the edge, so that their x and order stay.
else:
    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, pin_source)
    source_block = source_db.getChip().getBlock()
    if source_block.getDbUnitsPerMicron() != dbu:
        fail(f"{pin_source} has other database units")
    source_die = source_block.getDieArea()
    die = block.getDieArea()
    if source_die.xMin() != die.xMin() or source_die.yMin() != die.yMin() or source_die.xMax() != die.xMax():
        fail(f"the die of {pin_source} differs in origin or width")
    lowered = source_die.yMax() - die.yMax()
    print(f"[floorplan] pins copied from {pin_source}, north edge {lowered / dbu:.3f} um lower")
    copied = 0
    for source_term in source_block.getBTerms():
        plain = source_term.getName().replace("\\", "")
        if plain not in ports:
            fail(f"{plain} of {pin_source} is not a port")
        shift = lowered if side_of(plain) == "north" else 0
        bterm = block.findBTerm(ports[plain])
        for source_pin in source_term.getBPins():
            bpin = odb.dbBPin_create(bterm)
            for box in source_pin.getBoxes():
                layer = tech.getDB().getTech().findLayer(box.getTechLayer().getName())
                odb.dbBox_create(bpin, layer, box.xMin(), box.yMin() - shift, box.xMax(), box.yMax() - shift)
            bpin.setPlacementStatus("PLACED")
        copied += 1
    if copied != len(ports):
        fail(f"{copied} pins copied for {len(ports)} ports")


# rows and taps
tcl(f"tapcell -distance {env['TAP_DISTANCE']} -tapcell_master {env['TAPCELL']} -endcap_master {env['TAPCELL']}"
    f" -halo_width_x {halo} -halo_width_y {halo}")

# power grid
tcl("source flow/pdn.tcl")

# M6 to M8 via stacks
# The M6 and M8 straps run on top of each other, so pdngen would join them with via arrays
# along their whole length, on reserved M7 tracks too. Single stacks are placed instead, on
# unreserved tracks only.
reserve_every = int(env["M7_RESERVED_EVERY"])
m7_offset, m7_pitch = 0.016, 0.064
stack_step = 1.08
layer_m6 = tech.getDB().getTech().findLayer("M6")
layer_m8 = tech.getDB().getTech().findLayer("M8")
via_67 = tech.getDB().getTech().findVia("VIA67")
via_78 = tech.getDB().getTech().findVia("VIA78")
stacks = 0
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    straps = {"M6": [], "M8": []}
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer in straps:
                straps[layer].append(shape)
    wire = odb.dbSWire_create(net, "ROUTED")
    for upper in straps["M8"]:
        for lower in straps["M6"]:
            y_low = max(upper.yMin(), lower.yMin())
            y_high = min(upper.yMax(), lower.yMax())
            x_low = max(upper.xMin(), lower.xMin())
            x_high = min(upper.xMax(), lower.xMax())
            if y_high - y_low < to_dbu(0.032) or x_high <= x_low:
                continue
            y = (y_low + y_high) // 2
            x = x_low / dbu + 1.0
            while x < x_high / dbu - 1.0:
                track = round((x - m7_offset) / m7_pitch)
                while track % reserve_every == 0:
                    track += 1
                x_track = to_dbu(m7_offset + track * m7_pitch)
                odb.dbSBox_create(wire, via_67, x_track, y, "STRIPE")
                odb.dbSBox_create(wire, via_78, x_track, y, "STRIPE")
                stacks += 1
                x += stack_step
print(f"[floorplan] {stacks} M6-M8 via stacks")

# M7 reservation
# Every third vertical M7 track over the whole die is kept for the buses that cross the block.
layer_m7 = tech.getDB().getTech().findLayer("M7")
die = block.getDieArea()
half_width = layer_m7.getWidth() // 2
track = 0
reserved = 0
while True:
    x = to_dbu(m7_offset + track * m7_pitch)
    if x > die.xMax():
        break
    odb.dbObstruction_create(block, layer_m7, x - half_width, die.yMin(), x + half_width, die.yMax())
    reserved += 1
    track += reserve_every
print(f"[floorplan] {reserved} reserved M7 tracks")

# supply connection
tcl("global_connect")
for net_name in ("VDD", "VSS"):
    report = tcl(f"utl::redirectStringBegin; check_power_grid -net {net_name} -error_file {build}/grid_{net_name}.rpt; utl::redirectStringEnd")
    if "Unconnected" in report or "ERROR" in report:
        fail(f"power grid {net_name}:\n{report}")

tcl(f"write_db {build}/2_1_floorplan.odb")
