#!/usr/bin/env python3
"""Size of a functional ECO, from its edit and route steps.

Reads the edit step's log (edit.txt), its lists of routed and removed nets,
the route step's wires (wires.json) and the start DEF, and prints the cells
added and removed, the fillers replaced, and for the rerouted nets the wire
length and via count on each layer before and after.
"""

import argparse
import json
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def_routes import read_routes


def lengths(elements):
    """Wire length (um) and vias of one net's routing, by layer."""
    wire = Counter()
    vias = Counter()
    for layer, items, _ in elements:
        previous = None
        for item in items:
            if item[0] == "point":
                if previous is not None:
                    wire[layer] += (abs(item[1] - previous[0]) + abs(item[2] - previous[1])) / 1000.0
                previous = (item[1], item[2])
            elif item[0] == "via":
                vias[item[1]] += 1
    return wire, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_dir")
    parser.add_argument("start_def")
    args = parser.parse_args()

    edit = open(os.path.join(args.eco_dir, "edit", "edit.txt")).read().splitlines()
    added = [line.split()[1:] for line in edit if line.startswith("added ")]
    removed = [line.split()[1:] for line in edit if line.startswith("removed ") and not line.startswith("removed net")]
    fillers_out = [line for line in edit if line.startswith("filler removed")]
    fillers_in = [line for line in edit if line.startswith("filler added")]
    placed = [line for line in edit if line.startswith("placed ")]
    nets = [line.strip() for line in open(os.path.join(args.eco_dir, "edit", "nets.txt")) if line.strip()]
    removed_nets = [line.strip() for line in open(os.path.join(args.eco_dir, "edit", "removed_nets.txt")) if line.strip()]
    wires = json.load(open(os.path.join(args.eco_dir, "route", "wires.json")))

    print(f"cells added: {len(added)}")
    for name, master in added:
        print(f"  {name} {master}")
    print(f"cells removed: {len(removed)}")
    for name, master in removed:
        print(f"  {name} {master}")
    print(f"fillers: {len(fillers_out)} removed, {len(fillers_in)} added")
    for line in placed:
        print(f"  {line}")

    old_nets = [name for name in nets if name in set(read_routes_names(args.start_def))]
    old_routes, _ = read_routes(args.start_def, old_nets)
    before_wire, before_vias = Counter(), Counter()
    for name in old_nets:
        wire, vias = lengths(old_routes[name])
        before_wire.update(wire)
        before_vias.update(vias)
    after_wire, after_vias = Counter(), Counter()
    for name in nets:
        wire, vias = lengths(wires[name])
        after_wire.update(wire)
        after_vias.update(vias)
    print(f"nets rerouted: {len(nets)} ({len(nets) - len(old_nets)} new), nets removed: {len(removed_nets)}")
    print(f"  {'layer':6} {'before um':>10} {'after um':>10}")
    for layer in sorted(set(before_wire) | set(after_wire)):
        print(f"  {layer:6} {before_wire[layer]:10.2f} {after_wire[layer]:10.2f}")
    print(f"  {'vias':6} {'before':>10} {'after':>10}")
    for via in sorted(set(before_vias) | set(after_vias)):
        print(f"  {via:6} {before_vias[via]:10d} {after_vias[via]:10d}")


def read_routes_names(path):
    names = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside and line.lstrip().startswith("- "):
                names.append(line.split()[1])
    return names


if __name__ == "__main__":
    main()
