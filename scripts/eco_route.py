"""Functional ECO: detailed routing of the changed nets only.

Run by openroad -python in a scratch session of its own. Reads the placed
patch as DEF (ECO_OUT_DIR/placed.def). Every net but those in
ECO_OUT_DIR/nets.txt becomes a special net whose wires and vias are special
shapes, so that the global and detailed routers take them as fixed
obstacles and route only the listed nets. The listed nets' new wires are
written to ECO_OUT_DIR/wires.json for scripts/eco_splice.py.

The routers cannot be told to keep a routed net as it is: a detailed route
of the whole database routes every net again (see the design review).
"""

import json
import os
import sys
import time

import odb
from openroad import Design, Tech

out_dir = os.environ["ECO_OUT_DIR"]
flow_dir = os.environ["FLOW_DIR"]


def note(text):
    print(f"eco_route: {text}", flush=True)


def fail(text):
    note(f"FAIL {text}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow_dir}/settings.tcl")
design.evalTclString(f"source {flow_dir}/final_settings.tcl")
design.evalTclString("read_lef $::env(TECH_LEF)")
design.evalTclString("foreach lef $::env(SC_LEF) { read_lef $lef }")
design.evalTclString("foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }")
design.evalTclString(f"read_def {out_dir}/placed.def")
block = design.getBlock()

route_nets = [line.strip() for line in open(os.path.join(out_dir, "nets.txt")) if line.strip()]
if not route_nets:
    fail("no nets to route")
route_set = set(route_nets)
for name in route_nets:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if net.getWire() is not None:
        fail(f"net {name} still has a wire")

# The routers work inside a window round the listed nets' pins, fenced by
# obstructions on every routing layer. Inside it, every other net's wires
# and vias become special shapes, read from the DEF, so that the routers
# take them as fixed; outside it, their wires are dropped from this scratch
# copy, which nothing writes back.
margin = int(float(os.environ.get("ECO_WINDOW_UM", "12")) * block.getDbUnitsPerMicron())
die = block.getDieArea()
xs, ys = [], []
for name in route_nets:
    for iterm in block.findNet(name).getITerms():
        box = iterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
window = (max(die.xMin(), min(xs) - margin), max(die.yMin(), min(ys) - margin),
          min(die.xMax(), max(xs) + margin), min(die.yMax(), max(ys) + margin))
note(f"window ({window[0] / 1000:.3f}, {window[1] / 1000:.3f}) to ({window[2] / 1000:.3f}, {window[3] / 1000:.3f}) um")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def_routes import read_routes, shapes_of

started = time.time()
db_tech = design.getDb().getTech()
others = [net.getName() for net in block.getNets()
          if net.getName() not in route_set and not net.isSpecial() and net.getWire() is not None]
routes, rules = read_routes(f"{out_dir}/placed.def", others)
note(f"{len(routes)} routed nets read from the DEF, {time.time() - started:.0f} s")


def touches(box):
    return box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]


held = 0
dropped = 0
shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in route_set or net.isSpecial():
        continue
    wire = net.getWire()
    net.setSpecial()
    if wire is None:
        continue
    rects, vias = shapes_of(db_tech, block, net, routes[name], rules[name])
    odb.dbWire_destroy(wire)
    boxes = [r[1:] for r in rects] + [(x, y, x, y) for _, x, y in vias]
    if not any(touches(box) for box in boxes):
        dropped += 1
        continue
    held += 1
    swire = odb.dbSWire_create(net, "FIXED")
    for layer, x1, y1, x2, y2 in rects:
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
    for via, x, y in vias:
        odb.dbSBox_create(swire, via, x, y, "NONE")
    shapes += len(rects) + len(vias)
note(f"{held} nets held as special shapes ({shapes}), {dropped} outside the window dropped, "
     f"{time.time() - started:.0f} s")

# Cells that do not reach into the window go too, so that pin access, which
# the detailed router runs on every cell, has only the window's to do.
gone = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if not touches((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
        odb.dbInst_destroy(inst)
        gone += 1
note(f"{gone} cells outside the window taken out of the scratch copy")

# fence
fence = 0
for layer in db_tech.getLayers():
    if layer.getType() != "ROUTING":
        continue
    for x1, y1, x2, y2 in ((die.xMin(), die.yMin(), window[0], die.yMax()),
                           (window[2], die.yMin(), die.xMax(), die.yMax()),
                           (window[0], die.yMin(), window[2], window[1]),
                           (window[0], window[3], window[2], die.yMax())):
        if x2 > x1 and y2 > y1:
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
            fence += 1
note(f"{fence} fence obstructions")

# global and detailed route of the listed nets, on the flow's layers
design.evalTclString(f"set_thread_count {os.environ.get('ECO_THREADS', '8')}")
design.evalTclString("source flow/route_layers.tcl")
design.evalTclString(f"global_route -congestion_report_file {out_dir}/congestion.rpt -verbose")
if os.path.exists(f"{out_dir}/congestion.rpt") and os.path.getsize(f"{out_dir}/congestion.rpt") > 0:
    fail(f"global route overflow, see {out_dir}/congestion.rpt")
design.evalTclString(f"detailed_route -output_drc {out_dir}/route_drc.rpt -drc_report_iter_step 1 -verbose 1")

# the new wires, read back from a DEF of this scratch copy
design.evalTclString(f"write_def {out_dir}/scratch_routed.def")
new_routes, new_rules = read_routes(f"{out_dir}/scratch_routed.def", route_nets)
for name in route_nets:
    if not new_routes[name]:
        fail(f"net {name} was not routed")
    if new_rules[name]:
        fail(f"net {name} has a non-default rule, which the splice does not carry")
    rects, vias = shapes_of(db_tech, block, block.findNet(name), new_routes[name], new_rules[name])
    for box in [r[1:] for r in rects] + [(x, y, x, y) for _, x, y in vias]:
        if not (box[0] >= window[0] and box[2] <= window[2] and box[1] >= window[1] and box[3] <= window[3]):
            fail(f"net {name} leaves the window at {box}")
json.dump(new_routes, open(os.path.join(out_dir, "wires.json"), "w"), indent=0)
os.remove(f"{out_dir}/scratch_routed.def")
note(f"{len(new_routes)} nets routed, wires in {out_dir}/wires.json")
