#!/usr/bin/env python3
"""Kick adder cone of the ECO netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(sky130\w+)\s+(\S+)\s*\(\s*$')
PIN = re.compile(r'^\s*\.(\w+)\(\s*(.*?)\s*\),?\s*$')
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}

# Each cone: its end nets, named by a pattern over bit ranges, and the nets at which it starts
CONES = {
    "b": {
        "ends": [("u_limiter.kick_sum[{bit}]", None, "kick_sum", range(18))],
        "boundary": re.compile(r'^u_limiter\.(sel_q|sel_generate_q|sel_propagate_q)\[(\d+)\]$'),
    },
}


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    cells = {}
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
    if not cells:
        sys.exit(f"kick_cone: no cell in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=sorted(CONES), help="loop stage of the cone")
    parser.add_argument("netlist", help="synthesized netlist of the ECO revision")
    parser.add_argument("out", help="cell list for the layout patch")
    arguments = parser.parse_args()

    print(f"kick_cone: reading {arguments.netlist}")
    cells = read_netlist(arguments.netlist)
    driver = {}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # Walk back from every end net to the cone's boundary
    # Any other register, port or constant inside the cone means that the RTL changed more than the adder.
    stage = CONES[arguments.stage]
    boundary = stage["boundary"]
    ends = {}
    for pattern, pin, label, bits in stage["ends"]:
        for bit in bits:
            name = pattern.format(bit=bit)
            if pin is None:
                net = name
            elif name in cells:
                net = cells[name][1][pin]
            else:
                sys.exit(f"kick_cone: no register {name}")
            if net not in driver:
                sys.exit(f"kick_cone: no driver of {net}")
            if "$_" in driver[net] and pin is None:
                print(f"kick_cone: {name} is the output of {driver[net]}, with no cell between")
                continue
            ends[net] = f"@{label}[{bit}]"
    cone = []
    seen = set()
    pending = list(ends)
    while pending:
        net = pending.pop()
        if boundary.match(net):
            continue
        name = driver.get(net)
        if name is None:
            sys.exit(f"kick_cone: {net} has no driver inside the cone")
        if "$_" in name:
            sys.exit(f"kick_cone: the cone reaches register {name}")
        if name in seen:
            continue
        seen.add(name)
        cone.append(name)
        for pin, source in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                pending.append(source)

    # Name the cone's cells and nets apart from the base
    net_names = dict(ends)
    for name in cone:
        for pin, net in cells[name][1].items():
            found = boundary.match(net)
            if found:
                net_names[net] = f"@{found.group(1)}[{found.group(2)}]"
            elif net not in net_names:
                net_names[net] = f"u_limiter.kick_{arguments.stage}_n{len(net_names)}"
    with open(arguments.out, "w") as listing:
        for index, name in enumerate(sorted(cone)):
            kind, pins = cells[name]
            wiring = " ".join(f"{pin} {net_names[net]}" for pin, net in sorted(pins.items()))
            print(f"{kind} u_limiter.kick_{arguments.stage}_{index} {wiring}", file=listing)
    print(f"kick_cone: {len(cone)} cells in the stage {arguments.stage.upper()} cone, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
