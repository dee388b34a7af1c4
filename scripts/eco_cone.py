#!/usr/bin/env python3
"""Functional ECO patch: the changed cones of a resynthesized netlist.

Compares the released and the resynthesized netlists (hierarchical Yosys
output) module by module. Every module but the changed one must be equal.
Synthesis maps the changed module afresh, so its cones are compared by
function, not by structure: both are simulated on the same random values of
the registers' outputs and the input ports, and each output port or
register input whose values differ is an endpoint of the patch. Its new
cone is copied from the resynthesized netlist, down to the signals that the
released netlist already has with the same values. The equivalence check of
the sign-off then proves the patched layout against the resynthesized
netlist, so a chance match here cannot pass unseen.
The plan is written as JSON for scripts/eco_apply.py.
"""

import argparse
import hashlib
import json
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\S+(?: )?)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$")


def fail(message):
    print(f"eco_cone: {message}", file=sys.stderr)
    sys.exit(1)


def name_of(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_modules(path):
    """Modules of a Yosys netlist, each as its text without attributes."""
    modules = {}
    current = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                current = name_of(line.split()[1].split("(")[0])
                lines = []
            elif line.startswith("endmodule"):
                modules[current] = lines
                current = None
            elif current is not None and not line.lstrip().startswith("(*"):
                lines.append(line.rstrip("\n"))
    return modules


class Module:
    """Cells, drivers and ports of one flat module of standard cells."""

    def __init__(self, lines, outputs_of):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        cell = None
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("input ") or stripped.startswith("output "):
                kind, rest = stripped.split(" ", 1)
                width = re.match(r"\[(\d+):(\d+)\]\s*(.+);", rest)
                if width:
                    high, low, name = int(width.group(1)), int(width.group(2)), name_of(width.group(3))
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                else:
                    bits = [name_of(rest.rstrip(";"))]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if cell is not None:
                match = PIN.match(line)
                if match:
                    cell["pins"][match.group(1)] = name_of(match.group(2))
                elif stripped == ");":
                    cell = None
                else:
                    fail(f"cannot read cell line: {line}")
                continue
            match = ASSIGN.match(line)
            if match:
                self.alias[name_of(match.group(1))] = name_of(match.group(2))
                continue
            match = CELL.match(line)
            if match and not stripped.startswith("wire ") and not stripped.startswith("module"):
                name = name_of(match.group(2))
                cell = {"master": match.group(1), "pins": {}}
                self.cells[name] = cell
                continue
            if stripped.startswith("wire ") or stripped == "" or stripped.startswith("module"):
                continue
            fail(f"cannot read line: {line}")
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if pin in outputs_of(cell["master"]):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.signature_cache = {}
        self.label = {}

    def is_register(self, cell):
        return cell["master"].startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                fail(f"alias loop at {net}")
        return net

    def signature(self, net):
        """Structural hash of a net's fan-in cone, leaves by name."""
        net = self.resolve(net)
        if net in self.signature_cache:
            return self.signature_cache[net]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            text = f"const {net}"
        elif net in self.driver:
            name, pin = self.driver[net]
            cell = self.cells[name]
            if self.is_register(cell):
                text = f"reg {self.label.get(name, name)}.{pin}"
            else:
                parts = [cell["master"], pin]
                for input_pin in sorted(cell["pins"]):
                    if input_pin != pin:
                        parts.append(f"{input_pin}={self.signature(cell['pins'][input_pin])}")
                text = "(" + " ".join(parts) + ")"
        elif net in self.inputs:
            text = f"port {net}"
        else:
            fail(f"net {net} has no driver")
        digest = hashlib.sha256(text.encode()).hexdigest()[:24]
        self.signature_cache[net] = digest
        return digest


def read_liberty(paths):
    """Output pins of every cell, with their functions where given."""
    import gzip
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output\"?\s*;", line):
                    cells[cell].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if cell and pin and match:
                    cells[cell][pin] = match.group(1)
    return cells


def compile_function(text, mask):
    """A Liberty function as a Python function of a pin-value dict."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\w\s()~&|^]", expression):
        fail(f"cannot read function {text}")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    code = compile(f"({expression}) & mask", text, "eval")
    return lambda v: eval(code, {}, {"v": v, "mask": mask})


def simulate(module, functions, patterns, seed):
    """Values of every net on random leaf values, as integers of patterns bits."""
    import random
    mask = (1 << patterns) - 1
    values = {}

    def leaf(label):
        generator = random.Random(f"{seed}:{label}")
        return generator.getrandbits(patterns)

    def value(net):
        net = module.resolve(net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = module.resolve(stack[-1])
            if current in values:
                stack.pop()
                continue
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", current):
                values[current] = mask if int(current.split("'")[1][1:], 16 if "'h" in current else 2) else 0
                stack.pop()
                continue
            if current in module.driver:
                name, pin = module.driver[current]
                cell = module.cells[name]
                if module.is_register(cell):
                    values[current] = leaf(f"reg {module.label.get(name, name)}.{pin}")
                    stack.pop()
                    continue
                inputs = {p: module.resolve(n) for p, n in cell["pins"].items() if p != pin}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                function = functions.get((cell["master"], pin))
                if function is None:
                    fail(f"no function for {cell['master']}.{pin}")
                values[current] = function({p: values[n] for p, n in inputs.items()})
                stack.pop()
                continue
            if current in module.inputs:
                values[current] = leaf(f"port {current}")
                stack.pop()
                continue
            fail(f"net {current} has no driver")
        return values[net]

    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--module", required=True, help="synthesized name of the changed module")
    parser.add_argument("--instance", required=True, help="its instance path in the layout")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    mask = (1 << args.patterns) - 1
    functions = {}
    for cell, pins in library.items():
        for pin, text in pins.items():
            if text is not None:
                functions[(cell, pin)] = compile_function(text, mask)

    def outputs_of(master):
        if master not in library:
            fail(f"no Liberty cell {master}")
        return set(library[master])

    released = read_modules(args.released)
    patched = read_modules(args.patched)
    if set(released) != set(patched):
        fail("the two netlists have different modules")
    changed = [name for name in released if released[name] != patched[name]]
    if changed != [args.module]:
        fail(f"modules that differ: {changed}, expected only {args.module}")

    old = Module(released[args.module], outputs_of)
    new = Module(patched[args.module], outputs_of)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        fail("the changed module's ports differ")

    # Registers pair up by name. One that synthesis named itself pairs with
    # the released register on the same output net, since wire numbers
    # stayed where cell numbers moved.
    old_registers = {name for name, cell in old.cells.items() if old.is_register(cell)}
    new_registers = {name for name, cell in new.cells.items() if new.is_register(cell)}
    for name in sorted(new_registers - old_registers):
        outputs_here = {(pin, net) for pin, net in new.cells[name]["pins"].items()
                        if pin in outputs_of(new.cells[name]["master"])}
        partners = [other for other in old_registers - new_registers
                    if {(pin, net) for pin, net in old.cells[other]["pins"].items()
                        if pin in outputs_of(old.cells[other]["master"])} == outputs_here]
        if len(partners) != 1:
            fail(f"register {name} has no single partner in the released netlist")
        new.label[name] = partners[0]
        print(f"eco_cone: register {name} of the new netlist is {partners[0]} of the released one")
    if {new.label.get(name, name) for name in new_registers} != old_registers:
        fail("the registers of the two netlists do not pair up")
    new_name = {new.label.get(name, name): name for name in new_registers}

    # endpoints: output ports, and every input of a register
    endpoints = [("port", port, None) for port in sorted(new.outputs)]
    for name in sorted(old_registers):
        cell = old.cells[name]
        if cell["master"] != new.cells[new_name[name]]["master"]:
            fail(f"register {name} changed its cell")
        for pin in sorted(cell["pins"]):
            if pin not in outputs_of(cell["master"]):
                endpoints.append(("register", name, pin))

    def endpoint_net(module, endpoint):
        kind, name, pin = endpoint
        if kind == "port":
            return name
        if module is new:
            name = new_name[name]
        return module.cells[name]["pins"][pin]

    old_value = simulate(old, functions, args.patterns, "eco")
    new_value = simulate(new, functions, args.patterns, "eco")
    changed_endpoints = [e for e in endpoints
                         if old_value(endpoint_net(old, e)) != new_value(endpoint_net(new, e))]
    if not changed_endpoints:
        fail("no endpoint changed")

    # released signals by value, driven cells first and ports after
    existing = {}
    for net in sorted(old.driver) + sorted(old.inputs):
        existing.setdefault(old_value(net), []).append(net)

    instance = args.instance
    new_cells = {}
    new_nets = set()

    def reference(net, top=False):
        """Where the layout has a signal: released nets, or a new one."""
        net = new.resolve(net)
        matches = [] if top else existing.get(new_value(net), [])
        if matches:
            candidates = []
            for old_net in matches[:8]:
                if old_net in old.driver:
                    name, pin = old.driver[old_net]
                    candidates.append({"driver": f"{instance}/{name}", "pin": pin})
                else:
                    candidates.append({"port": old_net})
            return {"released": candidates}
        if net not in new.driver:
            fail(f"new signal {net} has no driver")
        name, pin = new.driver[net]
        cell = new.cells[name]
        if new.is_register(cell):
            fail(f"register output {name}.{pin} has no match in the released netlist")
        if name not in new_cells:
            new_cells[name] = None
            connections = {}
            for cell_pin, cell_net in sorted(cell["pins"].items()):
                if cell_pin in outputs_of(cell["master"]):
                    connections[cell_pin] = {"new": f"{instance}/{args.prefix}{name_of(cell_net)}"}
                    new_nets.add(f"{instance}/{args.prefix}{name_of(cell_net)}")
                else:
                    connections[cell_pin] = reference(cell_net)
            new_cells[name] = {"name": f"{instance}/{args.prefix}{name}", "master": cell["master"],
                               "pins": connections}
        return {"new": f"{instance}/{args.prefix}{net}"}

    rewires = []
    for endpoint in changed_endpoints:
        kind, name, pin = endpoint
        old_net = old.resolve(endpoint_net(old, endpoint))
        entry = {"kind": kind, "endpoint": name if kind == "port" else f"{instance}/{name}",
                 "pin": pin, "source": reference(endpoint_net(new, endpoint), top=True)}
        if kind == "port":
            if old_net not in old.driver:
                fail(f"port {name} has no driving cell in the released netlist")
            driver, driver_pin = old.driver[old_net]
            entry["old_driver"] = f"{instance}/{driver}"
            entry["old_driver_pin"] = driver_pin
        rewires.append(entry)

    plan = {
        "module": args.module,
        "instance": instance,
        "patterns": args.patterns,
        "endpoints": [{"kind": k, "name": n, "pin": p} for k, n, p in changed_endpoints],
        "cells": [new_cells[name] for name in sorted(new_cells)],
        "nets": sorted(new_nets),
        "rewires": rewires,
    }
    with open(args.plan, "w") as stream:
        json.dump(plan, stream, indent=1)
    print(f"eco_cone: {len(endpoints)} endpoints compared on {args.patterns} random patterns, "
          f"{len(changed_endpoints)} changed, {len(new_cells)} new cells, {len(new_nets)} new nets; "
          f"plan in {args.plan}")
    for endpoint in changed_endpoints:
        print(f"eco_cone: endpoint {endpoint[0]} {endpoint[1]}{'.' + endpoint[2] if endpoint[2] else ''}")
    for cell in plan["cells"]:
        print(f"eco_cone: new cell {cell['name']} {cell['master']}")


if __name__ == "__main__":
    main()
