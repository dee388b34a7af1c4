#!/usr/bin/env python3
"""Every net that the ECO did not list keeps its pins and wires.

Compares the NETS section of the start DEF with the patched one, net by
net: a net that is not in the list of changed nets must have the same
statement, connections and routing alike, and no net may appear or go
unless listed as routed or removed. The supply nets' routing (SPECIALNETS, without their
connection lists) must be equal too. Prints PASS or FAIL lines.
"""

import argparse
import re
import sys


def statements(path, section):
    """Each statement of a DEF section, by net name."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lines = [stripped]
            else:
                lines.append(stripped)
            if stripped.endswith(";"):
                if name in nets:
                    raise ValueError(f"{path}: net {name} twice")
                nets[name] = " ".join(lines)
                name = None
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("listed", help="nets that the ECO routed")
    parser.add_argument("removed", help="nets that the ECO removed")
    args = parser.parse_args()

    listed = {line.strip() for line in open(args.listed) if line.strip()}
    removed = {line.strip() for line in open(args.removed) if line.strip()}
    start = statements(args.start, "NETS")
    patched = statements(args.patched, "NETS")
    failures = []
    for name in sorted(set(start) | set(patched)):
        if name in listed:
            continue
        if name in removed:
            if name in patched:
                failures.append(f"net {name} was to go but is still there")
            continue
        if name not in patched:
            failures.append(f"net {name} is gone")
        elif name not in start:
            failures.append(f"net {name} is new")
        elif start[name] != patched[name]:
            failures.append(f"net {name} changed")
    kept = len(set(start) - listed - removed)

    # supply routing, without the connection lists
    def routing(text):
        return re.sub(r"^- \S+( \( [^)]* \))*", "", text)

    start_supply = statements(args.start, "SPECIALNETS")
    patched_supply = statements(args.patched, "SPECIALNETS")
    for name in sorted(set(start_supply) | set(patched_supply)):
        if routing(start_supply.get(name, "")) != routing(patched_supply.get(name, "")):
            failures.append(f"supply net {name} routing changed")

    for failure in failures[:20]:
        print(f"FAIL wires: {failure}")
    if failures:
        print(f"FAIL wires: {len(failures)} nets differ outside the {len(listed)} listed")
        sys.exit(1)
    print(f"PASS wires: {kept} unlisted nets and {len(start_supply)} supply nets keep their pins and wires; "
          f"{len(listed)} listed nets rerouted, {len(removed)} removed")


if __name__ == "__main__":
    main()
