#!/usr/bin/env python3
"""Job file and inputs of one equivalence check in a work folder of their own."""

import argparse
import os
import re
import shutil
import sys


def refuse(message):
    print(f"equiv_job: {message}", file=sys.stderr)
    sys.exit(2)


def drop_outputs(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        refuse(f"no module {top} in the netlist")
    end = text.find("endmodule", header.end())
    if end < 0:
        refuse(f"module {top} has no endmodule")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]

    for port in ports:
        if port not in names:
            refuse(f"{port} is not a port of {top}")
        names.remove(port)
        body, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+%s\s*;" % re.escape(port),
                              r"wire\1 %s;" % port, body, count=1)
        if count != 1:
            refuse(f"{port} is not declared as an output of {top}")

    ports_text = ",\n    ".join(names)
    return text[:header.start()] + f"module {top} ({ports_text});" + body + text[end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Inputs
    if not args.clock:
        refuse("no clock is named")
    if not args.lib:
        refuse("no library is named")
    for path in [args.netlist] + args.lib:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            refuse(f"{path} is missing or empty")
    if args.hints and not os.path.isfile(os.path.join(args.hints, "hints.lec")):
        refuse(f"{args.hints} holds no synthesis stages")
    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            refuse(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    # Work folder
    # The checker refuses paths through symbolic links and inputs in its own folder,
    # so every input is copied one folder below the real work folder.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))

    with open(args.netlist) as netlist:
        text = netlist.read()
    with open(os.path.join(work, "in", "net.v"), "w") as netlist:
        netlist.write(drop_outputs(text, args.top, args.remove_port))

    if args.hints:
        shutil.copytree(args.hints, os.path.join(work, "in", "stages"))

    # Job
    lines = [
        "input_paths:",
        "  - ['in/ref.v']",
        "  - ['in/net.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: " + quoted(os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: " + quoted(args.clock),
    ]
    # Crossings between the clocks are left to the crossing check of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.hints:
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv_job: {work}/job.yaml")


if __name__ == "__main__":
    main()
