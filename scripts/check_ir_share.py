#!/usr/bin/env python3
"""Static IR drop of both levels added"""

import argparse
import hashlib
import json
import os
import re
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_drops(level, path, layout):
    """Drop in percent of the supply by rail, from a sign-off report, or an error text"""
    if not os.path.isfile(path):
        return None, f"no sign-off report of {level} at {path}; a whole sign-off run of the level writes it"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"the sign-off report {path} cannot be read: {error}"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"the sign-off report {path} has no ir check; it was not run"
    if check.get("status") not in ("pass", "fail", "open"):
        return None, f"the ir check of {path} ended as {check.get('status')}"

    # A report of an older layout is no measurement of this one
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        return None, f"the sign-off report {path} does not name {layout} among its inputs"
    if not os.path.isfile(layout):
        return None, f"no layout {layout} to compare with {path}"
    if file_digest(layout) != recorded:
        return None, f"the sign-off report {path} is of an older {layout}"

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"^(-?[0-9.]+) %", item.get("text", ""))
        if not match:
            return None, f"unparsed ir item in {path}: {name}: {item.get('text')}"
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        return None, f"the ir check of {path} gives no drop by rail"
    return drops, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "LAYOUT"),
                        help="a level's sign-off report.json and the layout that it must be of")
    parser.add_argument("--total-pct", type=float, required=True, help="limit of the levels' drops added")
    options = parser.parse_args()
    if len(options.level) < 2:
        print("check_ir_share: FAIL, a sum needs at least two levels")
        sys.exit(1)
    failures = 0

    # Read each level's drop by rail
    drops = {}
    for name, report, layout in options.level:
        print(f"check_ir_share: reading {report}")
        level_drops, error = read_drops(name, report, layout)
        if error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        drops[name] = level_drops
        for rail, value in sorted(level_drops.items()):
            print(f"figure ir_drop_{name}_{rail}_pct {value:.4f}")
    if failures:
        print(f"check_ir_share: FAIL, {failures} failures, and no sum without every level")
        sys.exit(1)

    # Add the levels on every rail
    rails = set.union(*(set(level_drops) for level_drops in drops.values()))
    for rail in sorted(rails):
        missing = [name for name in drops if rail not in drops[name]]
        if missing:
            print(f"FAIL {rail}: no drop given for {', '.join(missing)}")
            failures += 1
            continue
        total = sum(level_drops[rail] for level_drops in drops.values())
        print(f"figure ir_drop_total_{rail}_pct {total:.4f}")
        if total <= options.total_pct:
            print(f"pass {rail} over all levels: {total:.3f}% (at most {options.total_pct}%)")
        else:
            print(f"FAIL {rail} over all levels: {total:.3f}% over {options.total_pct}%")
            failures += 1

    print(f"check_ir_share: {'FAIL' if failures else 'PASS'}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
