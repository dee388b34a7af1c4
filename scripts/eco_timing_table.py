#!/usr/bin/env python3
"""Before-and-after table of scripts/eco_timing.tcl's reports.

Reads before_MODE.txt and after_MODE.txt for the func and shift modes in the
given folder and prints, per mode, the worst slack of each check over the
endpoints that the changed nets reach, before and after the ECO, then the
endpoints whose slack fell the most. Fails if a report is missing, holds
an unreadable line or has no endpoint.
"""

import sys
from pathlib import Path

CHECKS = ["setup SS", "hold FF", "hold TT", "hold SS"]


def read(path):
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{path}: cannot read {line}")
        rows[fields[0]] = [None if value == "-" else float(value) for value in fields[1:]]
    if not rows:
        raise ValueError(f"{path}: no endpoint")
    return rows


def worst(rows, column):
    values = [row[column] for row in rows.values() if row[column] is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    folder = Path(sys.argv[1])
    for mode in ("func", "shift"):
        before = read(folder / f"before_{mode}.txt")
        after = read(folder / f"after_{mode}.txt")
        print(f"{mode} mode: {len(before)} endpoints before, {len(after)} after "
              f"({len(set(after) - set(before))} only after, {len(set(before) - set(after))} only before)")
        print(f"  {'check':10} {'before':>8} {'after':>8}   worst slack, ps")
        for column, check in enumerate(CHECKS):
            print(f"  {check:10} {text(worst(before, column)):>8} {text(worst(after, column)):>8}")
        changes = []
        for endpoint in set(before) & set(after):
            for column, check in enumerate(CHECKS):
                old, new = before[endpoint][column], after[endpoint][column]
                if old is not None and new is not None:
                    changes.append((new - old, endpoint, check, old, new))
        changes.sort()
        print("  largest losses:")
        for delta, endpoint, check, old, new in changes[:5]:
            print(f"    {endpoint} {check}: {old:+.1f} to {new:+.1f} ({delta:+.1f})")


if __name__ == "__main__":
    main()
