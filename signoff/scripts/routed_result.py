#!/usr/bin/env python3
"""The router's own results on a level's final database, against signoff/pending.

Wiring, antenna and DRC figures come from the final stage's report and the router's DRC
report; setup and hold slack come from the timing reports of the final database, each
written in a session with one corner loaded (flow/final_timing.tcl), and the worst over
those reports counts."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def figure(text, pattern, report):
    found = re.search(pattern, text, re.M)
    if not found:
        raise ValueError(f"{report} has no line for {pattern!r}")
    return float(found[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="the final stage's report")
    parser.add_argument("drc", type=Path, help="the router's DRC report of the final database")
    parser.add_argument("timing", type=Path, nargs="+", help="the final database's timing report of each corner")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    try:
        text = args.report.read_text()
        drc_text = args.drc.read_text()
        timing_texts = [(path, path.read_text()) for path in args.timing]
    except OSError as error:
        print(f"routed result: cannot read an input: {error}")
        return 2
    level = re.match(r"(\w+), routed", text)
    if not level:
        print(f"routed result: {args.report} does not name a routed level")
        return 2
    name = level[1]
    setup = []
    hold = []
    try:
        for path, timing in timing_texts:
            corner = re.match(r"(\w+), routed, corner (\w+), extracted$", timing, re.M)
            if not corner or corner[1] != name:
                print(f"routed result: {path} is not a one-corner timing report of {name}")
                return 2
            setup.append((figure(timing, r"^worst slack max (-?\d+(?:\.\d+)?)$", path), corner[2]))
            hold.append((figure(timing, r"^worst slack min (-?\d+(?:\.\d+)?)$", path), corner[2]))
        setup_ps, setup_corner = min(setup)
        hold_ps, hold_corner = min(hold)
        items = [
            ("wiring", "wiring faults", figure(text, r"^wiring faults (\d+)$", args.report), 0),
            ("antenna", "antenna violations", figure(text, r"^antenna violations (\d+)$", args.report), 0),
            ("routed_wns_ps", f"setup WNS (ps, at {setup_corner})", setup_ps, 0),
            ("routed_hold_ps", f"worst hold (ps, at {hold_corner})", hold_ps, 0),
        ]
    except ValueError as error:
        print(f"routed result: {error}")
        return 2
    violations = len(re.findall(r"^violation type:", drc_text, re.M))
    if violations == 0 and drc_text.strip():
        print(f"routed result: {args.drc} is not empty but holds no violation that can be read")
        return 2
    items.append(("route_drc", "router DRC violations", violations, 0))

    listed = pending_keys(args.pending)
    failed = False
    for key, label, value, least in items:
        counts = key not in ("routed_wns_ps", "routed_hold_ps")
        met = value <= least if counts else value >= least
        full = f"{name}/{key}"
        state = "met" if met else ("open, listed as " + full if full in listed else "MISSED")
        print(f"{name}: {label} {value:g}: {state}")
        if not met and full not in listed:
            failed = True
        if met and full in listed:
            print(f"{name}: {full} is listed in {args.pending} but met; remove the row")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
