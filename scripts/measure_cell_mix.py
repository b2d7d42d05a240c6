#!/usr/bin/env python3
# ==============================================================================
# measure_cell_mix.py : SLVT share of the cells of each level
# ==============================================================================

import argparse
import re
import sys

SLVT_MAX_PCT = 35.0
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(\w+?))\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.M)
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class CannotMeasure(Exception):
    pass


def count_cells(path):
    """Standard cells of a netlist and those of them in SLVT (*_SL)."""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise CannotMeasure(f"cannot read {path}: {error.strerror}")
    if not re.search(r"^\s*module\s", text, re.M):
        raise CannotMeasure(f"{path}: no module")
    cells = slvt = 0
    for master, flavour, _ in CELL.findall(text):
        if master.startswith(PHYSICAL_CELLS):
            continue
        cells += 1
        slvt += flavour == "SL"
    if cells == 0:
        raise CannotMeasure(f"{path}: no ASAP7 standard cell")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level")
    parser.add_argument("--level", action="append", required=True, metavar="NAME:COPIES:NETLIST",
                        help="a level, how often it is placed, and its final netlist")
    args = parser.parse_args()

    verdicts = []
    total_cells = total_slvt = 0
    try:
        for entry in args.level:
            match = re.fullmatch(r"([^:]+):(\d+):(.+)", entry)
            if not match:
                raise CannotMeasure(f"--level {entry} is not NAME:COPIES:NETLIST")
            name, copies, path = match.group(1), int(match.group(2)), match.group(3)
            cells, slvt = count_cells(path)
            total_cells += copies * cells
            total_slvt += copies * slvt
            verdicts.append((name, cells, slvt))
    except CannotMeasure as error:
        print(f"ERROR  {error}")
        return 2
    verdicts.append(("total", total_cells, total_slvt))

    failed = 0
    for name, cells, slvt in verdicts:
        share = 100.0 * slvt / cells
        passed = share <= SLVT_MAX_PCT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {'SLVT share ' + name:<30} "
              f"{share:5.1f} % ({slvt} of {cells} cells), limit {SLVT_MAX_PCT:.0f} %")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
