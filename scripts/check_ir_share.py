#!/usr/bin/env python3
"""Static IR drop shared between the levels"""

import argparse
import hashlib
import json
import os
import re
import sys

from check_slack import read_pending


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
    with open(path) as handle:
        report = json.load(handle)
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


def read_tool_rows(path):
    """Pending rows whose reason starts with 'tool:', by key"""
    rows = {}
    with open(path) as handle:
        for line in handle:
            parts = line.strip().split(None, 1)
            if len(parts) == 2 and parts[1].startswith("tool:"):
                rows[parts[0]] = parts[1]
    return rows


def read_stand_in(path):
    """Drop by rail from the project's own stand-in check, or an error text"""
    if not os.path.isfile(path):
        return None, f"no stand-in figures at {path}"
    drops = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^figure ir_spread_(\S+)_pct (-?[0-9.]+)\s*$", line)
            if match:
                drops[match.group(1)] = float(match.group(2))
    if not drops:
        return None, f"no ir_spread figure in {path}"
    return drops, None


def judge(value, limit, key, pending, text):
    """0 for a pass, 1 for a miss that is pending, 2 for a failure"""
    if value <= limit:
        print(f"pass {text}: {value:.3f}% (at most {limit}%)")
        return 0
    if key in pending:
        print(f"open {text}: {value:.3f}% over {limit}%, listed as {key}")
        return 1
    print(f"FAIL {text}: {value:.3f}% over {limit}%, and {key} is not pending")
    return 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "REPORT", "LAYOUT", "SHARE_PCT"),
                        help="a level's sign-off report.json, the layout it must be of, and its share of the drop")
    parser.add_argument("--total-pct", type=float, required=True, help="limit of the levels' drops added")
    parser.add_argument("--stand-in", nargs=2, action="append", default=[], metavar=("NAME", "FIGURES"),
                        help="a level's own stand-in figures, used on a rail whose sign-off item is a 'tool:' row")
    options = parser.parse_args()
    pending = read_pending(options.pending)
    tool_rows = read_tool_rows(options.pending)
    stand_ins = dict(options.stand_in)
    failures = 0
    listed = 0

    # Each level against its own share
    drops = {}
    for name, report, layout, share in options.level:
        print(f"check_ir_share: reading {report}")
        level_drops, error = read_drops(name, report, layout)
        if error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        # A rail that sign-off cannot measure for this level takes the stand-in
        for rail in sorted(level_drops):
            key = f"{name}:ir:drop/{rail}"
            if key not in tool_rows:
                continue
            if name not in stand_ins:
                print(f"FAIL {name} {rail}: {key} is a tool row, and no stand-in figures are given")
                failures += 1
                continue
            stand_in, error = read_stand_in(stand_ins[name])
            if error or rail not in stand_in:
                print(f"FAIL {name} {rail}: {error or 'the stand-in gives no figure for this rail'}")
                failures += 1
                continue
            print(f"figure ir_drop_{name}_{rail}_signoff_pct {level_drops[rail]:.4f} (open as {key})")
            print(f"check_ir_share: {name} {rail} takes the stand-in's {stand_in[rail]:.4f}% in place of sign-off's")
            level_drops[rail] = stand_in[rail]
        drops[name] = level_drops
        for rail, value in sorted(level_drops.items()):
            print(f"figure ir_drop_{name}_{rail}_pct {value:.4f}")
            verdict = judge(value, float(share), f"ir_share_{name}_{rail}", pending, f"{name} {rail}")
            listed += verdict == 1
            failures += verdict == 2
    if len(drops) != len(options.level):
        print(f"check_ir_share: FAIL, {failures} failures, and no sum without every level")
        sys.exit(1)

    # The levels' drops add on every rail
    rails = set.union(*(set(level_drops) for level_drops in drops.values()))
    for rail in sorted(rails):
        missing = [name for name in drops if rail not in drops[name]]
        if missing:
            print(f"FAIL {rail}: no drop given for {', '.join(missing)}")
            failures += 1
            continue
        total = sum(level_drops[rail] for level_drops in drops.values())
        print(f"figure ir_drop_total_{rail}_pct {total:.4f}")
        verdict = judge(total, options.total_pct, f"ir_share_total_{rail}", pending, f"{rail} over all levels")
        listed += verdict == 1
        failures += verdict == 2

    print(f"check_ir_share: {'FAIL' if failures else 'PASS'}, {failures} failures, {listed} pending")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
