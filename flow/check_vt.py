#!/usr/bin/env python3
# ==============================================================================
# check_vt.py    Share of SLVT standard cells in a layout
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 28.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")

# LEF classes that carry no logic and are left out of the count
EXCLUDED = {
    "BLOCK": "macros",
    "WELLTAP": "taps",
    "SPACER": "fillers and decaps",
    "ENDCAP": "endcaps",
    "ANTENNACELL": "antenna diodes",
}

# The kit's names for the same cells, where no LEF is given
EXCLUDED_NAMES = [
    (re.compile(r"TAPCELL"), "taps"),
    (re.compile(r"(FILLER|DECAP)"), "fillers and decaps"),
]


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_classes(paths):
    classes = {}
    for path in paths:
        name = None
        in_pin = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                classes[name] = ""
            elif name and words[0] == "PIN":
                in_pin = True
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == name:
                    name = None
                in_pin = False
            elif name and not in_pin and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
    return classes


def read_masters(path):
    masters = Counter()
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return masters
            elif inside and words[0] == "-" and len(words) > 2:
                masters[words[2]] += 1
    raise ValueError("%s has no complete COMPONENTS section" % path)


# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

def exclusion(master, classes):
    if classes is None:
        if not SUFFIX.search(master):
            return "macros"
        for pattern, group in EXCLUDED_NAMES:
            if pattern.match(master):
                return group
        return None
    words = classes[master].split()
    for word in words:
        if word in EXCLUDED:
            return EXCLUDED[word]
    return None


def main():
    parser = argparse.ArgumentParser(description="Counts standard cells by threshold flavour and holds SLVT to its share.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="*", help="cell and macro LEFs; without them, classes follow the kit's names")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        classes = read_classes(args.lefs) if args.lefs else None
        masters = read_masters(args.def_file)
    except (OSError, ValueError) as error:
        print("FAIL  SLVT share  cannot read the layout: %s" % error)
        return 1

    unknown = sorted(master for master in masters if classes is not None and master not in classes)
    counted = Counter()
    excluded = Counter()
    unflavoured = Counter()
    for master, number in masters.items():
        if master in unknown:
            continue
        group = exclusion(master, classes)
        if group:
            excluded[group] += number
            continue
        suffix = SUFFIX.search(master)
        if suffix:
            counted[FLAVOURS[suffix.group(1)]] += number
        else:
            unflavoured[master] += number

    total = sum(counted.values())
    basis = "classes from %d LEF files" % len(args.lefs) if args.lefs else "classes from the kit's cell names"
    print("threshold flavours of %s, %s" % (args.def_file, basis))
    print("counted: standard cells with logic, tie cells included")
    print("not counted: macros, taps, fillers, decaps, endcaps and antenna diodes")
    print()
    print("  %-8s %8s %8s" % ("flavour", "cells", "share"))
    for flavour in FLAVOURS.values():
        share = 100.0 * counted[flavour] / total if total else 0.0
        print("  %-8s %8d %7.1f%%" % (flavour, counted[flavour], share))
    print("  %-8s %8d" % ("total", total))
    print()
    print("not counted here: %s" % (", ".join("%s %d" % (group, excluded[group]) for group in sorted(excluded)) or "none"))

    faults = []
    if unknown:
        faults.append("%d masters in no LEF (%s)" % (len(unknown), " ".join(unknown[:4])))
    if unflavoured:
        faults.append("%d cells of no known flavour (%s)" % (sum(unflavoured.values()), " ".join(sorted(unflavoured)[:4])))
    if not total:
        faults.append("no standard cells counted")
    share = 100.0 * counted["SLVT"] / total if total else 0.0
    passed = not faults and share <= args.limit
    print("%-4s  SLVT share  %.1f%% of %d cells (limit %.0f%%)%s"
          % ("PASS" if passed else "FAIL", share, total, args.limit, "; " + "; ".join(faults) if faults else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
