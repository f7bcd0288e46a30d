# Layout measures and test damage shared by the placed and the routed checks

import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pin_plan import side_of  # noqa: E402


def read_design(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design


def plain(name):
    return name.replace("\\", "")


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def utilisation(block):
    area = 0
    for inst in block.getInsts():
        if not is_fill(inst.getMaster()):
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    core = block.getCoreArea()
    return 100.0 * area / (core.dx() * core.dy())


def pin_positions(block):
    """Edge and centre (um from the core origin) of each placed signal pin, and the names of unplaced ones."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    positions = {}
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        pins = list(bterm.getBPins())
        if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(name)
            continue
        box = pins[0].getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        edge = min(distances, key=distances.get)
        positions[name] = (edge, (x - core.xMin()) / dbu, (y - core.yMin()) / dbu)
    return positions, unplaced


def pin_side_errors(positions, unplaced):
    errors = [f"{name} is not placed" for name in unplaced]
    for name, (edge, _, _) in positions.items():
        if edge != side_of(name):
            errors.append(f"{name} is on the {edge} edge, its prefix belongs on the {side_of(name)}")
    return errors


def apply_damage(block, path, env):
    """Damages the database in memory as the case file lists; settings go into env."""
    with open(path) as source:
        damage = json.load(source)["damage"]
    dbu = block.getDbUnitsPerMicron()
    db = block.getDataBase()
    for item in damage:
        if item["kind"] in ("orient", "move_macro"):
            inst = sorted((i for i in macros(block) if item["macro"] in i.getName()), key=lambda i: i.getName())[item["index"]]
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            if item["kind"] == "orient":
                inst.setOrient(item["to"])
                inst.setLocation(x, y)
            else:
                inst.setLocation(x + int(item["dx"] * dbu), y)
        elif item["kind"] == "move_pin":
            die = block.getDieArea()
            bterm = next(b for b in block.getBTerms() if plain(b.getName()) == item["pin"])
            for bpin in bterm.getBPins():
                box = bpin.getBoxes()[0]
                layer = box.getTechLayer()
                shift_x, shift_y = {"east": (die.xMax() - box.xMax(), 0), "west": (die.xMin() - box.xMin(), 0),
                                    "north": (0, die.yMax() - box.yMax()), "south": (0, die.yMin() - box.yMin())}[item["edge"]]
                rect = (box.xMin() + shift_x, box.yMin() + shift_y, box.xMax() + shift_x, box.yMax() + shift_y)
                odb.dbBox_destroy(box)
                odb.dbBox_create(bpin, layer, *rect)
        elif item["kind"] == "nudge_pin":
            # The pin moves along its edge by the given distance, one track for example.
            bterm = next(b for b in block.getBTerms() if plain(b.getName()) == item["pin"])
            shift_x, shift_y = int(round(item.get("dx", 0.0) * dbu)), int(round(item.get("dy", 0.0) * dbu))
            for bpin in bterm.getBPins():
                for box in list(bpin.getBoxes()):
                    layer = box.getTechLayer()
                    rect = (box.xMin() + shift_x, box.yMin() + shift_y, box.xMax() + shift_x, box.yMax() + shift_y)
                    odb.dbBox_destroy(box)
                    odb.dbBox_create(bpin, layer, *rect)
        elif item["kind"] == "drop_obstructions":
            layer = [o for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == item["layer"]]
            for obstruction in layer[::item["every"]]:
                odb.dbObstruction_destroy(obstruction)
        elif item["kind"] == "widen_outline":
            # The east edge moves out and takes its pins along.
            grow = int(item["dx"] * dbu)
            die = block.getDieArea()
            core = block.getCoreArea()
            for bpin in [p for b in block.getBTerms() for p in b.getBPins()]:
                for box in list(bpin.getBoxes()):
                    if box.xMax() >= die.xMax():
                        layer = box.getTechLayer()
                        rect = (box.xMin() + grow, box.yMin(), box.xMax() + grow, box.yMax())
                        odb.dbBox_destroy(box)
                        odb.dbBox_create(bpin, layer, *rect)
            block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + grow, die.yMax()))
            block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + grow, core.yMax()))
        elif item["kind"] == "swap_vt":
            # Every n-th logic cell takes the named flavour's twin, which has the same footprint.
            cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.getMaster().getType() == "CORE"]
            for inst in cells[::item["every"]]:
                name = inst.getMaster().getName()
                twin = db.findMaster(name[:name.rindex("_") + 1] + item["to"])
                if twin is not None:
                    inst.swapMaster(twin)
        elif item["kind"] == "setting":
            env[item["name"]] = item["value"]
        else:
            sys.exit(f"unknown damage {item['kind']}")
    print(f"[check] applied {len(damage)} damages from {path}")


def verdict(failures, tag, noun):
    """Prints the failures and the verdict line, and exits with the check's status."""
    for line in failures:
        print(line)
    print(f"[{tag}] {'FAILED' if failures else 'passed'}: {len(failures)} {noun}")
    sys.exit(1 if failures else 0)
