#!/usr/bin/env python3
"""Idle power ratio of a block, from the router's power reports of a full-load and an idle window."""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ("internal", "switching", "leakage", "total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})(?:\s+{NUMBER}%)?\s*$")


class Unreadable(Exception):
    pass


def read_report(path):
    """Rows of a power report by group, in watts, with the Total row last."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    header = [number for number, line in enumerate(lines)
              if all(word in line for word in ("Group", "Internal", "Switching", "Leakage", "Total"))]
    if len(header) != 1:
        raise Unreadable(f"{path}: no power table, or more than one")
    if "(Watts)" not in " ".join(lines[header[0]:header[0] + 2]):
        raise Unreadable(f"{path}: the table is not in watts")

    groups = {}
    for line in lines[header[0] + 2:]:
        if not line.strip() or line.lstrip().startswith("-"):
            continue
        match = ROW.match(line)
        if match:
            groups[match[1]] = dict(zip(COLUMNS, (float(value) for value in match.groups()[1:])))
            if match[1] == "Total":
                break
        elif not re.fullmatch(rf"(\s+{NUMBER}%)+\s*", line):
            raise Unreadable(f"{path}: can't read the line '{line.strip()}'")
    if "Total" not in groups:
        raise Unreadable(f"{path}: no Total row")
    if len(groups) < 2:
        raise Unreadable(f"{path}: no group rows above the Total row")

    # Each row must add up, and the groups to the total, to within the report's rounding
    total = groups["Total"]
    for name, row in groups.items():
        parts = row["internal"] + row["switching"] + row["leakage"]
        if abs(parts - row["total"]) > 0.01 * row["total"] + 1e-12:
            raise Unreadable(f"{path}: the {name} row does not add up")
    summed = sum(row["total"] for name, row in groups.items() if name != "Total")
    if abs(summed - total["total"]) > 0.01 * total["total"] + 1e-12:
        raise Unreadable(f"{path}: the groups add up to {summed:.4e} W, the Total row says {total['total']:.4e} W")
    if total["total"] <= 0:
        raise Unreadable(f"{path}: total power is {total['total']} W")
    return groups


def describe(label, groups):
    total = groups["Total"]
    parts = ", ".join(f"{column} {total[column]:.4e}" for column in COLUMNS[:3])
    line = f"idle_power: {label} {total['total']:.4e} W ({parts})"
    if "Macro" in groups:
        line += f", memories {100 * groups['Macro']['total'] / total['total']:.1f}%"
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("full", help="power report of the full-load window")
    parser.add_argument("idle", help="power report of the idle window")
    parser.add_argument("--limit", type=float, required=True, help="largest idle power, in percent of full load")
    parser.add_argument("--estimate", metavar="REASON", help="marks the figures as an estimate, for this reason")
    args = parser.parse_args()

    try:
        full = read_report(args.full)
        idle = read_report(args.idle)
    except Unreadable as error:
        print(f"idle_power: {error}")
        return 2

    full_watts = full["Total"]["total"]
    idle_watts = idle["Total"]["total"]
    ratio = 100 * idle_watts / full_watts
    print(describe("full load", full))
    print(describe("idle", idle))
    print(f"idle_power: full {full_watts:.4e} W, idle {idle_watts:.4e} W, ratio {ratio:.2f} %")
    if args.estimate:
        print(f"idle_power: an estimate, {args.estimate}")
    if round(ratio, 6) > args.limit:
        print(f"idle_power: FAIL, over the limit of {args.limit:g} %")
        return 1
    print(f"idle_power: PASS, within the limit of {args.limit:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
