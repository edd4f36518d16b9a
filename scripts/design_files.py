#!/usr/bin/env python3
"""Print the RTL and bench files of a design description, in its order, for a simulator's command line."""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py DESIGN.json")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    files = design["files"] + design["bench"]["files"]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit("design_files: missing %s" % " ".join(missing))
    print(" ".join(files))


if __name__ == "__main__":
    main()
