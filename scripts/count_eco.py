#!/usr/bin/env python3
"""ECO instance count"""

# Seen failing on a bad input: with the limit at 295 and a copy of the ECO DEF in which one SRAM was moved and
# another turned, it printed "count_eco: FAIL, 296 instances added and moved, limit 295" and exited with 1. On a
# DEF cut off inside its components it printed "has no complete COMPONENTS section" and exited with 1.

import argparse
import re
import sys
from collections import Counter

# LEF classes of cells that carry no logic
PHYSICAL_CLASSES = {"SPACER": "fill", "WELLTAP": "tap", "ANTENNACELL": "antenna diode"}
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(message):
    print(f"count_eco: FAIL {message}")
    sys.exit(1)


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                elif words[0] == "CLASS" and master is not None and master not in classes:
                    classes[master] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "END" and words[1:2] == [master]:
                    master = None
    if not classes:
        fail(f"no cell class in {' '.join(paths)}")
    return classes


# Read the COMPONENTS section alone, which ends long before the nets
def read_components(path):
    units = None
    declared = None
    entries = []
    with open(path) as layout:
        for line in layout:
            if declared is None:
                found = re.match(r"UNITS DISTANCE MICRONS\s+(\d+)\s*;", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            entries.append(line)
        else:
            fail(f"{path} has no complete COMPONENTS section")
    if units is None:
        fail(f"{path} gives no distance units")

    components = {}
    for entry in " ".join(entries).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = COMPONENT.match(entry)
        if not found:
            fail(f"unread component in {path}: {entry[:80]}")
        name, master, rest = found.groups()
        placed = PLACEMENT.search(rest)
        where = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4)) if placed else None
        components[name] = (master, where)
    if len(components) != declared:
        fail(f"{path} declares {declared} components and holds {len(components)}")
    return components


def describe(where):
    if where is None:
        return "unplaced"
    return f"({where[0]:.3f} {where[1]:.3f}) {where[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("changed", help="DEF of the ECO revision")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the cell classes")
    parser.add_argument("--limit", type=int, default=400, help="most instances added and moved together")
    parser.add_argument("--list", help="file for the changed instances")
    arguments = parser.parse_args()

    classes = read_classes(arguments.lef)
    print(f"count_eco: reading {arguments.base}")
    base = read_components(arguments.base)
    print(f"count_eco: reading {arguments.changed}")
    changed = read_components(arguments.changed)
    print(f"count_eco: {len(base)} components before, {len(changed)} after")

    def kind(master):
        return PHYSICAL_CLASSES.get(classes.get(master, "").replace("CORE ", ""), "logic")

    # Sort every name into its change
    # A resized cell that also shifted counts as moved and as resized, as in the sign-off frozen figures.
    changes = {"added": [], "moved": [], "removed": [], "resized": []}
    for name, (master, where) in changed.items():
        if name not in base:
            changes["added"].append(name)
            continue
        base_master, base_where = base[name]
        if base_where != where:
            changes["moved"].append(name)
        if base_master != master:
            changes["resized"].append(name)
    changes["removed"] = [name for name in base if name not in changed]

    # Count logic and physical cells apart
    counts = {change: Counter() for change in changes}
    for change, names in changes.items():
        for name in names:
            master = (changed if name in changed else base)[name][0]
            counts[change][kind(master)] += 1
    unknown = sorted({master for master, _ in list(base.values()) + list(changed.values()) if master not in classes})
    if unknown:
        print(f"count_eco: {len(unknown)} masters have no LEF class and count as logic: {' '.join(unknown[:4])}")

    kinds = ["logic"] + list(PHYSICAL_CLASSES.values())
    print()
    print(f"{'change':<10}" + "".join(f"{name:>16}" for name in kinds))
    for change in changes:
        print(f"{change:<10}" + "".join(f"{counts[change][name]:>16}" for name in kinds))
    print()

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for change, names in changes.items():
                for name in sorted(names):
                    master = (changed if name in changed else base)[name][0]
                    if kind(master) != "logic":
                        continue
                    if change == "moved":
                        detail = f"{describe(base[name][1])} to {describe(changed[name][1])}"
                    elif change == "resized":
                        detail = f"{base[name][0]} to {master}"
                    else:
                        detail = master
                    print(f"{change} {name} {detail}", file=listing)
        print(f"count_eco: changed logic cells listed in {arguments.list}")

    added = counts["added"]["logic"]
    moved = counts["moved"]["logic"]
    print(f"count_eco: {added} added, {moved} moved, {counts['removed']['logic']} removed, "
          f"{counts['resized']['logic']} resized")
    if added + moved > arguments.limit:
        print(f"count_eco: FAIL, {added + moved} instances added and moved, limit {arguments.limit}")
        return 1
    print(f"count_eco: PASS, {added + moved} instances added and moved, limit {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
