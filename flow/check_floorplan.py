#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

EDGE_TOLERANCE = 1.0  # um from the die edge at which a pin counts as on it

# The specification's starting utilization of a slice. It is not read from the settings,
# so that a change of the setting shows here as a miss.
START_UTILIZATION = 57.0
UTILIZATION_TOLERANCE = 1.0  # points, for the outline's snap to whole rows and sites


def pending_keys(path):
    if not path.exists():
        return set()
    rows = [line.split() for line in path.read_text().splitlines()]
    return {row[0] for row in rows if row and not row[0].startswith("#")}


def read_settings(path):
    settings = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        with open(path) as f:
            text = f.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y = float(match.group(2)) / self.units, float(match.group(3)) / self.units
            count, step = int(match.group(4)), float(match.group(6)) / self.units
            self.rows.append((x, y, x + count * step))
        self.components = []
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
            if place:
                location = (float(place.group(2)) / self.units, float(place.group(3)) / self.units)
                self.components.append((match.group(1), match.group(2), location, place.group(4)))
            else:
                self.components.append((match.group(1), match.group(2), None, None))
        self.pins = {}
        section = self._section(text, "PINS")
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", section, re.S):
            body = match.group(2)
            layer = re.search(r"LAYER\s+(\S+)", body)
            place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            special = "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body
            if layer and place:
                self.pins[match.group(1)] = (layer.group(1), float(place.group(2)) / self.units,
                                             float(place.group(3)) / self.units, special)
        self.nets = {}
        section = self._section(text, "NETS")
        for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        self.blockages = re.findall(r"-\s+LAYER\s+(\S+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                    self._section(text, "BLOCKAGES"), re.S)
        self.special_layers = set(re.findall(r"\+\s+(?:ROUTED|FIXED|SHIELD|COVER)?\s*(M\d+)\s+\d+", self._section(text, "SPECIALNETS")))
        self.special_layers |= set(re.findall(r"NEW\s+(M\d+)\s+\d+", self._section(text, "SPECIALNETS")))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


class Check:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending

    def expect(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if not ok:
            self.failures += 1

    def target(self, ok, key, what):
        """A target of the specification, whose miss may stand in the pending list under key."""
        listed = key in self.pending
        if ok and listed:
            self.expect(False, f"{what}, met but listed as {key}; remove the row")
        elif not ok and listed:
            print(f"open  {what}, listed as {key}")
        else:
            self.expect(ok, what)


def box_of(component, sizes):
    name, master, location, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def side_of(pin, die):
    _, x, y, _ = pin
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else "inside"


def utilization(layout, sizes):
    rows = layout.rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + sizes_row_height(layout, sizes))
    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in layout.components
               if c[1] in sizes and not c[1].startswith(("FILLER", "DECAP")))
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1])), core


def sizes_row_height(layout, sizes):
    return sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1]


def check_chains(check, layout, report, settings):
    chains = []
    with open(report) as f:
        for line in f:
            match = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] clock (\S+) length (\d+)", line)
            if match:
                chains.append((int(match.group(2)), match.group(4), int(match.group(5))))
    expected = int(settings["SCAN_CHAINS"])
    check.expect(len(chains) == expected, f"scan chains: {len(chains)} in the report, {expected} set")

    # Follow each chain through the nets, and through the buffers and inverters that the
    # repair put on them: scan_in, then SI and QN pins, to scan_out
    master = {c[0]: c[1] for c in layout.components}
    output_net = {}
    input_net = {}
    driver_of = {}
    clock_of = {}
    port_net = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
            elif pin in ("QN", "Y", "GCLK"):
                output_net[inst] = net
                driver_of[net] = inst
            elif pin == "CLK":
                clock_of[inst] = net
            if pin in ("CLK", "A"):
                input_net.setdefault(inst, net)

    def clock_root(net):
        """The port that a clock net comes from, through buffers, inverters and clock gates."""
        for _ in range(64):
            ports = [pin for inst, pin in layout.nets.get(net, []) if inst == "PIN"]
            if ports or net not in driver_of:
                return ports[0] if ports else net
            net = input_net.get(driver_of[net], net)
        return net

    def reached(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found, ports, todo, seen_nets = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    found.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV)", master.get(inst, "")) and inst in output_net:
                    todo.append(output_net[inst])
        return found, ports

    scan_flops = {c[0] for c in layout.components if c[1].startswith("SDF")}
    seen = set()
    whole = 0
    for bit, clock, length in chains:
        members = []
        targets, ports = reached(port_net.get(f"scan_in[{bit}]"))
        while len(targets) == 1 and len(members) <= len(scan_flops):
            members.append(targets[0])
            targets, ports = reached(output_net.get(targets[0]))
        ends = not targets and f"scan_out[{bit}]" in ports
        clocks = {clock_root(clock_of.get(inst)) for inst in members}
        ok = ends and len(members) == length and len(clocks) == 1
        whole += ok
        seen.update(members)
        if not ok:
            check.expect(False, f"chain scan_in[{bit}]: {len(members)} of {length} flops traced, "
                                f"{'ends' if ends else 'does not end'} at scan_out[{bit}], clocks {sorted(map(str, clocks))}")
    check.expect(whole == len(chains), f"scan chains traced whole, each on one clock: {whole} of {len(chains)}")
    check.expect(seen == scan_flops, f"every scan flop on a chain: {len(seen & scan_flops)} of {len(scan_flops)}")


def check_slice(check, layout, sizes, settings, floorplan):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["ASPECT_RATIO"])
    check.expect(abs(height / width - aspect) <= 0.05 * aspect,
                 f"outline {width:.1f} x {height:.1f} um, height over width {height / width:.3f} (set {aspect})")
    if floorplan:
        used, _ = utilization(floorplan, sizes)
        setting = float(settings["CORE_UTILIZATION"])
        check.expect(abs(used - setting) <= UTILIZATION_TOLERANCE,
                     f"utilization at the floorplan {used:.1f}% against the setting's {setting:g}% "
                     f"(within {UTILIZATION_TOLERANCE:g} point)")
        check.target(abs(used - START_UTILIZATION) <= UTILIZATION_TOLERANCE, f"{settings['DESIGN']}/start_utilization",
                     f"utilization at the floorplan {used:.1f}% against the specification's {START_UTILIZATION:g}% "
                     f"(within {UTILIZATION_TOLERANCE:g} point)")
    else:
        check.expect(False, "utilization: no floorplan DEF given")

    # Memories: bank 0 north and bank 1 south, groups west to east, every pin edge facing
    # west to a channel of its own
    memories = {}
    for component in layout.components:
        match = re.match(r"u_realign\.u_bank(\d)_group(\d)\.u_ram$", component[0].replace("\\", ""))
        if match and component[1] == "fakeram7_64x256":
            memories[(int(match.group(1)), int(match.group(2)))] = component
    check.expect(len(memories) == 8, f"buffer memories found: {len(memories)} of 8")
    middle = (die[1] + die[3]) / 2
    expected = {(0, 0): "N", (0, 1): "N", (0, 2): "N", (0, 3): "N",
                (1, 0): "FS", (1, 1): "FS", (1, 2): "FS", (1, 3): "FS"}
    aliases = {"FN": {"FN", "MY"}, "N": {"N", "R0"}, "S": {"S", "R180"}, "FS": {"FS", "MX"}}
    for (bank, group), component in sorted(memories.items()):
        box = box_of(component, sizes)
        north = box[1] > middle
        check.expect(north == (bank == 0), f"{component[0]}: bank {bank} on the {'north' if north else 'south'} side")
        check.expect(component[3] in aliases[expected[(bank, group)]],
                     f"{component[0]}: orientation {component[3]} (expected {expected[(bank, group)]})")
    for bank in (0, 1):
        xs = [box_of(memories[(bank, g)], sizes)[0] for g in range(4) if (bank, g) in memories]
        check.expect(xs == sorted(xs), f"bank {bank}: groups 0 to 3 from west to east")

    # Pins by side
    rules = [(r"^egr_", "west"), (r"^pcs_", "east"), (r"^ring_(req_out|rsp_in)_", "south"), (r".", "north")]
    check_pin_sides(check, layout, rules, settings)


def check_top(check, layout, sizes, settings):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(3.5 <= height / width <= 4.5, f"outline {width:.1f} x {height:.1f} um, a tall rectangle of 1:{height / width:.2f}")

    slices = sorted((c for c in layout.components if c[1] == "mactx_slice"), key=lambda c: c[0])
    count = int(settings["SLICE_COUNT"])
    check.expect(len(slices) == count, f"slices found: {len(slices)} of {count}")
    boxes = [box_of(c, sizes) for c in slices]
    check.expect(all(c[3] in ("N", "R0") for c in slices), "slices unmirrored")
    check.expect(all(boxes[i][1] > boxes[i + 1][1] for i in range(len(boxes) - 1)),
                 "slices stacked north to south from u_slice0")
    channels = [boxes[i][1] - boxes[i + 1][3] for i in range(len(boxes) - 1)]
    check.expect(bool(channels) and max(channels) <= 12.0 and min(channels) > 0,
                 f"channels between slices {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um (at most 12)")

    clock = layout.pins.get("clk")
    middle = count // 2
    if clock and len(boxes) == count:
        between = boxes[middle][3] <= clock[2] <= boxes[middle - 1][1]
        check.expect(side_of(clock, die) == "west" and between,
                     f"clock pin on the west edge at {clock[2]:.1f} um, between u_slice{middle - 1} and u_slice{middle}")
    else:
        check.expect(False, "clock pin clk placed")
    rules = [(r"^clk$", "west"), (r"^egr_", "west"), (r"^pcs_", "east"), (r".", "north")]
    check_pin_sides(check, layout, rules, settings)

    # Track rule: every fourth track of the reserved layer holds an obstruction over the die
    layer = settings["RESERVED_LAYER"]
    obstructions = [b for b in layout.blockages if b[0] == layer]
    full = [b for b in obstructions if int(b[2]) <= die[1] * layout.units and int(b[4]) >= die[3] * layout.units]
    expected = int(width / 0.064 / int(settings["RESERVED_EVERY"]))
    check.expect(len(full) >= expected - 2, f"{layer} tracks reserved across the die: {len(full)} (about {expected})")


def check_pin_sides(check, layout, rules, settings):
    wrong = []
    for name, pin in layout.pins.items():
        if pin[3]:
            continue
        plain = name.replace("\\", "")
        side = next(s for pattern, s in rules if re.search(pattern, plain))
        if side_of(pin, layout.die) != side:
            wrong.append(f"{plain} ({side_of(pin, layout.die)}, expected {side})")
    signal = [n for n, p in layout.pins.items() if not p[3]]
    check.expect(not wrong, f"pin sides: {len(signal) - len(wrong)} of {len(signal)} right" +
                 (f", first wrong: {', '.join(wrong[:3])}" if wrong else ""))


def check_layers(check, layout, settings):
    top = int(settings["TOP_LAYER"].lstrip("M"))
    signal_low, signal_high = settings["ROUTING_LAYERS"].split("-")
    check.expect(int(signal_high.lstrip("M")) == top, f"signal routing {settings['ROUTING_LAYERS']}, top layer {settings['TOP_LAYER']}")
    high = [n for n, p in layout.pins.items() if not p[3] and int(p[0].lstrip("M")) > top]
    check.expect(not high, f"signal pins at or below {settings['TOP_LAYER']}" + (f", not {high[:3]}" if high else ""))
    supply_top = max((int(l.lstrip("M")) for l in layout.special_layers), default=0)
    if settings["DESIGN"] == "mactx_slice":
        power_pins = [p for p in layout.pins.values() if p[3]]
        check.expect(power_pins and supply_top <= 6 and all(p[0] == settings["POWER_PIN_LAYER"] for p in power_pins),
                     f"supply up to M{supply_top}, block power pins on {settings['POWER_PIN_LAYER']}")
    else:
        check.expect(supply_top == 9 and {"M8", "M9"} <= layout.special_layers,
                     f"supply mesh up to M{supply_top}, with M8 and M9")


def check_keepouts(check, layout, sizes, halo):
    macros = [box_of(c, sizes) for c in layout.components if c[2] and c[1] in sizes and
              (c[1].startswith(("fakeram", "fakeregfile")) or c[1] == "mactx_slice")]
    inside = 0
    first = ""
    for component in layout.components:
        if not component[2] or component[1] not in sizes or component[1].startswith(("fakeram", "fakeregfile", "mactx_slice")):
            continue
        box = box_of(component, sizes)
        for macro in macros:
            if (box[0] < macro[2] + halo - 1e-3 and box[2] > macro[0] - halo + 1e-3 and
                    box[1] < macro[3] + halo - 1e-3 and box[3] > macro[1] - halo + 1e-3):
                inside += 1
                first = first or component[0]
                break
    check.expect(inside == 0, f"cells within {halo} um of a macro: {inside}" + (f", first {first}" if first else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF of the placed level")
    parser.add_argument("settings", help="the level's settings (flow/config/LEVEL.mk)")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the utilization")
    parser.add_argument("--chains", required=True, help="scan chain report of the placement")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, name) for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef",
                                                 "fakeregfile_64x64.lef")]
    sizes = read_lef_sizes(lefs + args.block_lef)
    layout = Def(args.placed)
    check = Check(pending_keys(args.pending))
    print(f"{settings['DESIGN']}: {args.placed}")
    if settings["DESIGN"] == "mactx_slice":
        check_slice(check, layout, sizes, settings, Def(args.floorplan) if args.floorplan else None)
    else:
        check_top(check, layout, sizes, settings)
    check_layers(check, layout, settings)
    check_keepouts(check, layout, sizes, float(settings["MACRO_HALO"]))
    check_chains(check, layout, args.chains, settings)
    print(f"{check.failures} failed" if check.failures else "all passed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
