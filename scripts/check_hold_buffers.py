#!/usr/bin/env python3
"""Hold the area of the hold buffers to 2% of the cell area of a placed DEF."""

import argparse
import os
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def read_components(path):
    """Instance name and master of every component of a DEF."""
    components = {}
    inside = False
    statement = ""
    for line in open(path):
        text = line.strip()
        if text.startswith("COMPONENTS "):
            inside = True
            continue
        if not inside:
            continue
        if text.startswith("END COMPONENTS"):
            return components
        statement += " " + text
        if not text.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"{path}: unparsed component: {' '.join(words)[:80]}")
        components[words[1].replace("\\", "")] = words[2]
    sys.exit(f"{path}: no complete COMPONENTS section")


def read_hold_list(path):
    """Names of the cells that hold repair added, one 'name master' a line."""
    names = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2 or not words[1].startswith("sky130_"):
            sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
        names.append(words[0].replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("hold_lists", nargs="+", help="cells added by hold repair, 'name master' a line")
    parser.add_argument("--lef", action="append", help="LEF files for cell sizes")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef"
    sizes = read_lef_sizes(args.lef or [platform / "sky130_fd_sc_hd_merged.lef"])
    components = read_components(args.def_file)
    hold_names = [name for path in args.hold_lists for name in read_hold_list(path)]

    unknown = sorted({master for master in components.values() if master not in sizes and master != SRAM})
    if unknown:
        sys.exit(f"{args.def_file}: no size for {', '.join(unknown[:5])}")
    cell_area = sum(sizes[master] for master in components.values()
                    if master != SRAM and not PHYSICAL.search(master))
    present = [name for name in hold_names if name in components]
    hold_area = sum(sizes[components[name]] for name in present)
    share = 100 * hold_area / cell_area if cell_area else float("inf")

    if len(present) < len(hold_names):
        print(f"NOTE {len(hold_names) - len(present)} listed hold buffers are no longer in the layout")
    passed = share < LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} hold buffers: {len(present)} cells, {hold_area:.0f} um2 of "
          f"{cell_area:.0f} um2 of cells, {share:.2f}% (limit {LIMIT_PCT:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
