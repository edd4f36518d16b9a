#!/usr/bin/env python3
"""Changed instances between two netlists"""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'^\s*(sky130\w+)\s+(\S+)\s*\(\s*$')
PIN = re.compile(r'^\s*\.(\w+)\(\s*(.*?)\s*\),?\s*$')
ASSIGN = re.compile(r'^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;')
MADE_UP = re.compile(r'(^|\.)_\d+_$')
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    cells = {}
    assigns = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found:
                current = (found.group(1), {})
                cells[plain(found.group(2))] = current
                continue
            if current is not None:
                pin = PIN.match(line)
                if pin:
                    current[1][pin.group(1)] = plain(pin.group(2))
                elif line.strip() == ");":
                    current = None
                continue
            found = ASSIGN.match(line)
            if found:
                assigns[plain(found.group(1))] = plain(found.group(2))
    if not cells:
        sys.exit(f"count_changes: no cell in {path}")
    return cells, assigns


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("dout")


def named_net(net):
    return not MADE_UP.search(net.split("[")[0])


def named_cell(name):
    return "$_" in name or not MADE_UP.search(name)


# Sign every cell by its type and its cones, a named cell by its name and type
# The fan-in sign follows the inputs back to named nets and the fan-out sign follows the readers forward, so a
# cell that is resized changes its own signs but leaves those of the cells around it.
def signatures(cells, assigns):
    driver = {}
    readers = {}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                driver[net] = (name, pin)
            else:
                readers.setdefault(net, []).append((name, pin))
    for net, source in assigns.items():
        readers.setdefault(source, []).append((net, "="))
    backward = {}
    forward = {}

    def net_back(net):
        while net in assigns and not named_net(net):
            net = assigns[net]
        if named_net(net) or net not in driver:
            return net
        name, pin = driver[net]
        if named_cell(name):
            return f"{name}/{pin}"
        return f"{cell_back(name)}/{pin}"

    def cell_back(name):
        if name not in backward:
            backward[name] = "loop"
            kind, pins = cells[name]
            inputs = ",".join(f"{pin}={net_back(net)}" for pin, net in sorted(pins.items())
                              if not is_output(pin))
            backward[name] = str(hash(f"{kind}({inputs})"))
        return backward[name]

    def net_forward(net):
        if named_net(net):
            return net
        ends = []
        for name, pin in readers.get(net, []):
            if pin == "=":
                ends.append(f"={net_forward(name)}")
            elif named_cell(name):
                ends.append(f"{name}/{pin}")
            else:
                ends.append(f"{cell_forward(name)}/{pin}")
        return str(hash(",".join(sorted(ends))))

    def cell_forward(name):
        if name not in forward:
            forward[name] = "loop"
            kind, pins = cells[name]
            outputs = ",".join(f"{pin}={net_forward(net)}" for pin, net in sorted(pins.items())
                               if is_output(pin))
            forward[name] = str(hash(f"{kind}({outputs})"))
        return forward[name]

    back_signs = {}
    forward_signs = {}
    for name, (kind, _) in cells.items():
        if named_cell(name):
            back_signs[name] = forward_signs[name] = f"name:{name}:{kind}"
        else:
            back_signs[name] = f"in:{cell_back(name)}"
            forward_signs[name] = f"out:{cell_forward(name)}"
    return back_signs, forward_signs


def unmatched(signs, extra):
    left = Counter(extra)
    found = []
    for name, sign in sorted(signs.items()):
        if left[sign] > 0:
            left[sign] -= 1
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--list", help="file for the changed instances")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)

    print(f"count_changes: reading {arguments.base} and {arguments.changed}")
    base_cells, base_assigns = read_netlist(arguments.base)
    changed_cells, changed_assigns = read_netlist(arguments.changed)
    base_all = signatures(base_cells, base_assigns)
    changed_all = signatures(changed_cells, changed_assigns)

    # Match the cells of both netlists by their fan-in signs, then what is left by their fan-out signs
    removed = list(base_cells)
    added = list(changed_cells)
    for kind in (0, 1):
        base_signs = {name: base_all[kind][name] for name in removed}
        changed_signs = {name: changed_all[kind][name] for name in added}
        base_count = Counter(base_signs.values())
        changed_count = Counter(changed_signs.values())
        removed = unmatched(base_signs, base_count - changed_count)
        added = unmatched(changed_signs, changed_count - base_count)

    total = len(removed) + len(added)
    outside = sum(1 for name in removed + added if not name.startswith("u_limiter."))
    print(f"count_changes: {len(base_cells)} cells before, {len(changed_cells)} after")
    print(f"count_changes: {len(removed)} removed, {len(added)} added, {outside} of them outside u_limiter")
    if arguments.list:
        with open(arguments.list, "w") as listing:
            for name in removed:
                print(f"- {base_cells[name][0]} {name}", file=listing)
            for name in added:
                print(f"+ {changed_cells[name][0]} {name}", file=listing)
    if total > arguments.limit:
        print(f"count_changes: FAIL, {total} changed instances, limit {arguments.limit}")
        return 1
    print(f"count_changes: PASS, {total} changed instances, limit {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
