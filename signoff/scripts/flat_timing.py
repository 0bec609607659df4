#!/usr/bin/env python3
"""Flat timing of the top across the hierarchy: slack, clock insertion and skew."""

import argparse
import re
import sys
from pathlib import Path

# Clock targets through both levels, in ps at the slow corner
INSERTION_PS = 650.0
SKEW_PS = 120.0
KEY = "mactx_top/flat_timing"

NUMBER = r"(-?\d+(?:\.\d+)?)"


class Unreadable(Exception):
    pass


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_report(path, corner):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    head = re.match(rf"flat timing of mactx_top, corner (\w+), (\d+) slices", text)
    if not head or head[1] != corner:
        raise Unreadable(f"{path} is not a flat timing report of corner {corner}")
    if int(head[2]) != 8:
        raise Unreadable(f"{path} holds {head[2]} slices, not 8")
    figures = {}
    for name, pattern in (("setup", rf"^worst slack max {NUMBER}$"), ("hold", rf"^worst slack min {NUMBER}$")):
        found = re.search(pattern, text, re.M)
        if not found:
            raise Unreadable(f"{path} has no '{name}' slack line")
        figures[name] = float(found[1])

    # Latency table of clk without derates: the earliest and the latest arrival at a
    # register clock pin
    if "clock latency without derates" not in text:
        raise Unreadable(f"{path} has no latency section without derates")
    table = re.search(r"^clock latency without derates\n.*?^Clock clk\n(.*?)^\s*" + NUMBER + r"\s+" + NUMBER + r"\s+latency\s*\n\s*" + NUMBER + r"\s+skew",
                      text, re.M | re.S)
    if not table:
        raise Unreadable(f"{path} has no latency table for clk")
    figures["latency_min"] = float(table[2])
    figures["latency_max"] = float(table[3])
    figures["spread"] = float(table[4])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow", type=Path, help="report at the slow corner")
    parser.add_argument("fast", type=Path, help="report at the fast corner")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    try:
        slow = read_report(args.slow, "SS")
        fast = read_report(args.fast, "FF")
    except Unreadable as error:
        print(f"flat timing: {error}")
        return 2

    checks = [
        ("setup at SS", slow["setup"], slow["setup"] >= 0.0, "at least 0"),
        ("hold at FF", fast["hold"], fast["hold"] >= 0.0, "at least 0"),
        ("hold at SS", slow["hold"], slow["hold"] >= 0.0, "at least 0"),
        ("clk insertion at SS", slow["latency_max"], slow["latency_max"] <= INSERTION_PS, f"at most {INSERTION_PS:.0f}"),
        ("clk skew at SS", slow["spread"], slow["spread"] <= SKEW_PS, f"at most {SKEW_PS:.0f}"),
        ("clk skew at FF", fast["spread"], fast["spread"] <= SKEW_PS, f"at most {SKEW_PS:.0f}"),
    ]
    missed = False
    for name, value, met, target in checks:
        print(f"flat timing: {name} {value:.1f} ps ({target}): {'met' if met else 'MISSED'}")
        missed = missed or not met

    listed = KEY in pending_keys(args.pending)
    if missed and listed:
        print(f"flat timing: open, listed as {KEY}")
        return 0
    if not missed and listed:
        print(f"flat timing: {KEY} is listed in {args.pending} but every target is met; remove the row")
        return 1
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
