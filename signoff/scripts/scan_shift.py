#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist against its chain file.

Exit 0 when every chain gives its pattern back after exactly its length, 1 on any
mismatch, 2 when an input can't be read or the simulation does not run.
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")
CLOCK_CELL = re.compile(r"^(BUF|INV|ICG|CKINV|CKBUF)")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)meta\$")
FILL_PATTERN = "0011"


class Unreadable(Exception):
    pass


# Inputs

def read_chains(path):
    chains = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    header = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] clock (\S+) length (\d+)$")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("chain "):
            match = header.match(line.strip())
            if not match:
                raise Unreadable(f"{path}:{number}: not a chain line")
            chains.append({"number": int(match[1]), "bit_in": int(match[2]), "bit_out": int(match[3]),
                           "clock": match[4], "length": int(match[5]), "members": []})
        elif chains and line.startswith("  "):
            # The database escapes brackets in names that the netlist writes plainly
            chains[-1]["members"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise Unreadable(f"{path}:{number}: neither a chain line nor a member")
    if not chains:
        raise Unreadable(f"{path}: no chains")
    for chain in chains:
        if len(chain["members"]) != chain["length"]:
            raise Unreadable(f"{path}: chain {chain['number']} lists {len(chain['members'])} "
                             f"flops for length {chain['length']}")
    return chains


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """The first module's name, ports and instances, with each instance's single-net pins."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    start = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    end = text.find("\nendmodule", start.end() if start else 0)
    if not start or end < 0:
        raise Unreadable(f"{path}: no complete module")
    body = text[start.end():end]

    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
        width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else None
        ports[unescape(match[4])] = (match[1], width)

    # Instances: MASTER NAME (.PIN(NET), ...);
    instances = {}
    keywords = {"input", "output", "inout", "wire", "assign", "module", "reg", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(body):
        if match[1] in keywords:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s,]+)?\s*\)", match[3]):
            if pin[2]:
                pins[pin[1]] = unescape(pin[2])
        instances[unescape(match[2])] = (match[1], pins)
    if not ports or not instances:
        raise Unreadable(f"{path}: no ports or no instances")
    return start[1], ports, instances


# Clock of a flop, through buffers, inverters and clock gates, as the stitcher traces it

def clock_sources(instances, ports):
    drivers = {}
    for master, pins in instances.values():
        if CLOCK_CELL.match(master):
            output = "GCLK" if master.startswith("ICG") else "Y"
            if output in pins:
                drivers[pins[output]] = (master, pins)

    def source(net):
        for _ in range(64):
            if net in ports and ports[net][0] == "input":
                return net
            if net not in drivers:
                return None
            master, pins = drivers[net]
            net = pins.get("CLK" if master.startswith("ICG") else "A")
        return None

    return source


# Simulation inputs

def cell_models(liberty, masters, own_models, work):
    """Behavioural models of the used kit cells, read from Liberty."""
    own = set()
    for path in own_models:
        own.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    wanted = sorted(masters - own)
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    script = work / "cells.ys"
    script.write_text(f"{reads}\nwrite_verilog -noattr {work / 'cells_all.v'}\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        raise Unreadable("reading the cells from Liberty failed:\n" + result.stderr[-2000:])
    modules = {}
    for match in re.finditer(r"^module (\w+)\(.*?^endmodule\n", (work / "cells_all.v").read_text(), re.M | re.S):
        modules[match[1]] = match[0]
    missing = [name for name in wanted if name not in modules]
    if missing:
        raise Unreadable("no model for " + ", ".join(missing[:10]))
    (work / "cells.v").write_text("".join(modules[name] for name in wanted))
    return work / "cells.v"


def block_stub(name, netlist, chains_path, work):
    """A hardened block as one flop from each scan_in bit to its scan_out bit, on its chain's clock."""
    _, ports, _ = read_netlist(netlist)
    chains = read_chains(chains_path)
    lines = [f"module {name} ("]
    declarations = []
    for port, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        declarations.append(f"    {direction} logic {vector}{port}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for chain in chains:
        lines.append(f"    always @(posedge {chain['clock']}) scan_out[{chain['bit_out']}] <= scan_in[{chain['bit_in']}];")
    for port, (direction, width) in ports.items():
        if direction == "output" and port not in ("scan_out",):
            lines.append(f"    assign {port} = '0;")
    lines.append("endmodule")
    path = work / f"{name}_stub.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def testbench(module, ports, clocks, cycles, width, work):
    connections = []
    for port, (direction, port_width) in ports.items():
        if direction != "input":
            if port == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port.endswith("_n"):
            connections.append(f".{port}('1)")
        else:
            connections.append(f".{port}('0)")
    missing = set(clocks) - set(ports)
    if missing:
        raise Unreadable(f"{module} has no clock port {', '.join(sorted(missing))}")
    joined = ",\n        ".join(connections)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
    logic clock = 1'b0;
    logic [{width - 1}:0] stimulus [0:{cycles - 1}];
    logic [{width - 1}:0] scan_in;
    wire  [{width - 1}:0] scan_out;
    integer response;

    {module} dut (
        {joined}
    );

    always #5 clock = ~clock;

    // Sample and drive while the clock is low
    initial begin
        $readmemh("stimulus.hex", stimulus);
        response = $fopen("response.txt", "w");
        for (int cycle = 0; cycle < {cycles}; cycle++) begin
            $fdisplay(response, "%b", scan_out);
            scan_in = stimulus[cycle];
            #10;
        end
        $fclose(response);
        $display("scan shift: %0d cycles", {cycles});
        $finish;
    end
endmodule
"""
    path = work / "scan_shift_tb.sv"
    path.write_text(text)
    return path


# Patterns and responses

def make_stimulus(bits, cycles, fill, seed):
    generator = random.Random(seed)
    streams = []
    for _ in range(bits):
        fixed = [int(FILL_PATTERN[k % len(FILL_PATTERN)]) for k in range(fill)]
        streams.append(fixed + [generator.getrandbits(1) for _ in range(cycles - fill)])
    return streams


def write_hex(path, streams, width, cycles):
    digits = (width + 3) // 4
    with open(path, "w") as out:
        for cycle in range(cycles):
            value = 0
            for bit, stream in enumerate(streams):
                value |= stream[cycle] << bit
            out.write(f"{value:0{digits}x}\n")


def read_response(path, width, cycles):
    """Per bit, the cycles' values as an int and the known cycles as a mask."""
    values = [0] * width
    known = [0] * width
    try:
        lines = Path(path).read_text().split()
    except OSError:
        raise Unreadable(f"{path}: the simulation wrote no response")
    if len(lines) != cycles:
        raise Unreadable(f"{path}: {len(lines)} cycles of {cycles}")
    for cycle, line in enumerate(lines):
        if len(line) != width:
            raise Unreadable(f"{path}: cycle {cycle} has {len(line)} bits")
        for bit, digit in enumerate(reversed(line)):
            if digit in "01":
                known[bit] |= 1 << cycle
                values[bit] |= int(digit) << cycle
    return values, known


def as_int(stream):
    return sum(value << cycle for cycle, value in enumerate(stream))


def matches(value, known, source, delay, inverted, cycles, start=0, minimum=64):
    first = max(delay, start)
    if cycles - first < minimum:
        return False
    window = ((1 << cycles) - 1) & ~((1 << first) - 1)
    expected = (source << delay) ^ (window if inverted else 0)
    return (known & window) == window and ((value ^ expected) & window) == 0


def diagnose(value, known, sources, own, length, cycles):
    """What a failing scan_out gives back instead: its own input at another delay, or
    another chain's input at its own length."""
    everything = (1 << cycles) - 1
    if not (known >> (cycles - 1)) & 1:
        return "unknown at the end"
    settled = (~known & everything).bit_length()
    if cycles - settled < 64:
        return f"unknown until cycle {settled}"
    tries = [(own, delay) for delay in range(cycles - 64)]
    tries += [(bit, length) for bit in range(len(sources)) if bit != own]
    for bit, delay in tries:
        for inverted in (0, 1):
            if matches(value, known, sources[bit], delay, inverted, cycles, settled):
                polarity = "inverted" if inverted else "true"
                return f"gives back scan_in[{bit}] {polarity} after {delay} cycles"
    window = everything & ~((1 << settled) - 1)
    if (value & window) in (0, window):
        return f"stuck at {value >> (cycles - 1) & 1} from cycle {settled}"
    return f"known from cycle {settled}, but matches no input"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", required=True, help="folder for the simulation")
    parser.add_argument("--sim", required=True, help="simulator command, run in the work folder on files.f")
    parser.add_argument("--clock", action="append", default=[], help="clock port, all driven in phase")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="own model of a cell or macro")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST,CHAINS of a hardened block, simulated as one flop a chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        chains = read_chains(args.chains)
        module, ports, instances = read_netlist(args.netlist)
        if ports.get("scan_in", (None, None))[1] is None or ports.get("scan_out", (None, None))[1] is None:
            raise Unreadable(f"{module} has no scan_in and scan_out buses")
        width = ports["scan_in"][1]

        # Expected length and polarity of each scan bit
        expected = {}
        findings = []
        source = clock_sources(instances, ports)
        sync_stages = []
        for chain in chains:
            inversions = 0
            clocks = set()
            for position, member in enumerate(chain["members"]):
                if member not in instances:
                    raise Unreadable(f"chain {chain['number']}: {member} is not in {args.netlist}")
                master, pins = instances[member]
                kind = SCAN_FLOP.match(master)
                if not kind:
                    findings.append(f"chain {chain['number']}: {member} is a {master}, not a scan flop")
                    continue
                if kind[1] == "L":
                    findings.append(f"chain {chain['number']}: {member} is a falling-edge flop")
                inversions += 1
                clocks.add(source(pins.get("CLK", "")))
                if SYNC_FIRST_STAGE.search(member):
                    sync_stages.append((chain, position, member))
            if clocks != {chain["clock"]}:
                findings.append(f"chain {chain['number']}: clocked by {', '.join(sorted(map(str, clocks)))}, "
                                f"file says {chain['clock']}")
            if chain["bit_in"] != chain["bit_out"]:
                findings.append(f"chain {chain['number']}: scan_in[{chain['bit_in']}] ends on scan_out[{chain['bit_out']}]")
            expected[chain["bit_out"]] = (chain["bit_in"], chain["length"], inversions % 2, chain)

        # Every scan flop on exactly one chain
        listed = [member for chain in chains for member in chain["members"]]
        stitched = set(listed)
        if len(stitched) != len(listed):
            findings.append(f"{len(listed) - len(stitched)} flops stand in more than one chain")
        unstitched = sorted(name for name, (master, _) in instances.items()
                            if SCAN_FLOP.match(master) and name not in stitched)
        if unstitched:
            findings.append(f"{len(unstitched)} scan flops on no chain, the first {unstitched[0]}")

        # Hardened blocks and their own chains, one flop each
        models = list(args.model)
        for block in args.block:
            name, _, files = block.partition("=")
            block_netlist, _, block_chains = files.partition(",")
            models.append(str(block_stub(name, block_netlist, block_chains, work)))
            for bit in range(width):
                expected.setdefault(bit, (bit, 1, 0, None))
        unlisted = sorted(set(range(width)) - set(expected))
        if unlisted:
            raise Unreadable(f"scan bits with no chain: {unlisted[:8]}")

        masters = {master for master, _ in instances.values()}
        cells = cell_models(args.liberty, masters, models, work)

        # Stimulus: the fill pattern through the longest chain, then a random stream
        longest = max(length for _, length, _, _ in expected.values())
        fill = longest + 2 * len(FILL_PATTERN)
        cycles = fill + longest + 64
        streams = make_stimulus(width, cycles, fill, args.seed)
        write_hex(work / "stimulus.hex", streams, width, cycles)
        bench = testbench(module, ports, args.clock, cycles, width, work)
        files = [cells, *[Path(path).resolve() for path in models], Path(args.netlist).resolve(), bench]
        (work / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))
        (work / "response.txt").unlink(missing_ok=True)
    except Unreadable as error:
        print(f"scan: {error}")
        return 2

    print(f"scan: {module}, {len(chains)} chains in the chain file, {width} scan ports, "
          f"{cycles} cycles, seed {args.seed}")
    sim_start = time.time()
    with open(work / "sim.log", "w") as log:
        result = subprocess.run(args.sim, shell=True, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    print(f"scan: simulation took {time.time() - sim_start:.0f} s, log in {work / 'sim.log'}")
    if result.returncode != 0:
        print("".join(open(work / "sim.log").readlines()[-20:]), end="")
        print(f"scan: the simulation ended with exit {result.returncode}")
        return 2
    try:
        values, known = read_response(work / "response.txt", width, cycles)
    except Unreadable as error:
        print(f"scan: {error}")
        return 2

    # Each scan_out against its scan_in, delayed by its length. Block chains are listed
    # only when they fail.
    sources = [as_int(stream) for stream in streams]
    failed = 0
    flops = 0
    block_passed = 0
    for bit in sorted(expected):
        bit_in, length, inverted, chain = expected[bit]
        label = f"chain {chain['number']:2d}" if chain else "block   "
        clock = chain["clock"] if chain else "block"
        if matches(values[bit], known[bit], sources[bit_in], length, inverted, cycles):
            verdict = "PASS"
            if not chain:
                block_passed += 1
                continue
        else:
            verdict = "FAIL, " + diagnose(values[bit], known[bit], sources, bit_in, length, cycles)
            failed += 1
        flops += length if chain else 0
        polarity = "inverted" if inverted else "true"
        print(f"  {label} scan_in[{bit_in}] to scan_out[{bit}]  {clock:9s} length {length:5d}  {polarity:8s}  {verdict}")
    if args.block:
        print(f"  {block_passed} chains through the blocks' stand-ins give their pattern back after one cycle")

    for finding in findings:
        print(f"scan: {finding}")

    # Synchronizer first stages
    ends = [member for chain, position, member in sync_stages if position == chain["length"] - 1]
    print(f"scan: {len(sync_stages)} synchronizer first stages in chains, {len(ends)} at a chain's end"
          + (": " + ", ".join(ends) if ends else ""))
    for chain, position, member in sync_stages:
        print(f"  chain {chain['number']} stage {position + 1} of {chain['length']}: {member}")

    print(f"scan: {flops} flops in {len(chains)} chains, {time.time() - started:.0f} s in all")
    if failed or findings or ends:
        print(f"scan: {module} FAIL, {failed} scan outputs wrong")
        return 1
    print(f"scan: {module} PASS")
    return 0


if __name__ == "__main__":
    # A crash must not read as a mismatch
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan: the check did not run: {error!r}")
        sys.exit(2)
