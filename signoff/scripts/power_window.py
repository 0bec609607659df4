#!/usr/bin/env python3
"""Window of a bench run for power, from its FIGURE lines, and a check of the SAIF taken over it."""

import argparse
import re
import sys
from pathlib import Path

FAILURE = re.compile(r"^(MISMATCH|BENCH FAIL|ERROR|%Error)", re.M)


class Unreadable(Exception):
    pass


def window(log, start, end):
    """Start and end of the window in ps, from 'FIGURE NAME ns' lines of a bench log."""
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise Unreadable(f"{log}: {error.strerror}")
    failure = FAILURE.search(text)
    if failure:
        line = text[failure.start():].splitlines()[0]
        raise Unreadable(f"{log}: the bench failed: {line}")
    times = []
    for name in (start, end):
        found = re.findall(rf"^FIGURE {re.escape(name)} (\d+(?:\.\d+)?)\s*$", text, re.M)
        if len(found) != 1:
            raise Unreadable(f"{log}: {len(found)} lines 'FIGURE {name}', expected one")
        times.append(round(float(found[0]) * 1000))
    if times[1] <= times[0]:
        raise Unreadable(f"{log}: {end} is not after {start}")
    return times


def saif_nets(path, scope):
    """Duration in ps and the toggle counts of the nets directly under scope (a/b/c)."""
    wanted = scope.split("/")
    stack = []
    timescale = None
    duration = None
    toggles = {}
    try:
        with open(path) as saif:
            for line in saif:
                line = line.strip()
                if line.startswith("(TIMESCALE"):
                    timescale = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", line)
                elif line.startswith("(DURATION"):
                    duration = float(line.split()[1].rstrip(")"))
                elif line.startswith("(INSTANCE"):
                    stack.append(line.split(None, 1)[1].replace("\\", ""))
                elif line.startswith("(NET"):
                    stack.append("(NET")
                elif line == ")":
                    if stack:
                        stack.pop()
                elif stack == wanted + ["(NET"] and line.startswith("("):
                    match = re.match(r"\((\S+) .*\(TC (\d+)\)", line)
                    if match:
                        toggles[match[1].replace("\\", "")] = int(match[2])
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not timescale or duration is None:
        raise Unreadable(f"{path}: no timescale or duration that can be read")
    if not toggles:
        raise Unreadable(f"{path}: no nets under {scope}")
    picoseconds = int(timescale[1]) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}[timescale[2]]
    return duration * picoseconds, toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the bench run")
    parser.add_argument("--start", required=True, help="figure that starts the window")
    parser.add_argument("--end", required=True, help="figure that ends the window")
    parser.add_argument("--expect", nargs=2, type=int, metavar=("FROM", "TO"),
                        help="the window, in ps, that the run must give again")
    parser.add_argument("--activity", help="SAIF file taken over the window")
    parser.add_argument("--scope", help="instance of the design in the SAIF file, as a/b")
    parser.add_argument("--stopped", action="append", default=[], help="net that must not toggle")
    parser.add_argument("--same", action="append", default=[], metavar="NET=REFERENCE",
                        help="net that must toggle exactly as often as another")
    args = parser.parse_args()

    try:
        start, end = window(args.log, args.start, args.end)
        if args.expect and [start, end] != args.expect:
            raise Unreadable(f"{args.log}: the window is {start} to {end} ps, expected "
                             f"{args.expect[0]} to {args.expect[1]} ps")
        if not args.activity:
            print(start, end)
            return 0

        duration, toggles = saif_nets(args.activity, args.scope)
        mismatch = abs(duration - (end - start)) / (end - start)
        if mismatch > 0.001:
            raise Unreadable(f"{args.activity}: covers {duration:.0f} ps, the window {end - start} ps")
        problems = []
        for net in args.stopped:
            if net not in toggles:
                raise Unreadable(f"{args.activity}: no net {net} under {args.scope}")
            if toggles[net]:
                problems.append(f"{net} toggles {toggles[net]} times")
        for pair in args.same:
            net, reference = pair.split("=")
            for name in (net, reference):
                if name not in toggles:
                    raise Unreadable(f"{args.activity}: no net {name} under {args.scope}")
            if toggles[net] != toggles[reference]:
                problems.append(f"{net} toggles {toggles[net]} times, {reference} {toggles[reference]}")
        if problems:
            raise Unreadable(f"{args.activity}: " + ", ".join(problems))
    except Unreadable as error:
        print(f"power_window: {error}")
        return 2

    notes = [f"{net} still" for net in args.stopped] + [pair.replace("=", " as ") for pair in args.same]
    print(f"power_window: {args.start} to {args.end}, {start} to {end} ps"
          + (", " + ", ".join(notes) if notes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
