#!/usr/bin/env python3
"""Per-register hold margins for the detailed-route stage's hold repair.

The detailed-route stage repairs hold on global-route parasitics with one
margin for every endpoint. On a routed layout some endpoints' extracted hold
slack falls far below their global-route slack. This script compares, for
each endpoint that a sign-off run found under a limit, the global-route
slack of the same layout before detailed routing (flow/hold_reference.tcl)
with the sign-off's extracted slack, per corner and mode, and gives each
register the extra hold margin that would have left it at the target:

    extra = max over corners and modes of (target + (global - extracted) - margin)

where margin is the repair's own margin. Registers with no positive extra are
left out. It writes flow/hold_margins.txt (generated; this script is its
generator), one line per register: instance name and extra margin in ps.

Usage: hold_margins.py candidates SIGNOFF_TIMING_DIR OUT [--limit PS]
         writes the endpoints under the limit in any corner and mode, one pin
         per line, for flow/hold_reference.tcl
       hold_margins.py margins SIGNOFF_TIMING_DIR GLOBAL_SLACKS CANDIDATES OUT
  --margin PS (default 10) --target PS (default 5) --limit PS (default 8)
  --source TEXT (names the layout and runs in the header)

CANDIDATES lists the endpoints to read (one pin per line), GLOBAL_SLACKS is
flow/hold_reference.tcl's output for them.

Any line that cannot be read, or an endpoint with no global-route slack,
stops the script.
"""
import argparse
import collections
import sys

CORNERS = {"FF": "fast", "TT": "typical", "SS": "slow"}


def read_signoff(base):
    slack = collections.defaultdict(dict)
    for mode in ("func", "shift"):
        for corner, scene in CORNERS.items():
            path = f"{base}/{mode}/{corner}/sta.tsv"
            count = 0
            with open(path) as f:
                for line in f:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "slack" and fields[1:3] == ["min", "hold"]:
                        if len(fields) < 7:
                            sys.exit(f"hold_margins: cannot read {path}: {line!r}")
                        slack[fields[5]][(mode, scene)] = float(fields[4]) * 1000.0
                        count += 1
            if count == 0:
                sys.exit(f"hold_margins: no hold slacks in {path}")
    return slack


def read_global(path):
    slack = collections.defaultdict(dict)
    with open(path) as f:
        for line in f:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("func", "shift") or fields[1] not in CORNERS.values():
                sys.exit(f"hold_margins: cannot read {path}: {line!r}")
            slack[fields[3]][(fields[0], fields[1])] = float(fields[2])
    return slack


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "candidates":
        parser = argparse.ArgumentParser()
        parser.add_argument("command")
        parser.add_argument("signoff")
        parser.add_argument("out")
        parser.add_argument("--limit", type=float, default=8.0)
        args = parser.parse_args()
        extracted = read_signoff(args.signoff)
        pins = [pin for pin, values in extracted.items() if min(values.values()) < args.limit]
        with open(args.out, "w") as f:
            f.write("".join(pin + "\n" for pin in pins))
        print(f"hold_margins: {len(extracted)} endpoints, {len(pins)} under {args.limit} ps in a corner and mode")
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["margins"])
    parser.add_argument("signoff")
    parser.add_argument("global_slacks")
    parser.add_argument("candidates")
    parser.add_argument("out")
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--target", type=float, default=5.0)
    parser.add_argument("--limit", type=float, default=8.0)
    parser.add_argument("--source", default="", help="a line naming the layout and runs read, for the header")
    args = parser.parse_args()

    extracted = read_signoff(args.signoff)
    routed = read_global(args.global_slacks)
    with open(args.candidates) as f:
        pins = [line.strip() for line in f if line.strip()]
    extra = {}
    rows = 0
    for pin in pins:
        if pin not in extracted:
            sys.exit(f"hold_margins: {pin} is not in the sign-off run")
        worst = None
        for key, value in extracted[pin].items():
            if value >= args.limit:
                continue
            if key not in routed.get(pin, {}):
                sys.exit(f"hold_margins: no global-route slack for {pin} {key}")
            need = args.target + (routed[pin][key] - value) - args.margin
            worst = need if worst is None else max(worst, need)
            rows += 1
        if worst is None or worst <= 0:
            continue
        inst, _, _ = pin.rpartition("/")
        extra[inst] = max(extra.get(inst, 0.0), worst)
    with open(args.out, "w") as f:
        f.write("# Generated by scripts/hold_margins.py: register, extra hold margin (ps)\n")
        f.write(f"# margin {args.margin} ps, target {args.target} ps, limit {args.limit} ps\n")
        if args.source:
            f.write(f"# from {args.source}\n")
        for inst in sorted(extra):
            f.write(f"{inst} {extra[inst]:.1f}\n")
    values = sorted(extra.values())
    print(f"hold_margins: {len(pins)} endpoints read, {rows} corner and mode pairs under {args.limit} ps, "
          f"{len(extra)} registers with an extra margin" +
          (f", median {values[len(values)//2]:.1f} ps, largest {values[-1]:.1f} ps" if values else ""))


if __name__ == "__main__":
    main()
