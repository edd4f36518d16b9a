#!/usr/bin/env python3
"""Frozen macro check"""

# Seen failing on a bad input: in a copy of the ECO DEF with u_history.g_bank[5] moved 0.46 um west,
# u_mask.u_sram turned from N to FN and u_history.g_bank[6] renamed to g_bank[7], it printed a FAIL line for
# each of the four and exited with 1.

import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(message):
    print(f"check_macros: FAIL {message}")
    sys.exit(1)


def read_blocks(paths):
    blocks = set()
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    master = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and master is not None:
                    blocks.add(master)
                    master = None
    if not blocks:
        fail(f"no macro of class BLOCK in {' '.join(paths)}")
    return blocks


def read_macros(path, blocks):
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

    macros = {}
    count = 0
    for entry in " ".join(entries).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        count += 1
        found = COMPONENT.match(entry)
        if not found:
            fail(f"unread component in {path}: {entry[:80]}")
        name, master, rest = found.groups()
        if master not in blocks:
            continue
        placed = PLACEMENT.search(rest)
        if not placed:
            fail(f"macro {name} is not placed in {path}")
        status, x, y, orientation = placed.groups()
        macros[name] = (master, status, int(x) / units, int(y) / units, orientation)
    if count != declared:
        fail(f"{path} declares {declared} components and holds {count}")
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("changed", help="DEF of the ECO revision")
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, for the masters of class BLOCK")
    arguments = parser.parse_args()

    blocks = read_blocks(arguments.lef)
    print(f"check_macros: reading {arguments.base}")
    base = read_macros(arguments.base, blocks)
    print(f"check_macros: reading {arguments.changed}")
    changed = read_macros(arguments.changed, blocks)
    if not base:
        fail(f"no macro in {arguments.base}")

    # Compare every macro of either revision
    faults = []
    for name in sorted(set(base) | set(changed)):
        if name not in changed:
            faults.append(f"{name} is missing from the ECO layout")
            continue
        if name not in base:
            faults.append(f"{name} ({changed[name][0]}) is not in the base layout")
            continue
        master, status, x, y, orientation = changed[name]
        base_master, base_status, base_x, base_y, base_orientation = base[name]
        found = []
        if master != base_master:
            found.append(f"{name} is {master}, was {base_master}")
        if (x, y, orientation) != (base_x, base_y, base_orientation):
            found.append(f"{name} is at ({x:.3f} {y:.3f}) {orientation}, was ({base_x:.3f} {base_y:.3f}) {base_orientation}")
        if status != base_status:
            found.append(f"{name} is {status}, was {base_status}")
        if not found:
            print(f"  {name} {master} ({x:.3f} {y:.3f}) {orientation} {status}")
        faults += found

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_macros: FAIL, {len(faults)} faults in {len(base)} macros")
        return 1
    print(f"check_macros: PASS, {len(base)} macros in place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
