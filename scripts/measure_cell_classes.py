#!/usr/bin/env python3
# ==============================================================================
# measure_cell_classes.py : cells of a level by the step that made them
# ==============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "tri", "supply0", "supply1"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|max_length)\d+$")
CONE_DEPTH = 12
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

# Databases of the flow in order. Synthesis stands for the synthesized netlist.
SYNTHESIS     = "synthesis"
FLOORPLAN     = "2_1_floorplan"
TAPCELL       = "2_3_floorplan_tapcell"
GLOBAL_PLACE  = "3_3_place_gp"
RESIZE        = "3_4_place_resized"
DETAIL_PLACE  = "3_5_place_dp"
CLOCK_TREE    = "4_1_cts"
GLOBAL_ROUTE  = "5_1_grt"
DETAIL_ROUTE  = "5_2_route"
FILL          = "5_3_fillcell"
ECO           = "5_4_eco"
FINAL         = "6_final"
STAGES = (SYNTHESIS, FLOORPLAN, TAPCELL, GLOBAL_PLACE, RESIZE, DETAIL_PLACE, CLOCK_TREE,
          GLOBAL_ROUTE, DETAIL_ROUTE, FILL, ECO, FINAL)


class CannotMeasure(Exception):
    pass


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# A rule gives the class, the stages that may make the cell, a pattern of its
# name and of its master, and whether it must stand on the scan enable tree
# (None: either). Every cell must match exactly one rule. Counted classes
# make up the placed count, the others are listed apart.
Rule = collections.namedtuple("Rule", "kind label stages name master tree counted")

REGISTER = r"^(DFF|SDF|DHL|DLL|ASYNC)"
RULES = (
    Rule("logic from synthesis", "registers", (SYNTHESIS,), None, REGISTER, None, True),
    Rule("logic from synthesis", "clock gates", (SYNTHESIS,), None, r"^ICG", None, True),
    Rule("logic from synthesis", "tie cells", (SYNTHESIS,), None, r"^TIE", None, True),
    Rule("logic from synthesis", "other logic", (SYNTHESIS,), None,
         r"^(?!DFF|SDF|DHL|DLL|ASYNC|ICG|TIE)\w+_ASAP7_75t_", None, True),
    Rule("repeaters and slew repair", "rebuffer*, repair_design in global placement",
         (GLOBAL_PLACE,), r"^rebuffer\d+$", REPEATER, False, True),
    Rule("repeaters and slew repair", "load_slew*, max_length*",
         (RESIZE, CLOCK_TREE, GLOBAL_ROUTE, ECO), r"^(load_slew|max_length)\d+$", REPEATER, False, True),
    Rule("timing repair", "rebuffer*, repair_timing",
         (FLOORPLAN, DETAIL_PLACE, CLOCK_TREE, GLOBAL_ROUTE, ECO), r"^rebuffer\d+$", REPEATER, False, True),
    Rule("timing repair", "remap*, logic rebuilt by repair_timing",
         (DETAIL_PLACE, CLOCK_TREE, GLOBAL_ROUTE, ECO), r"^remap\d+$", STANDARD_CELL.pattern, None, True),
    Rule("hold buffers", "hold*, repair_timing",
         (DETAIL_PLACE, CLOCK_TREE, GLOBAL_ROUTE, ECO), r"^hold\d+$", REPEATER, None, True),
    Rule("clock tree", "clkbuf_*, clock_tree_synthesis", (CLOCK_TREE,), r"^clkbuf_\w+$", REPEATER, None, True),
    Rule("clock tree", "clk_trunk_*, clk_branch_*, clk_tap_*, trunk",
         (CLOCK_TREE,), r"^clk_(trunk|branch|tap)_\w+$", REPEATER, None, True),
    Rule("clock tree", "clk_<tap>[_gates, _port, _grant], leaf roots",
         (CLOCK_TREE,), r"^clk_(sram[01]|sched|egress|regs)(_gates|_port|_grant)?$", REPEATER, None, True),
    Rule("clock tree", "clk_leaf_*, SRAM leaves", (CLOCK_TREE,), r"^clk_leaf_\w+$", REPEATER, None, True),
    Rule("clock tree", "pad_*, balance pads", (CLOCK_TREE,), r"^pad_\w+_\d+$", REPEATER, None, True),
    Rule("clock tree", "*_copyN, clock gate copies", (CLOCK_TREE,), r"_copy\d+$", r"^ICG", None, True),
    Rule("clock tree", "rd_clkN_spine*, rd_clkN_row*, lane spines",
         (CLOCK_TREE,), r"^rd_clk\d+_(spine|row)\d+$", REPEATER, None, True),
    Rule("ECO trim pads", "trim_*, clock trim in the ECO", (ECO,), r"^trim_\w+$", REPEATER, None, True),
    Rule("port buffers", "input*, output*, buffer_ports", (GLOBAL_PLACE,), r"^(input|output)\d+$",
         REPEATER, None, True),
    Rule("port buffers", "port_buffer_*, partition links", (DETAIL_PLACE,), r"^port_buffer_\w+$",
         REPEATER, None, True),
    Rule("scan enable tree", "rebuffer*, load_slew*, max_length* on scan_en",
         (GLOBAL_PLACE, RESIZE, DETAIL_PLACE, CLOCK_TREE, GLOBAL_ROUTE, ECO), REPAIR_BUFFER.pattern,
         REPEATER, True, True),
    Rule("scan taps", "scan_tap_*, scan stitching", (GLOBAL_PLACE,), r"^scan_tap_\d+_\d+$", REPEATER, None, True),
    Rule("tie cells", "TIEHI, TIELO, repair_tie_fanout", (FLOORPLAN,), None, r"^TIE(HI|LO)", None, True),
    Rule("listed apart", "macros", (SYNTHESIS,), None, r"^(?!\w+_ASAP7_75t_)", None, False),
    Rule("listed apart", "tap cells", (TAPCELL,), r"^TAP_TAPCELL_ROW_\w+$", r"^TAPCELL", None, False),
    Rule("listed apart", "endcaps", (TAPCELL,), r"^PHY_EDGE_ROW_\w+$", r"^TAPCELL", None, False),
    Rule("listed apart", "decaps", (FILL, ECO), r"^FILLER_\w+$", r"^DECAP", None, False),
    Rule("listed apart", "fill", (FILL, ECO), r"^FILLER_\w+$", r"^FILLER", None, False),
)


def matches(rule, name, master, stage, on_tree):
    if stage not in rule.stages:
        return False
    if rule.name and not re.search(rule.name, name):
        return False
    if rule.master and not re.search(rule.master, master):
        return False
    return rule.tree is None or rule.tree == on_tree


def classify(cells, stages, tree):
    """name -> rule of every cell, failing on a cell that matches no rule or two."""
    classes = {}
    for name, master in cells.items():
        found = [rule for rule in RULES if matches(rule, name, master, stages[name], name in tree)]
        if not found:
            raise CannotMeasure(f"no rule for instance {name} ({master}, made at {stages[name]})")
        if len(found) > 1:
            raise CannotMeasure(f"instance {name} ({master}) matches {found[0].label} and {found[1].label}")
        classes[name] = found[0]
    return classes


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def lines_of(path):
    try:
        with open(path) as text:
            return text.read().splitlines()
    except OSError as error:
        raise CannotMeasure(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    """name -> master of the instances of a flat netlist."""
    text = "\n".join(lines_of(path))
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise CannotMeasure(f"{path}: not one module")
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if plain(name) in cells:
            raise CannotMeasure(f"{path}: instance {plain(name)} twice")
        cells[plain(name)] = master
    if not cells:
        raise CannotMeasure(f"{path}: no instance")
    return cells


def read_listing(path):
    """name -> master, one instance a line, as measure_cell_stages.tcl writes them."""
    cells = {}
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if words[:1] and words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise CannotMeasure(f"{path}:{number}: not an instance and its master")
        cells[plain(words[0])] = words[1]
    if not cells:
        raise CannotMeasure(f"{path}: no instance")
    return cells


def read_lef(paths):
    """master -> names of its output pins."""
    outputs = {}
    for path in paths:
        master = pin = None
        for line in lines_of(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, pin = words[1], None
                outputs[master] = set()
            elif master and words[:1] == ["PIN"]:
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[master].add(pin)
            elif master and words[:2] == ["END", master]:
                master = None
    if not outputs:
        raise CannotMeasure(f"no MACRO in {' '.join(paths)}")
    return outputs


def def_statements(path, section):
    """Words of each statement of one section, a statement ending at its semicolon."""
    inside = False
    words = []
    for line in lines_of(path):
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []
    if not inside:
        raise CannotMeasure(f"{path}: no {section}")
    raise CannotMeasure(f"{path}: {section} has no END")


def wire_length(words, dbu):
    """Length of the routed wires of a net in um, vias and patches aside."""
    length = 0
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            previous = None
            index += 2
        elif word == "RECT":
            index += 6
        elif word == "VIRTUAL":
            previous = None
            index += 1
        elif word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
        else:
            index += 1
    return length / dbu


def read_def(path):
    design = {"dbu": None, "cells": {}, "inputs": set(), "nets": {}}
    for line in lines_of(path)[:100]:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["dbu"] = int(words[3])
    if design["dbu"] is None:
        raise CannotMeasure(f"{path}: no UNITS DISTANCE MICRONS")
    for words in def_statements(path, "COMPONENTS"):
        design["cells"][plain(words[1])] = words[2]
    for words in def_statements(path, "PINS"):
        if "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "INPUT":
            design["inputs"].add(plain(words[1]))

    # net -> pins as (instance or PIN, pin), and the length of its wires
    for words in def_statements(path, "NETS"):
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((plain(words[index + 1]), plain(words[index + 2])))
            index += 4
        design["nets"][plain(words[1])] = (pins, wire_length(words[index:], design["dbu"]))
    return design


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Connectivity:
    def __init__(self, design, outputs):
        cells = design["cells"]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.input_nets = collections.defaultdict(list)
        self.output_net = {}
        self.length = {}
        for net, (pins, length) in design["nets"].items():
            self.length[net] = length
            for instance, pin in pins:
                if instance == "PIN":
                    if pin in design["inputs"]:
                        self.driver[net] = ("PIN", pin)
                    continue
                if instance not in cells:
                    raise CannotMeasure(f"net {net} names instance {instance}, which has no component")
                master = cells[instance]
                if master not in outputs:
                    raise CannotMeasure(f"no LEF macro {master} ({instance})")
                if pin in outputs[master]:
                    self.driver[net] = (instance, pin)
                    self.output_net[instance] = net
                else:
                    self.loads[net].append((instance, pin))
                    self.input_nets[instance].append(net)

    def tree_below(self, net, through):
        """Cells of through that the net reaches through cells of through alone."""
        found = set()
        nets = [net]
        while nets:
            for instance, _ in self.loads[nets.pop()]:
                if instance in through and instance not in found:
                    found.add(instance)
                    if instance in self.output_net:
                        nets.append(self.output_net[instance])
        return found


# ------------------------------------------------------------------------------
# Repeater groups
# ------------------------------------------------------------------------------

def unit_of(source):
    kind, name = source
    if kind == "port":
        prefix = re.match(r"[a-z]+\d*_|[a-z]+", name)
        return f"ports {prefix.group() if prefix else name}*"
    if kind == "pin":
        return name.split("/")[0] + " pins"
    return name.split(".")[0]


def bus_of(source):
    kind, name = source
    name = name.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def named_source(driver, cells, synthesized):
    """A port, a partition pin or a named synthesized cell, else None."""
    instance, pin = driver
    if instance == "PIN":
        return ("port", pin)
    if not STANDARD_CELL.search(cells[instance]) and "." not in instance:
        return ("pin", f"{instance}/{pin}")
    if instance in synthesized and "." in instance:
        return ("cell", instance)
    return None


def sources(root, connectivity, cells, synthesized):
    """The root itself, or the nearest named sources in the input cone of an unnamed gate."""
    source = named_source(root, cells, synthesized)
    if source:
        return [source]
    found = []
    seen = {root[0]}
    frontier = [root[0]]
    for _ in range(CONE_DEPTH):
        following = []
        for gate in frontier:
            for net in connectivity.input_nets[gate]:
                driver = connectivity.driver.get(net)
                if driver is None:
                    continue
                source = named_source(driver, cells, synthesized)
                if source and source not in found:
                    found.append(source)
                elif not source and driver[0] not in seen:
                    seen.add(driver[0])
                    following.append(driver[0])
        if found or not following:
            break
        frontier = following
    return found


def repeater_groups(classes, connectivity, cells, synthesized):
    """(unit, bus) -> [repeaters, of them timing repair, wire um]"""
    layout_repeaters = {name for name, rule in classes.items()
                        if rule.kind != "logic from synthesis" and REPEATER.match(cells[name])}
    counted = [name for name, rule in classes.items()
               if rule.kind in ("repeaters and slew repair", "timing repair") and REPAIR_BUFFER.match(name)]

    roots = collections.defaultdict(list)
    for name in counted:
        instance = name
        while True:
            nets = connectivity.input_nets[instance]
            if len(nets) != 1:
                raise CannotMeasure(f"repeater {instance} has {len(nets)} input nets")
            driver = connectivity.driver.get(nets[0])
            if driver is None:
                raise CannotMeasure(f"net {nets[0]} into repeater {instance} has no driver")
            if driver[0] == "PIN" or driver[0] not in layout_repeaters:
                break
            instance = driver[0]
        roots[(driver, nets[0])].append(name)

    groups = {"unit": collections.defaultdict(lambda: [0, 0, 0.0]),
              "bus": collections.defaultdict(lambda: [0, 0, 0.0])}
    for (driver, net), members in roots.items():
        found = sources(driver, connectivity, cells, synthesized)
        if found:
            unit = collections.Counter(unit_of(source) for source in found).most_common(1)[0][0]
            bus = collections.Counter(bus_of(source) for source in found).most_common(1)[0][0]
        else:
            unit = bus = "unnamed logic"
        wire = connectivity.length.get(net, 0.0) + sum(
            connectivity.length.get(connectivity.output_net.get(member), 0.0) for member in members)
        timing = sum(classes[member].kind == "timing repair" for member in members)
        for kind, key in (("unit", unit), ("bus", bus)):
            groups[kind][key][0] += len(members)
            groups[kind][key][1] += timing
            groups[kind][key][2] += wire
    return len(counted), groups


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report_classes(level, before, after):
    print(f"Cells of {level} by class and rule, after synthesis and after layout")
    print(f"  {'Class and rule: names, made by':<58} {'Synthesis':>10} {'Layout':>10}")
    for counted in (True, False):
        kinds = dict.fromkeys(rule.kind for rule in RULES if rule.counted == counted)
        for kind in kinds:
            rules = [rule for rule in RULES if rule.kind == kind]
            if counted:
                print(f"  {kind:<58} {sum(before[r] for r in rules):>10,} {sum(after[r] for r in rules):>10,}")
            else:
                print(f"  {kind}, not counted")
            for rule in rules:
                print(f"    {rule.label:<56} {before[rule]:>10,} {after[rule]:>10,}")
        if counted:
            print(f"  {'total counted':<58} {sum(before[r] for r in RULES if r.counted):>10,} "
                  f"{sum(after[r] for r in RULES if r.counted):>10,}")
    print()


def report_groups(level, total, groups, count):
    for kind in ("unit", "bus"):
        ranked = sorted(groups[kind].items(), key=lambda item: (-item[1][0], item[0]))
        shown = sum(figures[0] for _, figures in ranked[:count])
        print(f"Repeaters of {level} by the {kind} that drives them, first {count} ({shown:,} of {total:,})")
        print(f"  {'Group':<48} {'Repeaters':>10} {'Timing repair':>14} {'Wire (um)':>12}")
        for key, (repeaters, timing, wire) in ranked[:count]:
            print(f"  {key:<48} {repeaters:>10,} {timing:>14,} {wire:>12,.0f}")
        print()


def main():
    parser = argparse.ArgumentParser(description="Cells of a level by the step that made them")
    parser.add_argument("--level", required=True, help="name of the level")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--stage", action="append", default=[], metavar="STAGE:LISTING",
                        help="instances of a stage database, in the order of the flow")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--groups", type=int, default=0, help="repeater groups shown, 0 for none")
    args = parser.parse_args()

    try:
        synthesized = read_netlist(args.synthesized)
        netlist = read_netlist(args.netlist)
        design = read_def(args.def_path)
        cells = design["cells"]
        connectivity = Connectivity(design, read_lef(args.lef))

        # Stage that made each cell: the first from which it stands in every later one
        listings = [(SYNTHESIS, synthesized)]
        for entry in args.stage:
            match = re.fullmatch(r"([^:]+):(.+)", entry)
            if not match or match.group(1) not in STAGES[1:]:
                raise CannotMeasure(f"--stage {entry} is not STAGE:LISTING, STAGE one of {' '.join(STAGES[1:])}")
            listings.append((match.group(1), read_listing(match.group(2))))
        order = [STAGES.index(stage) for stage, _ in listings]
        if order != sorted(set(order)):
            raise CannotMeasure("stages are not in the order of the flow")
        if listings[-1][1] != cells:
            raise CannotMeasure(f"the last stage listing, {listings[-1][0]}, differs from {args.def_path}")
        stages = {}
        for name in cells:
            for stage, listing in reversed(listings):
                if name not in listing:
                    break
                stages[name] = stage

        logical = {name: master for name, master in cells.items() if not master.startswith(PHYSICAL_CELLS)}
        if logical != netlist:
            differing = sorted(name for name in set(logical) | set(netlist)
                               if logical.get(name) != netlist.get(name))
            raise CannotMeasure(f"{args.def_path} and {args.netlist} differ at {len(differing)} "
                                f"instances, such as {differing[0]}")

        # Layout repeaters that scan_en reaches through layout repeaters alone
        if args.scan_enable not in design["inputs"]:
            raise CannotMeasure(f"{args.def_path}: no input port {args.scan_enable}")
        scan_net = next((net for net, driver in connectivity.driver.items()
                         if driver == ("PIN", args.scan_enable)), None)
        layout_repeaters = {name for name, master in cells.items()
                            if name not in synthesized and REPEATER.match(master)}
        tree = connectivity.tree_below(scan_net, layout_repeaters) if scan_net else set()

        classes = classify(cells, stages, tree)
        before = collections.Counter(
            classify(synthesized, dict.fromkeys(synthesized, SYNTHESIS), set()).values())
        after = collections.Counter(classes.values())
        groups = repeater_groups(classes, connectivity, cells, synthesized) if args.groups else None
    except CannotMeasure as error:
        print(f"ERROR  {error}")
        return 2

    report_classes(args.level, before, after)
    if groups:
        report_groups(args.level, *groups, args.groups)

    # Synthesized cells less those that layout removed are the ones kept, and
    # with the added ones they make up the final netlist.
    synthesized_cells = sum(before[rule] for rule in RULES if rule.counted)
    removed = sum(1 for name, master in synthesized.items()
                  if name not in cells and STANDARD_CELL.search(master))
    kept = sum(after[rule] for rule in RULES if rule.kind == "logic from synthesis")
    added = sum(after[rule] for rule in RULES if rule.counted and rule.kind != "logic from synthesis")
    netlist_cells = sum(1 for master in netlist.values() if STANDARD_CELL.search(master))
    passed = synthesized_cells - removed == kept and kept + added == netlist_cells
    print(f"{'PASS' if passed else 'FAIL'}  {'cell classes ' + args.level:<30} "
          f"{synthesized_cells:,} synthesized, {removed:,} removed, {kept:,} kept + {added:,} added "
          f"= {kept + added:,}, netlist {netlist_cells:,}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
