"""Functional ECO on the routed database: netlist edit and placement.

Run by openroad -python. Reads ECO_START (the released final database) and
ECO_PLAN (scripts/eco_cone.py), adds the plan's cells and nets, moves the
changed endpoints to their new sources, and sweeps the cells that drive
nothing any more. Only the new cells are then placed: every start cell is
locked, the fillers are taken out and put back. The nets whose pins changed
lose their wires and are listed in ECO_OUT_DIR/nets.txt for the route step.
"""

import json
import os
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["ECO_OUT_DIR"]
plan = json.load(open(os.environ["ECO_PLAN"]))
log = open(os.path.join(out_dir, "edit.txt"), "w")


def note(text):
    print(f"eco_apply: {text}")
    log.write(text + "\n")


def fail(text):
    note(f"FAIL {text}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_DIR']}/settings.tcl")
design.evalTclString(f"source {os.environ['FLOW_DIR']}/final_settings.tcl")
design.readDb(os.environ["ECO_START"])
block = design.getBlock()
db = design.getDb()

start_insts = {inst.getName() for inst in block.getInsts()}
start_status = {inst.getName(): inst.getPlacementStatus() for inst in block.getInsts()}


def layout_name(name):
    """The database escapes brackets and dividers inside a cell's own name."""
    prefix, _, own = name.partition("/")
    return prefix + "/" + own.replace("[", "\\[").replace("]", "\\]").replace("/", "\\/")


def find_inst(name):
    inst = block.findInst(layout_name(name))
    if inst is None:
        fail(f"no instance {name} in the start database")
    return inst


def output_net(name, pin):
    iterm = find_inst(name).findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{name}/{pin} drives no net")
    return iterm.getNet()


# nets and cells of the patch
touched = set()
port_targets = {}
for rewire in plan["rewires"]:
    if rewire["kind"] == "port" and "new" in rewire["source"]:
        net = output_net(rewire["old_driver"], rewire["old_driver_pin"])
        port_targets[rewire["source"]["new"]] = net

# a new cone's output drives the port's net itself
created_nets = {}
for name in plan["nets"]:
    if name in port_targets:
        continue
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    created_nets[name] = odb.dbNet_create(block, name)


def net_of(reference):
    if "new" in reference:
        name = reference["new"]
        if name in port_targets:
            return port_targets[name]
        if name not in created_nets:
            fail(f"plan names net {name} but does not create it")
        return created_nets[name]
    # the first released signal whose driver the layout still has
    for candidate in reference.get("released", []):
        if "driver" in candidate:
            inst = block.findInst(layout_name(candidate["driver"]))
            if inst is None:
                note(f"released driver {candidate['driver']} is not in the layout")
                continue
            iterm = inst.findITerm(candidate["pin"])
            if iterm is not None and iterm.getNet() is not None:
                return iterm.getNet()
        elif "port" in candidate:
            note(f"released port {candidate['port']} is not looked up in the layout")
    fail(f"plan reference {reference} is not in the layout")


new_insts = []
for cell in plan["cells"]:
    master = db.findMaster(cell["master"])
    if master is None:
        fail(f"no master {cell['master']}")
    if block.findInst(cell["name"]) is not None:
        fail(f"instance {cell['name']} exists already")
    inst = odb.dbInst_create(block, master, cell["name"])
    new_insts.append(inst)
    for pin, reference in cell["pins"].items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{cell['master']} has no pin {pin}")
        net = net_of(reference)
        iterm.connect(net)
        touched.add(net.getName())
    note(f"added {cell['name']} {cell['master']}")

# endpoints
old_drivers = []
for rewire in plan["rewires"]:
    if rewire["kind"] == "port":
        driver = find_inst(rewire["old_driver"])
        iterm = driver.findITerm(rewire["old_driver_pin"])
        net = iterm.getNet()
        if "new" not in rewire["source"]:
            fail(f"port {rewire['endpoint']} takes an existing signal, which this script does not move")
        iterm.disconnect()
        old_drivers.append(driver)
        touched.add(net.getName())
        note(f"endpoint {rewire['endpoint']}: net {net.getName()} now driven by the patch, {driver.getName()} disconnected")
    else:
        register = find_inst(rewire["endpoint"])
        iterm = register.findITerm(rewire["pin"])
        if iterm.getNet() is not None:
            touched.add(iterm.getNet().getName())
            iterm.disconnect()
        net = net_of(rewire["source"])
        iterm.connect(net)
        touched.add(net.getName())
        note(f"endpoint {rewire['endpoint']}/{rewire['pin']}: now on {net.getName()}")

# sweep the cells that drive nothing, from the old drivers back
prefix = plan["instance"] + "/"
removed = []
work = list(old_drivers)
while work:
    inst = work.pop()
    if inst.getName() not in start_insts or not inst.getName().startswith(prefix):
        continue
    if inst.getMaster().isSequential() or inst.getMaster().isBlock():
        continue
    loads = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None:
            loads += sum(1 for other in net.getITerms() if other.getInst() != inst) + len(net.getBTerms())
    if loads:
        continue
    inputs = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isInputSignal():
            inputs.append(net)
        touched.add(net.getName())
        iterm.disconnect()
        if iterm.isOutputSignal():
            removed_net = net.getName()
            if net.getITerms() or net.getBTerms():
                fail(f"net {removed_net} still has pins after its driver went")
    removed.append((inst.getName(), inst.getMaster().getName()))
    odb.dbInst_destroy(inst)
    for net in inputs:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                work.append(iterm.getInst())
for name, master in removed:
    note(f"removed {name} {master}")

# nets left with no pins go, and the rest of the touched nets lose their wires
route_nets = []
removed_nets = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    if not net.getITerms() and not net.getBTerms():
        note(f"removed net {name}")
        removed_nets.append(name)
        odb.dbNet_destroy(net)
        continue
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        fail(f"supply or special net {name} is touched")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    route_nets.append(name)

# Placement. Each new cell goes to the free site nearest the middle of the
# cells it connects to whose footprint no held wire crosses on M1, V1 or
# M2: a new cell under another net's wire could not be reached without
# moving that wire. The fillers are taken out first and put back after.
start_def = os.environ["ECO_START_DEF"]
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def_routes import read_routes, shapes_of

fillers = [inst for inst in block.getInsts() if inst.getName().startswith("FILLER_")]
filler_before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()) for inst in fillers}
for inst in fillers:
    odb.dbInst_destroy(inst)

targets = {}
for inst in new_insts:
    xs, ys = [], []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            other_inst = other.getInst()
            if other_inst.getName() in start_insts:
                box = other_inst.getBBox()
                xs.append((box.xMin() + box.xMax()) // 2)
                ys.append((box.yMin() + box.yMax()) // 2)
    if not xs:
        fail(f"{inst.getName()} has no placed neighbour")
    targets[inst.getName()] = (sum(xs) // len(xs), sum(ys) // len(ys))

reach = int(float(os.environ.get("ECO_PLACE_REACH_UM", "10")) * block.getDbUnitsPerMicron())
area = (min(x for x, _ in targets.values()) - reach, min(y for _, y in targets.values()) - reach,
        max(x for x, _ in targets.values()) + reach, max(y for _, y in targets.values()) + reach)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


# held wires near the targets, from the start database's DEF
db_tech = db.getTech()
held_layers = {"M1", "V1", "M2"}
held_names = [net.getName() for net in block.getNets()
              if net.getWire() is not None and net.getName() not in touched and not net.isSpecial()]
routes, rules = read_routes(start_def, held_names)
held = []
for name in held_names:
    rects, vias = shapes_of(db_tech, block, block.findNet(name), routes[name], rules[name])
    for layer, x1, y1, x2, y2 in rects:
        if layer.getName() in held_layers and overlaps((x1, y1, x2, y2), area):
            held.append((x1, y1, x2, y2))
    for via, x, y in vias:
        for box in via.getBoxes():
            layer = box.getTechLayer()
            shape = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            if layer is not None and layer.getName() in held_layers and overlaps(shape, area):
                held.append(shape)
note(f"{len(held)} held M1, V1 and M2 shapes near the new cells")

# shapes in bins of a micron, for the site search
BIN = 1000


def binned(shapes):
    bins = {}
    for shape in shapes:
        for bx in range(shape[0] // BIN, shape[2] // BIN + 1):
            for by in range(shape[1] // BIN, shape[3] // BIN + 1):
                bins.setdefault((bx, by), []).append(shape)
    return bins


def hits(bins, box):
    found = set()
    for bx in range(box[0] // BIN, box[2] // BIN + 1):
        for by in range(box[1] // BIN, box[3] // BIN + 1):
            for shape in bins.get((bx, by), ()):
                if overlaps(box, shape):
                    found.add(shape)
    return found


held_bins = binned(held)

# free sites of the rows near the targets
taken = []
for inst in block.getInsts():
    if inst in new_insts:
        continue
    box = inst.getBBox()
    shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if overlaps(shape, area):
        taken.append(shape)
for blockage in block.getBlockages():
    box = blockage.getBBox()
    taken.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
taken_bins = binned(taken)

rows = [row for row in block.getRows() if overlaps(
    (row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(), row.getBBox().yMax()), area)]
for inst in sorted(new_insts, key=lambda i: i.getName()):
    tx, ty = targets[inst.getName()]
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    best = None
    for row in rows:
        box = row.getBBox()
        if box.yMax() - box.yMin() != height:
            continue
        site = row.getSite().getWidth()
        origin_x, origin_y = row.getOrigin()
        first = max(0, (area[0] - origin_x) // site)
        last = min(row.getSiteCount(), (area[2] - origin_x) // site)
        for index in range(first, last):
            x = origin_x + index * site
            footprint = (x, origin_y, x + width, origin_y + height)
            if footprint[2] > box.xMax():
                break
            if hits(taken_bins, footprint):
                continue
            # a track's margin round the footprint, for the router's pin access
            margin = 36
            wider = (footprint[0] - margin, footprint[1], footprint[2] + margin, footprint[3])
            crossings = len(hits(held_bins, wider))
            distance = abs(x + width // 2 - tx) + abs(origin_y + height // 2 - ty)
            key = (crossings, distance)
            if best is None or key < best[0]:
                best = (key, x, origin_y, row.getOrient(), footprint)
    if best is None:
        fail(f"no free site for {inst.getName()}")
    (crossings, distance), x, y, orient, footprint = best
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    for bx in range(footprint[0] // BIN, footprint[2] // BIN + 1):
        for by in range(footprint[1] // BIN, footprint[3] // BIN + 1):
            taken_bins.setdefault((bx, by), []).append(footprint)
    note(f"placed {inst.getName()} at ({x / 1000:.3f}, {y / 1000:.3f}) um, {distance / 1000:.3f} um from its target, "
         f"{crossings} held shapes over it")

design.evalTclString("filler_placement $::env(FILL_CELLS)")
design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")

filler_after = {inst.getName(): (inst.getMaster().getName(), inst.getLocation())
                for inst in block.getInsts() if inst.getName().startswith("FILLER_")}
filler_removed = sorted(n for n in filler_before if filler_after.get(n) != filler_before[n])
filler_added = sorted(n for n in filler_after if filler_before.get(n) != filler_after[n])

for name in filler_removed:
    note(f"filler removed {name} {filler_before[name][0]}")
for name in filler_added:
    note(f"filler added {name} {filler_after[name][0]}")

with open(os.path.join(out_dir, "nets.txt"), "w") as stream:
    stream.write("\n".join(route_nets) + "\n")
with open(os.path.join(out_dir, "removed_nets.txt"), "w") as stream:
    stream.write("".join(name + "\n" for name in removed_nets))
note(f"summary: {len(new_insts)} cells added, {len(removed)} removed, "
     f"{len(filler_removed)} fillers removed and {len(filler_added)} added, {len(route_nets)} nets to route")

design.writeDb(os.path.join(out_dir, "placed.odb"))
design.evalTclString(f"write_def {os.path.join(out_dir, 'placed.def')}")
