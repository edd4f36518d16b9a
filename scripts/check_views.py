#!/usr/bin/env python3
"""Check of the hand-off views"""

# Seen failing on bad inputs, each a copy of the base hand-off folder:
#   with the pin shapes of filter_kick[0] and filter_kick[1] swapped in the LEF, it printed "FAIL north edge order
#   differs from north.csv at position 0" and exited with 1;
#   with cocoa_exc_tt_025C_1v80.spef deleted, cocoa_exc_shift.sdc emptied and the slow Liberty renamed as the fast
#   one, it printed "FAIL cocoa_exc_tt_025C_1v80.spef is missing", "FAIL cocoa_exc_shift.sdc is empty" and "FAIL
#   clock-to-output does not fall from the slow to the fast corner", and exited with 1;
#   with constraints/func.sdc in place of the written one, it printed "FAIL cocoa_exc_func.sdc line 41 reads from
#   the machine: source /opt/signoff/sdc.tcl" and exited with 1.

import argparse
import csv
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met4", "met5"}
EDGES = ["north", "south"]
# Pin centres in the LEF and the pin order files are both written to the nanometre
POSITION_TOLERANCE = 0.002

faults = []


def fault(message):
    faults.append(message)
    print(f"check_views: FAIL {message}")


def read_text(path):
    with open(path, errors="replace") as stream:
        return stream.read()


def check_files(folder, design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_power.v"]
    names += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{design}_{mode}.sdc" for mode in MODES]
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fault(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            fault(f"{name} is empty")
    print(f"check_views: {len(names)} views looked for in {folder}")


def read_lef_pins(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}$", text, re.M | re.S)
    if not macro:
        fault(f"{path} has no macro {design}")
        return None, {}
    size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    if not size:
        fault(f"{path} has no size")
        return None, {}
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.M | re.S):
        use = re.search(r"^\s+USE (\w+) ;", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    fault(f"unread shape of pin {name}: {line.strip()}")
                    continue
                shapes.append((layer, *map(float, words[1:5])))
        if not (use and shapes):
            fault(f"pin {name} has no use or no shape")
            continue
        pins[name] = (use.group(1), shapes)
    return (float(size.group(1)), float(size.group(2))), pins


def edge_of(size, x, y):
    distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
    return min(distances, key=distances.get)


def check_lef(folder, design, pin_folder):
    size, pins = read_lef_pins(os.path.join(folder, f"{design}.lef"), design)
    if size is None:
        return
    supplies = [name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")]
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    print(f"check_views: LEF of {size[0]} by {size[1]} um, {len(signals)} signal and {len(supplies)} supply pins")

    # Layers of every pin
    for name, shapes in signals.items():
        layers = {shape[0] for shape in shapes}
        if not layers <= SIGNAL_LAYERS:
            fault(f"signal pin {name} on {', '.join(sorted(layers - SIGNAL_LAYERS))}")
    if len(supplies) != 2:
        fault(f"{len(supplies)} supply pins, 2 expected")
    for name in supplies:
        layers = {shape[0] for shape in pins[name][1]}
        if layers != SUPPLY_LAYERS:
            fault(f"supply pin {name} on {', '.join(sorted(layers))}, not on met4 and met5")

    # Edge and order of the neighbours' pins
    placed = {}
    for name, shapes in signals.items():
        layer, x_low, y_low, x_high, y_high = shapes[0]
        x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
        placed[name] = (edge_of(size, x, y), x, layer)
    for edge in EDGES:
        path = os.path.join(pin_folder, f"{edge}.csv")
        if not os.path.isfile(path):
            fault(f"no pin order file {path}")
            continue
        with open(path) as stream:
            rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
        if not rows or any(set(row) != {"pin", "x_um", "layer"} or None in row.values() for row in rows):
            fault(f"unread pin order file {path}")
            continue
        listed = [row["pin"] for row in rows]
        moved = []
        for row in rows:
            if row["pin"] not in placed:
                fault(f"{row['pin']} of {edge}.csv has no pin in the LEF")
                continue
            found_edge, x, layer = placed[row["pin"]]
            if found_edge != edge:
                fault(f"{row['pin']} is on the {found_edge} edge of the LEF, not the {edge} edge")
            elif abs(x - float(row["x_um"])) > POSITION_TOLERANCE or layer != row["layer"]:
                moved.append(f"{row['pin']} at x {x:.3f} um on {layer}, not {row['x_um']} on {row['layer']}")
        if moved:
            fault(f"{len(moved)} pins of {edge}.csv lie elsewhere in the LEF, first {'; '.join(moved[:3])}")
        on_edge = sorted((x, name) for name, (found_edge, x, _) in placed.items() if found_edge == edge)
        order = [name for _, name in on_edge]
        if order != listed:
            first = next((index for index, (a, b) in enumerate(zip(order, listed)) if a != b), min(len(order), len(listed)))
            fault(f"{edge} edge order differs from {edge}.csv at position {first}: "
                  f"LEF {order[first:first + 3]}, file {listed[first:first + 3]}")
        print(f"check_views: {edge} edge, {len(order)} pins in the LEF against {len(listed)} in {edge}.csv")


def check_liberty(folder, design):
    # Clock-to-output of one south pin, which must fall from the slow to the fast corner
    delays = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{design}_{corner}.lib")
        if not os.path.isfile(path):
            continue
        text = read_text(path)
        if not re.search(rf"^library \({re.escape(design)}_{corner}\) \{{", text, re.M):
            fault(f"{path} is not the library {design}_{corner}")
        if "SRAM" not in "".join(re.findall(r"/\*.*?\*/", text[:4000], re.S)):
            fault(f"{path} has no note on the SRAMs' typical view")
        block = re.search(r'pin\s*\(\s*"?drive_kick\[0\]"?\s*\)\s*\{(.*?)\n\s*pin\s*\(', text, re.S)
        pin = block and re.search(r'timing_type\s*:\s*rising_edge\s*;.*?'
                                  r'cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([\d.]+)', block.group(1), re.S)
        if not pin:
            fault(f"{path} has no clock-to-output arc at drive_kick[0]")
            continue
        delays[corner] = float(pin.group(1))
    if len(delays) == len(CORNERS):
        print("check_views: drive_kick[0] clock-to-output " +
              ", ".join(f"{delays[corner]:.3f} ns at {corner}" for corner in CORNERS))
        values = [delays[corner] for corner in CORNERS]
        if not values[0] > values[1] > values[2]:
            fault("clock-to-output does not fall from the slow to the fast corner")


def check_constraints(folder, design):
    for mode in MODES:
        path = os.path.join(folder, f"{design}_{mode}.sdc")
        if not os.path.isfile(path):
            continue
        text = read_text(path)
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0]
            if re.search(r"(^|[\s\[;])source\s", code) or "/opt/" in code:
                fault(f"{design}_{mode}.sdc line {number} reads from the machine: {line.strip()[:80]}")
        if "create_clock" not in text:
            fault(f"{design}_{mode}.sdc has no clock")
    print(f"check_views: constraints of {', '.join(MODES)} read")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--design", default="cocoa_exc")
    parser.add_argument("--pins", default="doc/pins", help="folder of north.csv and south.csv")
    arguments = parser.parse_args()

    print(f"check_views: checking {arguments.folder}")
    if not os.path.isdir(arguments.folder):
        fault(f"no folder {arguments.folder}")
    else:
        check_files(arguments.folder, arguments.design)
        if os.path.isfile(os.path.join(arguments.folder, f"{arguments.design}.lef")):
            check_lef(arguments.folder, arguments.design, arguments.pins)
        check_liberty(arguments.folder, arguments.design)
        check_constraints(arguments.folder, arguments.design)
    if faults:
        print(f"check_views: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
