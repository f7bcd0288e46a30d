# Holds the routed design to the outline, utilisation, Vt-mix and pin-edge targets

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_measures import apply_damage, is_fill, pin_positions, pin_side_errors, read_design, utilisation  # noqa: E402
from pin_plan import CONTROL, SCAN_CHAINS  # noqa: E402

env = dict(os.environ)
_, design = read_design(env["TARGET_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def fail(topic, detail):
    failures.append(f"FAIL {topic}: {detail}")


# damage for the bad-input case
if env.get("TARGET_DAMAGE"):
    apply_damage(block, env["TARGET_DAMAGE"], env)

# utilisation
target = float(env["UTILISATION_TARGET"])
tolerance = float(env["UTILISATION_TOLERANCE"])
utilisation_pct = utilisation(block)
print(f"[targets] utilisation {utilisation_pct:.2f}% (band {target - tolerance:.2f} to {target + tolerance:.2f}%)")
if abs(utilisation_pct - target) > tolerance:
    fail("utilisation", f"{utilisation_pct:.2f}% is outside {target:.2f} +- {tolerance:.2f}%")

# SLVT share of the standard cells; taps, fill and decap are not counted
cells = [inst.getMaster().getName() for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not is_fill(inst.getMaster()) and inst.getMaster().getType() != "CORE_WELLTAP"]
slvt = sum(1 for name in cells if name.endswith("_SL"))
slvt_pct = 100.0 * slvt / max(1, len(cells))
slvt_limit = float(env["SLVT_SHARE_LIMIT"])
print(f"[targets] SLVT share {slvt_pct:.2f}% ({slvt} of {len(cells)} cells, limit {slvt_limit:.0f}%)")
if not cells:
    fail("SLVT share", "no standard cells")
elif slvt_pct > slvt_limit:
    fail("SLVT share", f"{slvt_pct:.2f}% is above {slvt_limit:.0f}%")

# outline aspect ratio, width to height
ratio = float(env["ASPECT_RATIO"])
ratio_tolerance = float(env["ASPECT_TOLERANCE"])
for name, box in (("core", block.getCoreArea()), ("die", block.getDieArea())):
    aspect = box.dx() / box.dy()
    print(f"[targets] {name} {box.dx() / dbu:.2f} x {box.dy() / dbu:.2f} um, aspect ratio {aspect:.3f}"
          f" (band {ratio - ratio_tolerance:.2f} to {ratio + ratio_tolerance:.2f})")
    if abs(aspect - ratio) > ratio_tolerance + 1e-9:
        fail("aspect ratio", f"{name} {aspect:.3f} is outside {ratio:.2f} +- {ratio_tolerance:.2f}")

# pin edges
positions, unplaced = pin_positions(block)
for error in pin_side_errors(positions, unplaced):
    fail("pin side", error)
south = CONTROL + [f"scan_{kind}[{k}]" for kind in ("in", "out") for k in range(SCAN_CHAINS)]
for name in south:
    if name not in positions and name not in unplaced:
        fail("pin side", f"{name} missing")
edges = {}
for edge, _, _ in positions.values():
    edges[edge] = edges.get(edge, 0) + 1
print("[targets] pins by edge: " + ", ".join(f"{edge} {edges.get(edge, 0)}" for edge in ("west", "east", "north", "south")))

for line in failures:
    print(line)
print(f"[targets] {'FAILED' if failures else 'passed'}: {len(failures)} violations")
sys.exit(1 if failures else 0)
