#!/usr/bin/env python3
"""Design source list"""

import glob
import json
import os
import sys

# Macro and cell models stand in for Liberty cells in simulation only.
SIMULATION_ONLY = ("models/",)


def from_json(path, key):
    with open(path) as handle:
        design = json.load(handle)
    if key == "top":
        return [design["top"]]
    return [name for name in design.get(key) or [] if not name.startswith(SIMULATION_ONLY)]


def from_folders(folders, key):
    """Files of the folders in order, each folder sorted, and plain files as named."""
    if key == "inc":
        return []
    found = []
    for folder in folders:
        if os.path.isfile(folder):
            found.append(folder)
            continue
        files = sorted(glob.glob(os.path.join(folder, "*.sv")))
        if not files:
            sys.exit(f"design_files: no sources in {folder}")
        found += files
    return found


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("files", "inc", "top"):
        sys.exit("usage: design_files.py files|inc|top DESIGN.json | FOLDER...")
    key, where = sys.argv[1], sys.argv[2:]
    if len(where) == 1 and where[0].endswith(".json"):
        names = from_json(where[0], key)
    else:
        names = from_folders(where, key)
    print(" ".join(names))


if __name__ == "__main__":
    main()
