#!/usr/bin/env python3
# Capacitance totals of SPEF files

import argparse
import statistics
import sys

SUPPLY_NETS = {"VDD", "VSS", "VPWR", "VGND", "vccd1", "vssd1"}
CLASSES = ("clock", "signal", "all")


def fail(message):
    print(f"spef_total: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Return each net's total, ground and coupling capacitance in pF, by net name without escapes."""
    names = {}
    nets = {}
    unit = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                net = [float(fields[2]), 0.0, 0.0]
                nets[plain(names.get(fields[1], fields[1]))] = net
                section = None
            elif keyword == "*CAP":
                section = "cap"
            elif keyword in ("*CONN", "*RES", "*INDUC", "*END", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif section == "names" and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "cap" and len(fields) == 3:
                net[1] += float(fields[2])
            elif section == "cap" and len(fields) == 4:
                net[2] += float(fields[3])
    if unit is None:
        fail(f"{path} has no *C_UNIT line")
    for values in nets.values():
        for index in range(3):
            values[index] *= unit
    return nets


def read_names(path):
    with open(path) as stream:
        return {plain(line.strip()) for line in stream if line.strip()}


def sums(nets, clock_nets):
    result = {label: [0, 0.0, 0.0, 0.0] for label in CLASSES}
    for name, values in nets.items():
        for label in ("clock" if name in clock_nets else "signal", "all"):
            result[label][0] += 1
            for index in range(3):
                result[label][index + 1] += values[index]
    return result


def main():
    parser = argparse.ArgumentParser(description="Sum the net capacitance of SPEF files and compare two of them")
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--labels", help="names of the files in the report, separated by commas")
    parser.add_argument("--clock-nets", help="file of clock net names, one a line")
    parser.add_argument("--expect-nets", help="file of the routed signal nets, one a line, that each SPEF must hold")
    parser.add_argument("--missing-limit", type=int, default=0,
                        help="routed signal nets that a SPEF may lack (default 0)")
    options = parser.parse_args()
    labels = options.labels.split(",") if options.labels else options.spef
    if len(labels) != len(options.spef):
        fail(f"{len(labels)} labels for {len(options.spef)} files")
    clock_nets = read_names(options.clock_nets) if options.clock_nets else set()
    expected = read_names(options.expect_nets) if options.expect_nets else None

    # Read each file in turn
    all_nets = []
    all_sums = []
    for label, path in zip(labels, options.spef):
        print(f"spef_total: reading {label} from {path}")
        try:
            nets = read_spef(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        except (ValueError, IndexError, KeyError, TypeError) as error:
            fail(f"{path} is malformed: {error}")
        if not nets:
            fail(f"{path} holds no *D_NET")

        # Leave out the supplies
        for name in [name for name in nets if name in SUPPLY_NETS]:
            del nets[name]

        # Check the file against the routed nets
        if expected is not None:
            missing = sorted(expected - nets.keys())
            print(f"spef_total: {label} holds {len(expected) - len(missing)} of {len(expected)} routed signal "
                  f"nets, {len(missing)} missing, limit {options.missing_limit}")
            if len(missing) > options.missing_limit:
                fail(f"{label} lacks {len(missing)} routed nets, for example {' '.join(missing[:5])}")

        # Sum by class
        totals = sums(nets, clock_nets)
        for name in CLASSES:
            count, total, ground, coupling = totals[name]
            print(f"spef_total: {label} {name} nets {count} total {total:.3f} pF ground {ground:.3f} pF "
                  f"coupling {coupling:.3f} pF")
        if totals["all"][1] <= 0.0:
            fail(f"{path} has no capacitance")
        all_nets.append(nets)
        all_sums.append(totals)

    # Compare two files
    if len(all_nets) == 2:
        first, second = all_sums
        for name in CLASSES:
            ratios = [first[name][index] / second[name][index] if second[name][index] else float("nan")
                      for index in (1, 2, 3)]
            print(f"spef_total: {labels[0]} over {labels[1]} {name} total {ratios[0]:.3f} ground {ratios[1]:.3f} "
                  f"coupling {ratios[2]:.3f}")
        common = [name for name in all_nets[0] if all_nets[1].get(name, (0.0,))[0] > 0.0]
        ratios = sorted(all_nets[0][name][0] / all_nets[1][name][0] for name in common)
        if len(ratios) < 10:
            fail(f"only {len(ratios)} nets in both files")
        deciles = statistics.quantiles(ratios, n=10)
        print(f"spef_total: {labels[0]} over {labels[1]} by net, {len(ratios)} nets, median {deciles[4]:.3f}, "
              f"10% {deciles[0]:.3f}, 90% {deciles[8]:.3f}")
    print("spef_total: PASS")


if __name__ == "__main__":
    main()
