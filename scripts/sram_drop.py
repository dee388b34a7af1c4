#!/usr/bin/env python3
"""Static drop along the SRAM columns, read from the sign-off's voltage maps."""

import argparse
import csv
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SRAM_MASTER = "fakeram_256x64"
SRAM_SIZE_UM = (16.72, 42.0)


def fail(message):
    print(f"FAIL sram-drop: {message}")
    sys.exit(1)


def read_srams(def_path):
    text = def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{def_path} has no UNITS line")
    dbu = int(units.group(1))
    srams = []
    pattern = rf"^\s*- (\S+) {SRAM_MASTER} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
    for name, x, y, orient in re.findall(pattern, text, re.M):
        width, height = SRAM_SIZE_UM if orient in ("N", "S", "FN", "FS") else SRAM_SIZE_UM[::-1]
        x0, y0 = int(x) / dbu, int(y) / dbu
        srams.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    if len(srams) != 8:
        fail(f"{len(srams)} SRAMs in {def_path}, 8 expected")
    return srams


def column(header, *words):
    for index, name in enumerate(header):
        key = re.split(r"[^a-z0-9]+", name.strip().lower())
        if all(word in key for word in words):
            return index
    fail(f"voltage map has no column with {' '.join(words)} in {header}")


def read_nodes(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2:
        fail(f"{path} holds no nodes")
    header = rows[0]
    x_col, y_col, v_col = column(header, "x"), column(header, "y"), column(header, "voltage")
    nodes = []
    for line, row in enumerate(rows[1:], start=2):
        try:
            nodes.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
        except (ValueError, IndexError):
            fail(f"{path} line {line} cannot be read: {row}")
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off run's folder")
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    args = parser.parse_args()
    if not args.def_path.is_file():
        fail(f"{args.def_path} is missing")
    srams = read_srams(args.def_path)

    # The feeds sit at the rail's own value: the highest VDD node is the
    # supply, and the lowest VSS node is ground.
    maps = {net: read_nodes(args.signoff / "ir" / f"{net}.voltage.csv") for net in ("VDD", "VSS")}
    nominal = max(v for _, _, v in maps["VDD"])
    failures = 0
    for net, ground in (("VDD", False), ("VSS", True)):
        nodes = maps[net]
        supply = min(v for _, _, v in nodes) if ground else nominal
        print(f"{net}: {len(nodes)} nodes, feed {supply:.4f} V")
        columns = {}
        for name, x0, y0, x1, y1 in srams:
            inside = [v for x, y, v in nodes if x0 <= x <= x1 and y0 <= y <= y1]
            if not inside:
                print(f"FAIL sram-drop: no {net} node over {name}")
                failures += 1
                continue
            worst = max(inside) - supply if ground else supply - min(inside)
            columns.setdefault(round(x0, 3), []).append((y0, name, worst, len(inside)))
        for x0, members in sorted(columns.items()):
            print(f"{net} column at x = {x0} um, bottom to top:")
            for y0, name, worst, count in sorted(members):
                print(f"  {name:36s} y = {y0:7.2f} um  {count:6d} nodes  drop {1000 * worst:6.2f} mV"
                      f" ({100 * worst / nominal:.2f}%)")
            worst = max(member[2] for member in members)
            verdict = "PASS" if 100 * worst / nominal <= LIMIT_PCT else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} sram-drop: {net} column at x = {x0} um, worst {1000 * worst:.2f} mV"
                  f" ({100 * worst / nominal:.2f}% of {nominal:.3f} V, limit {LIMIT_PCT}%)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
