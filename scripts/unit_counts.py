#!/usr/bin/env python3
# ============================================================================
# unit_counts.py  per-unit cell counts of a hierarchical synthesis
# ============================================================================
# Reads the 'stat' report of synth_ecp5 -noflatten and prints, for every
# module, its own cells and its instance count in the image. A LUT figure is
# LUT4 plus two for every CCU2C. Packed cells add the six logic cells that
# nextpnr gives every TRELLIS_DPR16X4 (four in RAM mode, two for the write
# port).

import argparse
import re
import sys

CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def parse_stat(text):
    modules = {}
    sections = re.split(r"\n=== (.+?) ===\n", "\n" + text)
    for name, body in zip(sections[1::2], sections[2::2]):
        counts = {}
        for line in body.splitlines():
            match = re.match(r"\s+(\d+)\s+(?:[\d.]+\s+)?(\S+)\s*$", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
        modules[name.strip()] = counts
    return modules


def instance_counts(modules, top):
    # A module's count is the sum over its parents of the parent's count
    # times the number of instances the parent holds.
    totals = {top: 1}
    order = [top]
    index = 0
    while index < len(order):
        parent = order[index]
        index += 1
        for child, count in modules.get(parent, {}).items():
            if child in modules and child != parent:
                totals[child] = totals.get(child, 0) + totals[parent] * count
                if child not in order:
                    order.append(child)
    return totals


def short_name(name):
    name = re.sub(r"^\$paramod\$[0-9a-f]+\\", "", name)
    name = re.sub(r"^\$paramod\\", "", name)
    return re.sub(r"\\.*$", "", name)


def main():
    parser = argparse.ArgumentParser(description="per-unit counts of a synthesis report")
    parser.add_argument("stat", help="stat report of synth_ecp5 -noflatten")
    parser.add_argument("--top", default="fdf_top")
    args = parser.parse_args()

    try:
        text = open(args.stat).read()
    except OSError as error:
        sys.exit("unit_counts: %s" % error)
    modules = parse_stat(text)
    if args.top not in modules:
        sys.exit("unit_counts: no module %s in %s" % (args.top, args.stat))
    if "design hierarchy" in modules:
        del modules["design hierarchy"]
    totals = instance_counts(modules, args.top)

    print("%-28s %5s %6s %6s %6s %6s %6s %6s %7s" %
          ("module", "count", "LUT4", "CCU2C", "DPR", "FF", "EBR", "MULT", "cells"))
    image = dict.fromkeys(CELLS, 0)
    rows = []
    for name, counts in modules.items():
        copies = totals.get(name, 0)
        if copies == 0:
            continue
        own = [counts.get(cell, 0) for cell in CELLS]
        for cell, value in zip(CELLS, own):
            image[cell] += value * copies
        cells = own[0] + 2 * own[1] + 6 * own[2]
        rows.append((cells * copies, short_name(name), copies, own, cells))
    for _, name, copies, own, cells in sorted(rows, reverse=True):
        if cells == 0 and own[4] == 0 and own[5] == 0:
            continue
        print("%-28s %5d %6d %6d %6d %6d %6d %6d %7d" % ((name[:28], copies) + tuple(own) + (cells,)))
    cells = image["LUT4"] + 2 * image["CCU2C"] + 6 * image["TRELLIS_DPR16X4"]
    print("%-28s %5s %6d %6d %6d %6d %6d %6d %7d" %
          (("image", "") + tuple(image[cell] for cell in CELLS) + (cells,)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
