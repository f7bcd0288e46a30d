# Derives revision B's core height for 53% utilization from revision A's final database

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_measures import utilisation  # noqa: E402

path = os.environ["OUTLINE_DB"]
target = float(os.environ.get("OUTLINE_TARGET", "53"))
if not os.path.exists(path):
    sys.exit(f"[outline] ERROR: {path} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
width, height = core.dx() / dbu, core.dy() / dbu
used = utilisation(block) / 100 * width * height

# The core height is 4 rows over a multiple of 2.16 um (flow/floorplan.py).
ideal = used / (target / 100) / width
candidates = [(k * 2.16 + 1.08) for k in range(int(ideal / 2.16) - 1, int(ideal / 2.16) + 2)]
best = min(candidates, key=lambda h: abs(100 * used / (width * h) - target))
print(f"[outline] revision A: core {width:.3f} x {height:.3f} um, {used:.1f} um2 used, {100 * used / (width * height):.2f}%")
print(f"[outline] {target:.0f}% needs a core {ideal:.2f} um high, {height - ideal:.2f} um lower")
for h in candidates:
    print(f"[outline]   core height {h:.2f} um: {100 * used / (width * h):.2f}%{'  <- nearest' if h == best else ''}")
