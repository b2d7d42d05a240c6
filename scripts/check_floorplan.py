#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed partition against its floorplan and scan plan
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from collections import deque

# ------------------------------------------------------------------------------
# Plan of the partition's edges
# ------------------------------------------------------------------------------

# Bottom edge, left to right: lane 0, the command link, lane 1
LANES = {"rd_clk0": "rl0_*", "rd_clk1": "rl1_*"}
LINK_ORDER = ["phy_clk", "phy_rst_n", "cmd_link*", "cmd_clk"]
# Top edge: the core side, with core_clk at the centre
TOP_PINS = ["core_clk", "req_*", "ret0_*", "ret1_*", "stat_*", "scan_*", "core_rst_n"]

LANE_GROUP_MIN_UM = 36.0
CENTRE_TOLERANCE_UM = 2.0
UTILIZATION_TOLERANCE = 1.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SUPPLY_PIN_LAYER = "M5"
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def def_statements(path):
    """Statements of a DEF file by section, each as a list of words."""
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None or words[0] == "END":
                if words[0] == "END" and len(words) > 1:
                    section = None
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS",
                                "GROUPS", "BLOCKAGES", "VIAS"):
                    section = words[0]
                    continue
                yield None, words
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield section, statement
                statement = []


def read_def(path):
    design = {"die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "regions": {}, "groups": {}}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count, step = int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = unescape(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["components"][name] = {"master": master, "place": place}
        elif section == "PINS" and words[0] == "-":
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else words[1],
                   "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "",
                   "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                   "layers": [words[index + 1] for index, word in enumerate(words) if word == "LAYER"],
                   "location": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][unescape(words[1])] = pin
        elif section == "NETS" and words[0] == "-":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            design["nets"][unescape(words[1])] = connections
        elif section == "REGIONS" and words[0] == "-":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
            kind = words[words.index("TYPE") + 1] if "TYPE" in words else ""
            design["regions"][words[1]] = {"boxes": boxes, "type": kind}
        elif section == "GROUPS" and words[0] == "-":
            members = []
            region = None
            index = 2
            while index < len(words) and words[index] not in ("+", ";"):
                members.append(unescape(words[index]))
                index += 1
            if "REGION" in words:
                region = words[words.index("REGION") + 1]
            design["groups"][words[1]] = {"members": members, "region": region}
    if design["die"] is None:
        raise ValueError(f"{path}: no DIEAREA")
    return design


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                settings[match.group(1)] = match.group(2)
    return settings


# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.masters.get(self.design["components"][inst]["master"], {"pins": {}})

    def direction(self, inst, pin):
        if inst == "PIN":
            return "INPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "OUTPUT"
        return self.master(inst)["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN" and self.design["pins"][pin]["direction"] == "INPUT":
                return inst, pin
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def signal_inputs(self, inst):
        return [pin for pin, info in self.master(inst)["pins"].items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]

    def is_repeater(self, inst):
        """A buffer or inverter: one signal input, one output, no clock."""
        pins = self.master(inst)["pins"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]
        return len(self.signal_inputs(inst)) == 1 and len(outputs) == 1 and "CLK" not in pins

    def inverts(self, inst):
        return self.design["components"][inst]["master"].startswith("INV")

    def source_behind(self, inst, pin):
        """('port', name) or ('cell', inst) behind a pin, through repeaters and clock gates."""
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            source = self.driver(net) if net else None
            if source is None:
                return None
            inst, _ = source
            if inst == "PIN":
                return ("port", source[1])
            if self.design["components"][inst]["master"].startswith("ICG"):
                pin = "CLK"
            elif self.is_repeater(inst):
                pin = self.signal_inputs(inst)[0]
            else:
                return ("cell", inst)
        return None

    def port_behind(self, inst, pin):
        source = self.source_behind(inst, pin)
        return source[1] if source and source[0] == "port" else None

    def is_first_stage(self, flop):
        """A synchronizer's first stage takes its data straight from a register of another clock."""
        source = self.source_behind(flop, "D")
        if not source or source[0] != "cell" or "CLK" not in self.master(source[1])["pins"]:
            return False
        return self.port_behind(source[1], "CLK") != self.port_behind(flop, "CLK")

    def loads_through_repeaters(self, net):
        """(inst, pin, inversions) of every load behind repeaters."""
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            net, inversions = queue.popleft()
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN":
                    if self.design["pins"][pin]["direction"] == "OUTPUT":
                        found.append((inst, pin, inversions))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                if self.is_repeater(inst):
                    output = [p for p, info in self.master(inst)["pins"].items()
                              if info["direction"] == "OUTPUT"][0]
                    next_net = self.net_of.get((inst, output))
                    if next_net and next_net not in seen:
                        seen.add(next_net)
                        queue.append((next_net, inversions + self.inverts(inst)))
                else:
                    found.append((inst, pin, inversions))
        return found


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_settings(settings, placed, faults):
    top = settings.get("MAX_ROUTING_LAYER", "")
    if top != ROUTING_LAYERS[-1]:
        faults.append(f"settings: MAX_ROUTING_LAYER is '{top}', not {ROUTING_LAYERS[-1]}")
    for name in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        if settings.get(name, "") not in ROUTING_LAYERS:
            faults.append(f"settings: {name} '{settings.get(name, '')}' is not one of M1 to M5")
    straps = settings.get("PDN_STRAPS", "").split()
    for layer in straps[0::5]:
        if layer not in ROUTING_LAYERS:
            faults.append(f"settings: power strap on {layer}, above M5")
    if settings.get("PDN_PIN_LAYERS", "").split() != [SUPPLY_PIN_LAYER]:
        faults.append(f"settings: supply pins on '{settings.get('PDN_PIN_LAYERS', '')}', not {SUPPLY_PIN_LAYER}")

    for name, pin in placed["pins"].items():
        above = [layer for layer in pin["layers"] if layer not in ROUTING_LAYERS]
        if above:
            faults.append(f"pins: {name} on {above[0]}, above M5")
        if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
            faults.append(f"pins: supply pin {name} on {sorted(set(pin['layers']))}, not {SUPPLY_PIN_LAYER}")
    for supply in ("VDD", "VSS"):
        if supply not in placed["pins"]:
            faults.append(f"pins: no supply pin {supply}")


def check_utilization(settings, floorplan, masters, faults, notes):
    dbu = floorplan.get("dbu", 1000)
    heights = sorted({y for _, y, _ in floorplan["rows"]})
    height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core = sum((x_end - x) * height for x, _, x_end in floorplan["rows"]) / dbu / dbu
    area = 0.0
    for name, component in floorplan["components"].items():
        if component["master"].startswith(PHYSICAL_CELLS):
            continue
        if component["master"] not in masters:
            faults.append(f"utilization: no LEF for {component['master']}")
            return
        width, height = masters[component["master"]]["size"]
        area += width * height
    if core <= 0:
        faults.append("utilization: the floorplan has no rows")
        return
    target = float(settings.get("CORE_START_UTILIZATION", "nan"))
    utilization = 100.0 * area / core
    notes.append(f"utilization at the start {utilization:.1f} % of {core:.0f} um2 (target {target:.0f} %)")
    if not abs(utilization - target) <= UTILIZATION_TOLERANCE:
        faults.append(f"utilization: {utilization:.1f} % at the start, target {target:.0f} "
                      f"+- {UTILIZATION_TOLERANCE} %")


def edge_of(design, pin):
    x, y = design["pins"][pin]["location"] or (None, None)
    if x is None:
        return "unplaced"
    left, bottom, right, top = design["die"]
    margin = design.get("dbu", 1000)
    if y - bottom < margin:
        return "bottom"
    if top - y < margin:
        return "top"
    if x - left < margin:
        return "left"
    if right - x < margin:
        return "right"
    return "inside"


def matching(names, pattern):
    return sorted(name for name in names if fnmatch.fnmatchcase(name, pattern))


def check_pins(placed, faults, notes):
    dbu = placed.get("dbu", 1000)
    signals = [name for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    x = {name: placed["pins"][name]["location"][0] / dbu for name in signals
         if placed["pins"][name]["location"]}
    planned = set()

    def expect(names, edge):
        for name in names:
            planned.add(name)
            found = edge_of(placed, name)
            if found != edge:
                faults.append(f"pins: {name} on the {found} edge, planned on the {edge} edge (wrong edge)")

    # Bottom edge
    lane_groups = {}
    for clock, pattern in LANES.items():
        bits = matching(signals, pattern)
        if not bits or clock not in x:
            faults.append(f"pins: lane group of {clock} is missing")
            continue
        expect(bits + [clock], "bottom")
        span = [x[name] for name in bits + [clock] if name in x]
        lane_groups[clock] = (min(span), max(span), len(bits))
        width = max(span) - min(span)
        notes.append(f"lane group of {clock}: {len(bits)} pins, {width:.1f} um wide")
        if width < LANE_GROUP_MIN_UM:
            faults.append(f"pins: lane group of {clock} is {width:.1f} um wide, under {LANE_GROUP_MIN_UM} um")
        if abs(x[clock] - (min(span) + max(span)) / 2) > CENTRE_TOLERANCE_UM:
            faults.append(f"pins: {clock} is not at the centre of its lane group")

    link = []
    for pattern in LINK_ORDER:
        names = matching(signals, pattern)
        if not names:
            faults.append(f"pins: no pin matches {pattern}")
        expect(names, "bottom")
        link.append([x[name] for name in names if name in x])
    if all(link) and len(lane_groups) == 2:
        sequence = [(lane_groups["rd_clk0"][0], lane_groups["rd_clk0"][1])]
        sequence += [(min(group), max(group)) for group in link]
        sequence += [(lane_groups["rd_clk1"][0], lane_groups["rd_clk1"][1])]
        for (_, left_end), (right_start, _) in zip(sequence, sequence[1:]):
            if left_end >= right_start:
                faults.append("pins: bottom edge is not lane 0, phy_clk, phy_rst_n, cmd_link, "
                              "cmd_clk, lane 1 from left to right")
                break

    # Top edge
    for pattern in TOP_PINS:
        names = matching(signals, pattern)
        if not names:
            faults.append(f"pins: no pin matches {pattern}")
        expect(names, "top")
    left, _, right, _ = placed["die"]
    if "core_clk" in x and abs(x["core_clk"] - (left + right) / 2 / dbu) > CENTRE_TOLERANCE_UM:
        faults.append(f"pins: core_clk at {x['core_clk']:.1f} um, not at the centre of the top edge")

    for name in signals:
        if name not in planned:
            faults.append(f"pins: {name} has no planned edge")
    return lane_groups


def inside(box, component, masters, dbu):
    _, x, y, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    return (box[0] <= x and x + width * dbu <= box[2] and box[1] <= y and y + height * dbu <= box[3])


def check_capture(settings, placed, masters, netlist, lane_groups, faults, notes):
    dbu = placed.get("dbu", 1000)
    patterns = settings.get("LANE_CAPTURE_CELLS", "").split()
    clocks = settings.get("LANE_CAPTURE_CLOCKS", "").split()
    rows = int(settings.get("LANE_CAPTURE_ROWS", "0"))
    if not patterns or len(patterns) != len(clocks):
        faults.append("capture: LANE_CAPTURE_CELLS and LANE_CAPTURE_CLOCKS do not pair up")
        return
    for pattern, clock in zip(patterns, clocks):
        name = f"capture_{clock}"
        region = placed["regions"].get(name)
        group = placed["groups"].get(name)
        if region is None or region["type"] != "FENCE" or group is None:
            faults.append(f"capture: no fence region and group {name}")
            continue
        flops = matching(placed["components"], pattern)
        lane_bits = lane_groups.get(clock, (0, 0, 0))[2]
        if len(flops) != lane_bits:
            faults.append(f"capture: {len(flops)} flops match {pattern}, against {lane_bits} lane pins")
        box = region["boxes"][0]
        for flop in flops:
            component = placed["components"][flop]
            if flop not in group["members"]:
                faults.append(f"capture: {flop} is not in group {name}")
            elif component["place"] is None or not inside(box, component, masters, dbu):
                faults.append(f"capture: {flop} lies outside its fence")
            if netlist.port_behind(flop, "CLK") != clock:
                faults.append(f"capture: {flop} is not clocked by {clock}")
        row_count = len({placed["components"][flop]["place"][2] for flop in flops
                         if placed["components"][flop]["place"]})
        if row_count != rows:
            faults.append(f"capture: flops of {clock} stand in {row_count} rows, planned {rows}")
        for other, component in placed["components"].items():
            if other in group["members"] or component["place"] is None:
                continue
            # Fill closes the rows of a routed layout, fence rows too
            if component["master"].startswith(("FILLER", "DECAP")):
                continue
            _, x, y, _ = component["place"]
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                faults.append(f"capture: {other} stands in fence {name}")
        if clock in lane_groups:
            pins_centre = (lane_groups[clock][0] + lane_groups[clock][1]) / 2
            fence_centre = (box[0] + box[2]) / 2 / dbu
            if abs(pins_centre - fence_centre) > CENTRE_TOLERANCE_UM:
                faults.append(f"capture: fence of {clock} is not centred under its pins")
        notes.append(f"capture: {len(flops)} flops of {clock} in {row_count} rows, fence "
                     f"{(box[2] - box[0]) / dbu:.1f} x {(box[3] - box[1]) / dbu:.2f} um")


def check_scan(settings, placed, netlist, faults, notes):
    clocks = settings.get("SCAN_CHAIN_CLOCKS", "").split()
    scan_in, scan_out = settings.get("SCAN_IN", "scan_in"), settings.get("SCAN_OUT", "scan_out")
    scan_flops = {name for name, component in placed["components"].items()
                  if component["master"].startswith("SDF")}
    stitched = set()
    sync_first = settings.get("SCAN_SYNC_FIRST", "").split()
    if not clocks:
        faults.append("scan: SCAN_CHAIN_CLOCKS is empty")
    for chain, clock in enumerate(clocks):
        start = f"{scan_in}[{chain}]"
        end = f"{scan_out}[{chain}]"
        if start not in placed["pins"] or end not in placed["pins"]:
            faults.append(f"scan: chain {chain} has no {start} or {end}")
            continue
        members = []
        net = placed["pins"][start]["net"]
        reached_end = False
        while net:
            loads = [(inst, pin) for inst, pin, _ in netlist.loads_through_repeaters(net)
                     if pin == "SI" or (inst == "PIN" and pin == end)]
            if ("PIN", end) in loads:
                reached_end = True
                break
            if len(loads) != 1:
                faults.append(f"scan: chain {chain} forks or stops after {len(members)} flops")
                break
            flop = loads[0][0]
            if flop in stitched:
                faults.append(f"scan: chain {chain} meets {flop} twice")
                break
            stitched.add(flop)
            members.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        if not reached_end or not members:
            faults.append(f"scan: chain {chain} does not reach {end}")
            continue
        domains = {netlist.port_behind(flop, "CLK") for flop in members}
        if domains != {clock}:
            faults.append(f"scan: chain {chain} holds flops of {sorted(map(str, domains))}, planned {clock}")
        for position, flop in (("starts", members[0]), ("ends", members[-1])):
            named = any(fnmatch.fnmatchcase(flop.replace("\\", ""), pattern) for pattern in sync_first)
            if named or netlist.is_first_stage(flop):
                faults.append(f"scan: chain {chain} {position} on synchronizer first stage {flop}")
        notes.append(f"scan chain {chain}: {len(members)} flops on {clock}")
    if scan_flops - stitched:
        faults.append(f"scan: {len(scan_flops - stitched)} scan flops are on no chain, "
                      f"such as {sorted(scan_flops - stitched)[0]}")

    enable = settings.get("SCAN_ENABLE", "scan_en")
    if enable not in placed["pins"]:
        faults.append(f"scan: no port {enable}")
        return
    loads = netlist.loads_through_repeaters(placed["pins"][enable]["net"])
    reached = {inst for inst, pin, inversions in loads if pin == "SE" and inversions % 2 == 0}
    inverted = {inst for inst, pin, inversions in loads if pin == "SE" and inversions % 2}
    if scan_flops - reached:
        faults.append(f"scan: {len(scan_flops - reached)} scan enables are not driven by {enable}")
    if inverted:
        faults.append(f"scan: {len(inverted)} scan enables see {enable} inverted")
    fanout = max((len(netlist.design["nets"][net]) - 1 for net in tree_nets(netlist, enable)), default=0)
    notes.append(f"scan enable tree: {len(reached)} loads, largest fanout {fanout}")
    limit = int(settings.get("SCAN_ENABLE_FANOUT", "0") or 0)
    if not limit or fanout > limit:
        faults.append(f"scan: a net of the scan enable tree drives {fanout} pins, over {limit}")


def tree_nets(netlist, port):
    nets = [netlist.design["pins"][port]["net"]]
    for net in nets:
        for inst, pin in netlist.design["nets"].get(net, []):
            if inst != "PIN" and netlist.direction(inst, pin) == "INPUT" and netlist.is_repeater(inst):
                output = [p for p, info in netlist.master(inst)["pins"].items()
                          if info["direction"] == "OUTPUT"][0]
                following = netlist.net_of.get((inst, output))
                if following and following not in nets:
                    nets.append(following)
    return nets


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed partition to its floorplan and scan plan.")
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--pins", help="DEF excerpt whose pins replace the placed ones")
    arguments = parser.parse_args()

    faults, notes = [], []
    try:
        settings = read_settings(arguments.config)
        masters = read_lef(arguments.lef)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        if arguments.pins:
            placed["pins"].update(read_def(arguments.pins)["pins"])
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 1

    netlist = Netlist(placed, masters)
    check_settings(settings, placed, faults)
    check_utilization(settings, floorplan, masters, faults, notes)
    lane_groups = check_pins(placed, faults, notes)
    check_capture(settings, placed, masters, netlist, lane_groups, faults, notes)
    check_scan(settings, placed, netlist, faults, notes)

    for note in notes:
        print(f"  {note}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{'FAIL' if faults else 'PASS'}: floorplan and scan check of {arguments.placed}, "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
