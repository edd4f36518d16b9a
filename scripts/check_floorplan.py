#!/usr/bin/env python3
"""Floorplan and scan check"""

# Seen failing on a bad input: in a copy of the placed DEF with one north bank turned from N to FS,
#   sed 's/\(u_history_bank\\\[4\\\].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/'
# the check printed "FAIL macros: u_history.u_history_bank\[4\].u_macro in the north row is FS, not N" and
# exited with 1. The DEF is a build output, so no copy of it is kept.

import argparse
import fnmatch
import re
import subprocess
import sys

SETTINGS = "flow/settings.tcl"
FLOORPLAN_REPORT = "build/floorplan/floorplan.rpt"
UTILIZATION_TOLERANCE_PCT = 2.0
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER_MASTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv)_\d+$")
TIE_MASTER = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
CLOCK_GATE_MASTER = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]

failures = []


def check(condition, group, message):
    if condition:
        return True
    failures.append(f"{group}: {message}")
    print(f"FAIL {group}: {message}")
    return False


def read_settings(names):
    script = f"source {SETTINGS}\n" + "".join(f'puts "{name} [join [set {name}]]"\n' for name in names)
    script += 'dict for {clock indexes} $scan_chains { puts "chain $clock [join $indexes]" }\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {"chains": {}}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        if name == "chain":
            clock, *indexes = value.split()
            values["chains"].update({int(index): clock for index in indexes})
        else:
            values[name] = " ".join(value.split())
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"check_floorplan: {SETTINGS} does not set {', '.join(missing)}")
    return values


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            key, _, value = line.strip().partition(" ")
            figures[key] = value
    return figures


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not found:
            sys.exit(f"check_floorplan: {path} has no {name} section")
        return [item.strip() for item in found.group(1).split(";") if item.strip()]

    components = {}
    for item in section("COMPONENTS"):
        found = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not found:
            sys.exit(f"check_floorplan: unplaced or unread component: {item[:80]}")
        name, master, x, y, orientation = found.groups()
        components[name] = (master, int(x) / units, int(y) / units, orientation)

    pins = {}
    for item in section("PINS"):
        name = re.match(r"- (\S+)", item).group(1)
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not (layer and placed):
            sys.exit(f"check_floorplan: pin {name} has no layer or place")
        pins[name] = (layer.group(1), int(placed.group(1)) / units, int(placed.group(2)) / units)

    nets = {}
    for item in section("NETS"):
        name = re.match(r"- (\S+)", item).group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])

    blockages = []
    for item in section("BLOCKAGES"):
        found = re.match(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if found:
            blockages.append([int(value) / units for value in found.groups()])

    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    return die, components, pins, nets, blockages, rows


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for block in re.split(r"^MACRO ", text, flags=re.M)[1:]:
            name = block.split()[0]
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    arguments = parser.parse_args()

    settings = read_settings([
        "cell_lef", "views_dir", "sram_masters", "bank_master", "mask_master", "target_utilization",
        "signal_layers", "north_pins", "south_pins", "west_pins", "kick_corridor", "macro_spacing",
        "gap_open_depth", "scan_chains", "scan_enable_port", "scan_in_port", "scan_out_port",
        "synchronizer_patterns", "tap_cell",
    ])
    sram_masters = settings["sram_masters"].split()
    print(f"check_floorplan: reading {arguments.def_file}")
    die, components, pins, nets, blockages, rows = read_def(arguments.def_file)
    sizes = master_sizes([settings["cell_lef"]] + [f"{settings['views_dir']}/{master}.lef" for master in sram_masters])
    core_left = min(row[0] for row in rows)
    core_right = max(row[0] + row[2] * row[3] for row in rows)
    core_bottom = min(row[1] for row in rows)
    core_top = max(row[1] for row in rows) + 2.72

    # Utilization
    print("check_floorplan: utilization")
    report = read_report(FLOORPLAN_REPORT)
    start = float(report["utilization_pct"])
    target = 100 * float(settings["target_utilization"])
    check(abs(start - target) <= UTILIZATION_TOLERANCE_PCT, "utilization",
          f"{start:.1f}% at the start, the target is {target:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} points")
    core_area = float(report["core_width_um"]) * float(report["core_height_um"])
    placed = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values()
                 if master in sizes and master != settings["tap_cell"] and "__fill" not in master and "decap" not in master)
    print(f"  start {start:.1f}%, placed {100 * placed / core_area:.1f}% without taps")

    # Routing layers
    print("check_floorplan: routing layers")
    check(settings["signal_layers"] == "met1-met4", "layers", f"signal layers are {settings['signal_layers']}, not met1-met4")
    check(report.get("signal_layers") == "met1-met4", "layers", "the floorplan was not made with met1-met4")
    for name, (layer, *_rest) in pins.items():
        check(layer in ROUTING_LAYERS, "layers", f"pin {name} is on {layer}")

    # Pin sides
    print("check_floorplan: pin sides")
    corridor = [core_left + float(value) for value in settings["kick_corridor"].split()]
    sides = {"north": settings["north_pins"].split(), "south": settings["south_pins"].split(),
             "west": settings["west_pins"].split()}
    for name, (layer, x, y) in pins.items():
        side = min([("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)],
                   key=lambda pair: pair[1])[0]
        wanted = [edge for edge, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        check(len(wanted) == 1, "pins", f"{name} matches the edges {wanted}")
        check(side in wanted, "pins", f"{name} is on the {side} edge, not the {'/'.join(wanted)} edge")
        if side in ("north", "south"):
            check(corridor[0] <= x <= corridor[1], "pins", f"{name} at x {x:.1f} lies outside the kick corridor")
    print(f"  {len(pins)} signal pins")

    # Macro rows
    # Seen failing: the turned bank of the note at the top of this file.
    print("check_floorplan: macros")
    macros = {name: value for name, value in components.items() if value[0] in sram_masters}
    check(len(macros) == 8, "macros", f"{len(macros)} SRAMs, the floorplan has 8")
    north = sorted((value[1], name) for name, value in macros.items() if abs(value[2] + sizes[value[0]][1] - core_top) < 3.0)
    south = sorted((value[1], name) for name, value in macros.items() if abs(value[2] - core_bottom) < 3.0)
    check(len(north) == 4 and len(south) == 4, "macros", f"{len(north)} macros flush north and {len(south)} flush south, not 4 and 4")
    for row, orientation in ((north, "N"), (south, "FS")):
        for x, name in row:
            check(macros[name][3] == orientation, "macros",
                  f"{name} in the {'north' if orientation == 'N' else 'south'} row is {macros[name][3]}, not {orientation}")
        if row:
            last = macros[row[-1][1]]
            check(core_right - (last[1] + sizes[last[0]][0]) < 1.0, "macros", f"the row ending with {row[-1][1]} is not flush east")
    if north:
        check(macros[north[0][1]][0] == settings["mask_master"], "macros", "the mask SRAM is not at the west end of the north row")

    # Gap blockages
    print("check_floorplan: gap blockages")
    depth = float(settings["gap_open_depth"])
    for row, channel_up in ((north, False), (south, True)):
        for (west_x, west), (east_x, east) in zip(row, row[1:]):
            west_master, _, _, _ = macros[west]
            _, _, east_y, _ = macros[east]
            gap_left = west_x + sizes[west_master][0]
            check(east_x - gap_left >= float(settings["macro_spacing"]) - 0.5, "gaps", f"{west} and {east} are {east_x - gap_left:.1f} um apart")
            height = sizes[macros[east][0]][1]
            data_edge = east_y + height if channel_up else east_y
            covering = [box for box in blockages if box[0] <= gap_left + 0.5 and box[2] >= east_x - 0.5]
            if not check(covering, "gaps", f"no blockage in the gap between {west} and {east}"):
                continue
            if channel_up:
                check(any(box[1] <= core_bottom + 0.5 and abs(box[3] - (data_edge - depth)) < 1.0 for box in covering),
                      "gaps", f"the gap west of {east} is not blocked from the core edge to {depth:.0f} um short of the channel")
            else:
                check(any(box[3] >= core_top - 0.5 and abs(box[1] - (data_edge + depth)) < 1.0 for box in covering),
                      "gaps", f"the gap west of {east} is not blocked from the core edge to {depth:.0f} um short of the channel")
    for name, (master, x, y, _) in components.items():
        # Soft blockages take repair buffers and the ties of the port 1 pins at the gaps' far ends
        if master in sram_masters or BUFFER_MASTER.match(master) or TIE_MASTER.match(master) or master == settings["tap_cell"]:
            continue
        if "__fill" in master or "decap" in master:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        center_x, center_y = x + width / 2, y + height / 2
        for box in blockages:
            check(not (box[0] < center_x < box[2] and box[1] < center_y < box[3]), "gaps", f"{name} ({master}) is placed in a gap blockage")

    # Scan chains
    print("check_floorplan: scan chains")
    loads = {}
    drivers = {}
    pin_net = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if net not in drivers and pins.get(pin) is not None:
                    drivers.setdefault(net, ("PIN", pin))
                loads.setdefault(net, []).append((instance, pin))
            elif pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    # Follow buffers and inverter pairs, which repair puts on scan and enable nets after placement
    # Seen failing: in a copy of the final DEF with the net after input11964 joined to the second inverter of its
    # pair, it printed "FAIL scan: u_regs.g_coef\[18\].entry1\[2\]$_DFF_PP0_ SCD sits behind an odd number of
    # inverters" and exited with 1.
    def sinks(net, inverted=False):
        found = []
        for instance, pin in loads.get(net, []):
            master = components[instance][0] if instance != "PIN" else ""
            if BUFFER_MASTER.match(master) and pin == "A":
                found += sinks(pin_net.get((instance, "X"), ""), inverted)
            elif INVERTER_MASTER.match(master) and pin == "A":
                found += sinks(pin_net.get((instance, "Y"), ""), not inverted)
            elif not inverted:
                found.append((instance, pin))
            elif pin in ("SCD", "SCE") or instance == "PIN":
                check(False, "scan", f"{instance} {pin} sits behind an odd number of inverters")
        return found

    def clock_source(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]][0]
            if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                net = pin_net.get((driver[0], "A"))
            elif CLOCK_GATE_MASTER.match(master):
                net = pin_net.get((driver[0], "CLK"))
            else:
                return None
        return None

    scan_flops = {instance for (instance, pin) in pin_net if pin == "SCD"}
    chains = settings["chains"]
    check(len(chains) == 8, "scan", f"{len(chains)} chains in the settings, the target is 8")
    synchronizer_patterns = settings["synchronizer_patterns"].split()
    stitched = set()
    for index, clock in sorted(chains.items()):
        scan_in = f"{settings['scan_in_port']}[{index}]"
        scan_out = f"{settings['scan_out_port']}[{index}]"
        if not (check(scan_in in pins, "scan", f"no port {scan_in}") and check(scan_out in pins, "scan", f"no port {scan_out}")):
            continue
        net = pin_net.get(("PIN", scan_in))
        length = 0
        last = None
        while True:
            targets = sinks(net)
            scan_targets = [target for target in targets if target[1] == "SCD" or target == ("PIN", scan_out)]
            if not check(len(scan_targets) == 1, "scan", f"chain {index} forks or breaks after {length} flops ({scan_targets[:3]})"):
                break
            instance, pin = scan_targets[0]
            if instance == "PIN":
                break
            if not check(instance not in stitched, "scan", f"chain {index} loops at {instance}"):
                break
            stitched.add(instance)
            length += 1
            last = instance
            source = clock_source(instance)
            check(source == clock, "scan", f"chain {index} on {clock} holds {instance} clocked by {source}")
            net = pin_net.get((instance, "Q"))
        if last is not None:
            check(not any(fnmatch.fnmatchcase(last, pattern) for pattern in synchronizer_patterns), "scan",
                  f"chain {index} ends on the synchronizer flop {last}")
        print(f"  chain {index} on {clock}: {length} flops")
    check(stitched == scan_flops, "scan", f"{len(scan_flops - stitched)} scan flops lie on no chain")
    enable = pin_net.get(("PIN", settings["scan_enable_port"]))
    enabled = {instance for instance, pin in sinks(enable) if pin == "SCE"}
    check(scan_flops <= enabled, "scan", f"{len(scan_flops - enabled)} scan flops miss {settings['scan_enable_port']}")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} faults")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
