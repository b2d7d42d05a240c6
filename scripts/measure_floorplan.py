#!/usr/bin/env python3
# ==============================================================================
# measure_floorplan.py : partition starting utilization and channel widths
# ==============================================================================

import argparse
import sys

UTILIZATION_TARGET = 58.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 10.0
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
SWAPPED = ("E", "W", "FE", "FW")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES", "VIAS")


class CannotMeasure(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def lines_of(path):
    try:
        with open(path) as text:
            return text.read().splitlines()
    except OSError as error:
        raise CannotMeasure(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    """Sizes of macros and sites in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in lines_of(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:2] == ["END", name]:
                name = None
    if not sizes:
        raise CannotMeasure(f"no MACRO or SITE size in {' '.join(paths)}")
    return sizes


def def_statements(path):
    """(section, words) of each statement, a statement ending at its semicolon."""
    section = None
    words = []
    for line in lines_of(path):
        line_words = line.split()
        if not line_words or line_words[0].startswith("#"):
            continue
        if not words and len(line_words) == 2 and line_words[0] == "END":
            section = None
            continue
        words += line_words
        if words[-1] != ";":
            continue
        if section is None and words[0] in SECTIONS:
            section = words[0]
        else:
            yield section, words
        words = []


def read_def(path):
    design = {"dbu": None, "rows": [], "components": {}}
    for section, words in def_statements(path):
        if section is None and words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif section is None and words[0] == "ROW":
            columns = int(words[7]) if "DO" in words else 1
            rows = int(words[9]) if "BY" in words else 1
            design["rows"].append((words[2], columns * rows))
        elif section == "COMPONENTS" and words[0] == "-":
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["components"][words[1].replace("\\", "")] = (words[2], place)
    if design["dbu"] is None:
        raise CannotMeasure(f"{path}: no UNITS DISTANCE MICRONS")
    return design


# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------

def utilization(floorplan_def, sizes):
    design = read_def(floorplan_def)
    core = 0.0
    for site, count in design["rows"]:
        if site not in sizes:
            raise CannotMeasure(f"no LEF size for site {site}")
        width, height = sizes[site]
        core += count * width * height
    if core <= 0:
        raise CannotMeasure(f"{floorplan_def}: no rows")
    area = 0.0
    for name, (master, place) in design["components"].items():
        if master.startswith(PHYSICAL_CELLS):
            continue
        if master not in sizes:
            raise CannotMeasure(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        area += width * height
    percent = 100.0 * area / core
    passed = abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    return [(passed, "partition utilization",
             f"{percent:5.1f} % ({area:.1f} of {core:.1f} um2 of rows), "
             f"target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}")]


def channels(top_def, partition_lef, blocks):
    design = read_def(top_def)
    sizes = read_lef([partition_lef])
    dbu = design["dbu"]
    boxes = []
    for block in blocks:
        if block not in design["components"]:
            raise CannotMeasure(f"{top_def}: no instance {block}")
        master, place = design["components"][block]
        if place is None:
            raise CannotMeasure(f"{top_def}: {block} is not placed")
        if master not in sizes:
            raise CannotMeasure(f"{partition_lef}: no MACRO {master}")
        width, height = sizes[master]
        x, y, orient = place
        if orient in SWAPPED:
            width, height = height, width
        boxes.append((x / dbu, y / dbu, x / dbu + width, block))

    verdicts = []
    ordered = sorted(boxes)
    if [box[3] for box in ordered] != list(blocks):
        verdicts.append((False, "partition order",
                         f"{' '.join(box[3] for box in ordered)} from left to right, planned {' '.join(blocks)}"))
    rows = {box[1] for box in boxes}
    if len(rows) != 1:
        verdicts.append((False, "partition row", f"bottoms at {sorted(rows)} um, planned one row"))
    for left, right in zip(ordered, ordered[1:]):
        gap = right[0] - left[2]
        verdicts.append((0.0 <= gap <= CHANNEL_MAX_UM, f"channel {left[3]} {right[3]}",
                         f"{gap:6.2f} um, limit 0 to {CHANNEL_MAX_UM:.0f}"))
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="Partition utilization and channels between partitions")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF")
    parser.add_argument("--floorplan", help="partition DEF at the floorplan stage")
    parser.add_argument("--top", help="top-level DEF")
    parser.add_argument("--partition-lef", help="partition abstract")
    parser.add_argument("--blocks", nargs="+", default=[f"u_channel{n}" for n in range(4)])
    args = parser.parse_args()

    verdicts = []
    try:
        if not args.floorplan and not args.top:
            raise CannotMeasure("give --floorplan, --top or both")
        if args.floorplan:
            verdicts += utilization(args.floorplan, read_lef(args.lef))
        if args.top:
            if not args.partition_lef:
                raise CannotMeasure("--top needs --partition-lef")
            verdicts += channels(args.top, args.partition_lef, args.blocks)
    except CannotMeasure as error:
        for passed, name, figures in verdicts:
            print(f"{'PASS' if passed else 'FAIL'}  {name:<30} {figures}")
        print(f"ERROR  {error}")
        return 2

    for passed, name, figures in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<30} {figures}")
    return 0 if all(passed for passed, _, _ in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
