#!/usr/bin/env python3
"""Power by group from a sign-off run's instance table.

Reads power/instances.tsv and report.json of a sign-off run folder and the specification's static power of
each macro from the limits file, and prints one row for each macro and one for each group of cells: clock
tree buffers, clock gates, sequential cells, combinational cells and physical cells. The groups add up to
the run's power_mw, which is checked to 0.1 mW.
"""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

GROUPS = ("clock tree", "clock gates", "sequential", "combinational", "physical")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


# Cells of the clock tree: the tree builder's buffers and loads, and the trunk, tap and tap stage buffers that
# the clock tree step places and names itself (clk_trunk_*, clk_tap_*)
CLOCK_TREE_PREFIXES = ("clkbuf_", "clkload", "clk_trunk_", "clk_tap_")


def group_of(instance, cell):
    base = cell.split("__", 1)[-1]
    if instance.startswith(CLOCK_TREE_PREFIXES):
        return "clock tree"
    if base.startswith(("sdlclkp", "dlclkp")):
        return "clock gates"
    if base.startswith(("df", "sdf", "edf", "sedf", "dl")):
        return "sequential"
    if base.startswith(("fill", "tap", "decap", "diode", "conb")):
        return "physical"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="sign-off run folder (holds report.json and power/)")
    parser.add_argument("--limits", type=Path, default=Path("signoff/cocoa_exc.limits.toml"))
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    args = parser.parse_args()

    table = args.run / "power" / "instances.tsv"
    report = args.run / "report.json"
    for path in (table, report, args.limits):
        if not path.is_file():
            fail(f"missing {path}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw figure")
    static = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw")
    if not static:
        fail(f"{args.limits} gives no [power] macro_mw")

    macros = {}
    groups = dict.fromkeys(GROUPS, 0.0)
    rows = 0
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{table} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{table}: unreadable power in {row}")
            rows += 1
            if row["cell"] in static:
                macros[row["instance"]] = (row["cell"], watts * 1e3 + static[row["cell"]])
            else:
                groups[group_of(row["instance"], row["cell"])] += watts * 1e3
    if not rows:
        fail(f"{table} is empty")
    if not macros:
        fail(f"{table} holds no macro of {sorted(static)}")

    total = sum(mw for _, mw in macros.values()) + sum(groups.values())
    if abs(total - figures["power_mw"]) > 0.1:
        fail(f"groups add up to {total:.2f} mW, the run's power_mw is {figures['power_mw']:.2f} mW")

    lines = []
    for name in sorted(macros):
        cell, mw = macros[name]
        lines.append((name, f"{mw:.2f}", f"{mw - static[cell]:.2f}"))
    macro_sum = sum(mw for _, mw in macros.values())
    lines.append(("macros together", f"{macro_sum:.2f}", f"{macro_sum - sum(static[c] for c, _ in macros.values()):.2f}"))
    for group in GROUPS:
        lines.append((group, f"{groups[group]:.2f}", ""))
    lines.append(("total", f"{total:.2f}", ""))

    header = ("part", "mW", "of which Liberty")
    widths = [max(len(str(line[i])) for line in lines + [header]) for i in range(3)]
    if args.rst:
        rule = "  ".join("=" * w for w in widths)
        print(rule)
        print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
        print(rule)
        for line in lines:
            print("  ".join(str(v).ljust(w) for v, w in zip(line, widths)).rstrip())
        print(rule)
    else:
        for line in (header,) + tuple(lines):
            print("  ".join(str(v).ljust(w) for v, w in zip(line, widths)).rstrip())


if __name__ == "__main__":
    main()
