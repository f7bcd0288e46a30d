# Holds revision B to revision A's west, east and south edges, north pin order and M7 reservation

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_measures import apply_damage, plain, verdict  # noqa: E402

env = dict(os.environ)
failures = []


def fail(topic, detail):
    failures.append(f"FAIL {topic}: {detail}")


def read_block(path):
    if not os.path.exists(path):
        sys.exit(f"[edges] ERROR: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def pins(block):
    """Signal pins by name: the edge nearest their centre and their shapes (layer, box in dbu)."""
    die = block.getDieArea()
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
        if not shapes:
            found[plain(bterm.getName())] = (None, shapes)
            continue
        _, x0, y0, x1, y1 = shapes[0]
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        found[plain(bterm.getName())] = (min(distances, key=distances.get), shapes)
    return found


def reserved_tracks(block):
    """x extents of the M7 obstructions, and those that do not run from the south to the north edge."""
    die = block.getDieArea()
    tracks, short = set(), []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != "M7":
            continue
        tracks.add((box.xMin(), box.xMax()))
        if box.yMin() > die.yMin() or box.yMax() < die.yMax():
            short.append(box.xMin())
    return tracks, short


block_a = read_block(env["EDGES_A_DB"])
block_b = read_block(env["EDGES_B_DB"])
if env.get("EDGES_DAMAGE"):
    apply_damage(block_b, env["EDGES_DAMAGE"], env)
dbu = block_a.getDbUnitsPerMicron()

# outline: origin, width and south edge
die_a, die_b = block_a.getDieArea(), block_b.getDieArea()
core_a, core_b = block_a.getCoreArea(), block_b.getCoreArea()
for name, a, b in (("die", die_a, die_b), ("core", core_a, core_b)):
    if (a.xMin(), a.yMin(), a.xMax()) != (b.xMin(), b.yMin(), b.xMax()):
        fail("outline", f"{name} west, south or east edge moved")
print(f"[edges] north edge lowered by {(die_a.yMax() - die_b.yMax()) / dbu:.3f} um "
      f"(die {die_a.dx() / dbu:.3f} x {die_a.dy() / dbu:.3f} to {die_b.dx() / dbu:.3f} x {die_b.dy() / dbu:.3f} um)")

# pins
pins_a, pins_b = pins(block_a), pins(block_b)
for name in sorted(set(pins_a) ^ set(pins_b)):
    fail("pin", f"{name} is in one revision only")
held = 0
for name in sorted(set(pins_a) & set(pins_b)):
    edge_a, shapes_a = pins_a[name]
    edge_b, shapes_b = pins_b[name]
    if edge_a != edge_b:
        fail("pin edge", f"{name} is on the {edge_a} edge in A and the {edge_b} edge in B")
    elif edge_a != "north":
        if shapes_a != shapes_b:
            fail("pin", f"{name} differs in position, layer or shape: {shapes_a} in A, {shapes_b} in B")
        else:
            held += 1
print(f"[edges] {held} west, east and south pins equal in position, layer and shape")


def north_order(found):
    return [name for name, (edge, shapes) in sorted(found.items(), key=lambda item: item[1][1][0][1] if item[1][1] else 0)
            if edge == "north"]


order_a, order_b = north_order(pins_a), north_order(pins_b)
if order_a != order_b:
    first = next((i for i, (a, b) in enumerate(zip(order_a, order_b)) if a != b), min(len(order_a), len(order_b)))
    fail("north order", f"differs from position {first}: {order_a[first:first + 2]} in A, {order_b[first:first + 2]} in B")
else:
    print(f"[edges] {len(order_a)} north pins in the same order")

# M7 reservation
tracks_a, short_a = reserved_tracks(block_a)
tracks_b, short_b = reserved_tracks(block_b)
for x0, x1 in sorted(tracks_a ^ tracks_b)[:10]:
    fail("M7 track", f"reserved track at x = {x0 / dbu:.3f} to {x1 / dbu:.3f} um is in one revision only")
for name, short in (("A", short_a), ("B", short_b)):
    for x in short[:10]:
        fail("M7 track", f"reserved track at x = {x / dbu:.3f} um does not span the die in {name}")
if not tracks_a:
    fail("M7 track", "revision A has no reserved M7 tracks")
print(f"[edges] reserved M7 tracks: {len(tracks_a)} in A, {len(tracks_b)} in B")

verdict(failures, "edges", "differences")
