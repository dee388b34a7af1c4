#!/usr/bin/env python3
"""Redraw the OBS of a block's LEF abstract as an L: the die less its top-right notch."""
import argparse
import re
import sys
from decimal import Decimal


def microns(value, dbu):
    return format((Decimal(value) / dbu).normalize(), "f")


parser = argparse.ArgumentParser()
parser.add_argument("--dbu", type=int, required=True)
parser.add_argument("--die", type=int, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--notch", type=int, nargs=2, required=True, metavar=("X", "Y"))
parser.add_argument("--layers", nargs="+", required=True, help="routing and cut layers of the technology")
parser.add_argument("lef_in")
parser.add_argument("lef_out")
args = parser.parse_args()

x1, y1, x2, y2 = args.die
notch_x, notch_y = args.notch
if not (x1 < notch_x < x2 and y1 < notch_y < y2):
    sys.exit(f"lef_outline: notch corner {notch_x} {notch_y} is not inside the die {args.die}")

with open(args.lef_in) as source:
    lines = source.read().splitlines()

# macro, SIZE and OBS lines
macro_start = next((i for i, line in enumerate(lines) if re.match(r"\s*MACRO\s+\S+", line)), None)
if macro_start is None:
    sys.exit(f"lef_outline: no MACRO in {args.lef_in}")
macro = lines[macro_start].split()[1]
macro_end = next((i for i in range(macro_start, len(lines)) if lines[i].split() == ["END", macro]), None)
size_line = next((i for i in range(macro_start, len(lines)) if lines[i].split()[:1] == ["SIZE"]), None)
if macro_end is None or size_line is None:
    sys.exit(f"lef_outline: macro {macro} in {args.lef_in} has no SIZE or no END")

size = lines[size_line].split()
if len(size) < 4 or Decimal(size[1]) * args.dbu != x2 - x1 or Decimal(size[3]) * args.dbu != y2 - y1:
    sys.exit(f"lef_outline: {lines[size_line].strip()} does not match the die {args.die}")

obs_start = next((i for i in range(macro_start, macro_end) if lines[i].strip() == "OBS"), None)
if obs_start is None:
    obs_start = obs_end = macro_end
    old_layers = []
else:
    obs_end = next((i for i in range(obs_start, macro_end) if lines[i].strip() == "END"), None)
    if obs_end is None:
        sys.exit(f"lef_outline: OBS of {macro} has no END")
    obs_end += 1
    old_layers = [line.split()[1] for line in lines[obs_start:obs_end] if line.split()[:1] == ["LAYER"]]

# new OBS
# The implant layers are left out. The chip never routes on them, and none
# of its own cells sit over the block.
outline = [(x1, y1, x2, notch_y), (x1, notch_y, notch_x, y2)]
kept = [layer for layer in old_layers if layer in args.layers]
dropped = [layer for layer in old_layers if layer not in args.layers]
if not kept:
    sys.exit(f"lef_outline: OBS of {macro} has none of the layers {' '.join(args.layers)}")
obs = ["  OBS"]
for layer in kept:
    obs.append(f"    LAYER {layer} ;")
    for box in outline:
        obs.append("      RECT " + " ".join(microns(value, args.dbu) for value in box) + " ;")
obs.append("  END")

notch = " ".join(microns(value, args.dbu) for value in (notch_x, notch_y, x2, y2))
comment = [
    "  # SIZE is the bounding box of an L. The notch at the top right,",
    f"  # RECT {notch}, holds nothing of this block on any layer.",
]

lines = lines[:size_line + 1] + comment + lines[size_line + 1:obs_start] + obs + lines[obs_end:]
with open(args.lef_out, "w") as target:
    target.write("\n".join(lines) + "\n")
print(f"lef_outline: {macro} OBS drawn as the L on {' '.join(kept)}, notch {notch}")
if dropped:
    print(f"lef_outline: OBS left out on {' '.join(dropped)}")
