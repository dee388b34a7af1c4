"""Functional ECO: the changed nets' new wires into the placed patch.

Run by openroad -python. Reads ECO_OUT_DIR/placed.odb and the wires that
scripts/eco_route.py wrote, encodes each listed net's wire as the DEF
reader would, and writes ECO_OUT_DIR/routed.odb. Every other net keeps the
wires of the start database.
"""

import json
import os
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["ECO_OUT_DIR"]


def fail(text):
    print(f"eco_splice: FAIL {text}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(os.path.join(out_dir, "placed.odb"))
block = design.getBlock()
db_tech = design.getDb().getTech()

wires = json.load(open(os.path.join(out_dir, "wires.json")))
route_nets = [line.strip() for line in open(os.path.join(out_dir, "nets.txt")) if line.strip()]
if sorted(wires) != sorted(route_nets):
    fail("the routed nets are not the listed ones")

for name in route_nets:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if net.getWire() is not None:
        fail(f"net {name} has a wire already")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer_name, items, taper in wires[name]:
        layer = db_tech.findLayer(layer_name)
        if layer is None:
            fail(f"no layer {layer_name}")
        if taper:
            fail(f"net {name}: a tapered element on a net without a rule")
        encoder.newPath(layer, "ROUTED")
        for item in items:
            if item[0] == "point":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "via":
                via = db_tech.findVia(item[1])
                if via is None:
                    fail(f"no technology via {item[1]}")
                encoder.addTechVia(via)
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
            else:
                fail(f"net {name}: item {item}")
    encoder.end()

print(f"eco_splice: {len(route_nets)} nets spliced")
design.writeDb(os.path.join(out_dir, "routed.odb"))
