# Applies the change list of flow/eco_diff.py to a database, new cells placed beside their pins but not legalized

import argparse
import json
import sys
from collections import Counter

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--change", required=True)
parser.add_argument("--out", required=True, help="database written after the change")
parser.add_argument("--report", required=True)
parser.add_argument("--verilog", help="netlist written after the change")
parser.add_argument("--touched", help="list of the nets whose connections changed, one a line, for the reroute")
arguments = parser.parse_args(sys.argv[1:])

tech = Tech()
design = Design(tech)
design.readDb(arguments.db)
block = design.getBlock()
db = tech.getDB()
with open(arguments.change) as source:
    change = json.load(source)

problems = []


# The database keeps hierarchy separators and brackets of flattened names escaped
# (u_a\/b\[3\]), while the netlists that the change list comes from write them plain.
def spellings(name):
    yield name
    yield name.replace("/", "\\/")
    yield name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def find(finder, name):
    for spelling in spellings(name):
        found = finder(spelling)
        if found is not None:
            return found
    return None


def find_net(name):
    net = find(block.findNet, name)
    if net is None:
        problems.append(f"no net {name}")
    return net


# The change list names constants by their Verilog literals. They are tied to the database's own
# tie cells where it has one, and to a new tie cell otherwise.
constant_masters = {"1'b0": ("TIELOx1_ASAP7_75t_L", "L"), "1'b1": ("TIEHIx1_ASAP7_75t_L", "H")}
constant_nets = {}


def constant_net(literal):
    if literal in constant_nets:
        return constant_nets[literal]
    master_name, pin = constant_masters[literal]
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(master_name.split("x")[0]):
            net = inst.findITerm(pin).getNet()
            if net is not None:
                constant_nets[literal] = net
                return net
    name = f"eco_tie_{'high' if literal.endswith('1') else 'low'}"
    tie = odb.dbInst_create(block, db.findMaster(master_name), name)
    net = odb.dbNet_create(block, f"{name}_net")
    tie.findITerm(pin).connect(net)
    created.append(tie)
    constant_nets[literal] = net
    return net


def net_for(name):
    if name in constant_masters:
        return constant_net(name)
    return new_nets.get(name) or find_net(name)


# new nets and cells
created = []
new_nets = {}
for name in change["nets_added"]:
    if block.findNet(name) is not None:
        problems.append(f"net {name} exists already")
        continue
    new_nets[name] = odb.dbNet_create(block, name)

touched = set()
new_cells = []
for cell in change["cells_added"]:
    master = db.findMaster(cell["master"])
    if master is None:
        problems.append(f"no master {cell['master']}")
        continue
    inst = odb.dbInst_create(block, master, cell["name"])
    if inst is None:
        problems.append(f"cannot create {cell['name']}")
        continue
    for pin, net_name in cell["pins"].items():
        iterm = inst.findITerm(pin)
        net = net_for(net_name)
        if iterm is None or net is None:
            problems.append(f"{cell['name']}/{pin}: cannot connect {net_name}")
            continue
        iterm.connect(net)
        touched.add(net.getName())
    new_cells.append(inst)

# endpoints
for item in change["reconnect"]:
    net = net_for(item["net"])
    if net is None:
        continue
    if "port" in item:
        bterm = block.findBTerm(item["port"])
        if bterm is None:
            problems.append(f"no port {item['port']}")
            continue
        old = bterm.getNet()
        bterm.disconnect()
        bterm.connect(net)
    else:
        inst = find(block.findInst, item["instance"])
        iterm = inst.findITerm(item["pin"]) if inst is not None else None
        if iterm is None:
            problems.append(f"no pin {item['instance']}/{item['pin']}")
            continue
        old = iterm.getNet()
        if old is not None and old.getName() not in set(spellings(item["old_net"])):
            problems.append(f"{item['instance']}/{item['pin']} is on {old.getName()}, not {item['old_net']}")
        iterm.disconnect()
        iterm.connect(net)
    touched.add(net.getName())
    if old is not None:
        touched.add(old.getName())

# unloaded cells
removed = Counter()
for name in change["cells_removed"]:
    inst = find(block.findInst, name)
    if inst is None:
        problems.append(f"no cell {name} to remove")
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        touched.add(net.getName())
        if iterm.isOutputSignal():
            others = [other for other in net.getITerms() if other.getInst() != inst and other.isInputSignal()]
            if others or net.getBTerms():
                problems.append(f"{name} drives {net.getName()}, which still has loads")
    removed[inst.getMaster().getName()] += 1
    odb.dbInst_destroy(inst)

emptied = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
        emptied += 1
touched.update(new_nets)
touched = {name for name in touched if block.findNet(name) is not None}


# placement
# Each new cell goes to the mean of the centroids of its nets' other pins, so that a net with
# many loads counts once. Cells that connect only to other new cells are placed in later passes
# from the places of those.
def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return x, y
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


placed = set()
new_names = {inst.getName() for inst in new_cells + created}
pending = list(new_cells + created)
for _ in range(50):
    left = []
    for inst in pending:
        centroids = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            points = []
            for other in net.getITerms():
                name = other.getInst().getName()
                if name == inst.getName() or (name in new_names and name not in placed):
                    continue
                points.append(pin_point(other))
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    box = pin.getBBox()
                    points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            if points:
                centroids.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
        if not centroids:
            left.append(inst)
            continue
        x = int(sum(x for x, _ in centroids) / len(centroids))
        y = int(sum(y for _, y in centroids) / len(centroids))
        master = inst.getMaster()
        inst.setLocation(x - master.getWidth() // 2, y - master.getHeight() // 2)
        inst.setPlacementStatus("PLACED")
        placed.add(inst.getName())
    if not left or len(left) == len(pending):
        pending = left
        break
    pending = left
for inst in pending:
    problems.append(f"{inst.getName()} has no placed neighbour")

design.evalTclString("global_connect")
design.writeDb(arguments.out)
if arguments.verilog:
    design.evalTclString(f"write_verilog {arguments.verilog}")

added = Counter(inst.getMaster().getName() for inst in new_cells + created)
lines = [
    f"database {arguments.db}",
    f"change {arguments.change}",
    f"written {arguments.out}",
    f"cells added {sum(added.values())}: " + ", ".join(f"{count} {master}" for master, count in added.most_common()),
    f"cells removed {sum(removed.values())}: " + ", ".join(f"{count} {master}" for master, count in removed.most_common()),
    f"pins reconnected {len(change['reconnect'])}",
    f"nets added {len(new_nets)}, nets removed {emptied}, nets left with changed connections {len(touched)}",
    f"cells placed {len(placed)} (PLACED, not legalized)",
]
lines += [f"FAIL {problem}" for problem in problems]
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n\nNets touched\n")
    for name in sorted(touched):
        report.write(f"  {name}\n")
if arguments.touched:
    with open(arguments.touched, "w") as listing:
        listing.write("".join(f"{name}\n" for name in sorted(touched)))
for line in lines:
    print(f"[eco_apply] {line}")
sys.exit(1 if problems else 0)
