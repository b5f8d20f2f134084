#!/usr/bin/env python3
"""Flat timing against the pending list"""

import argparse
import os
import re
import sys

from check_slack import read_figures, read_pending

SIDES = ("setup", "hold")


def unparsed_figures(path, prefix):
    """Figure lines of this session that read_figures could not take"""
    bad = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"figure {prefix}_") and not re.match(r"^figure (\S+) (-?[0-9.]+)\s*$", line):
                bad.append(line.rstrip())
    return bad


def worst_paths(path, name, side, count):
    paths = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["path", name, side] and float(fields[3]) < 0:
                paths.append(" ".join(fields[3:]))
    return paths[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--top-log", required=True, help="final-stage log of the top level alone")
    parser.add_argument("--session", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "LOG"))
    options = parser.parse_args()
    pending = read_pending(options.pending)
    failures = 0
    listed = 0

    # Read the top's own final figures, timed with the slices' views
    if os.path.isfile(options.top_log):
        top = read_figures(options.top_log)
    else:
        print(f"FAIL no final-stage log of the top at {options.top_log}")
        top = None
        failures += 1

    for mode, corner, log in options.session:
        name = f"flat_{mode}_{corner}"
        print(f"session {name}: {log}")
        if not os.path.isfile(log):
            print(f"FAIL {name}: no log {log}")
            failures += 1
            continue
        figures = read_figures(log)
        for line in unparsed_figures(log, name):
            print(f"FAIL {name}: unparsed line: {line}")
            failures += 1

        # Every switching net must carry parasitics, or the session timed an estimate
        key = f"{name}_unannotated_nets"
        if key not in figures:
            print(f"FAIL {name}: no figure {key}")
            failures += 1
        elif figures[key] != 0:
            print(f"FAIL {name}: {figures[key]:.0f} switching nets have no parasitics")
            failures += 1

        for side in SIDES:
            for kind in ("wns", "tns"):
                key = f"{name}_{side}_{kind}_ps"
                if key in figures:
                    print(f"figure {key} {figures[key]:.1f}")
            key = f"{name}_{side}_wns_ps"
            if key not in figures:
                print(f"FAIL {name}: no figure {key} in {log}")
                failures += 1
                continue
            wns = figures[key]
            if wns < 0 and key not in pending:
                print(f"FAIL {name}: {side} slack {wns:.1f} ps, and {key} is not pending")
                failures += 1
            elif wns < 0:
                print(f"open {name}: {side} slack {wns:.1f} ps, listed as {key}")
                listed += 1
            else:
                print(f"pass {name}: {side} slack {wns:.1f} ps")
            if wns < 0:
                for path in worst_paths(log, name, side, 3):
                    print(f"  worst {side}: {path}")

            # Compare with the top alone, whose final stage times the flow's copy of the functional constraints
            if mode != "func":
                print(f"compare {key}: the top's final stage times the functional mode alone")
                continue
            if top is None:
                continue
            top_key = f"{side}_wns_{corner}_ps"
            if top_key not in top:
                print(f"FAIL no figure {top_key} in {options.top_log}")
                failures += 1
                continue
            difference = wns - top[top_key]
            print(f"compare {key} {wns:.1f} against the top alone {top_key} {top[top_key]:.1f}: {difference:+.1f} ps")

    print(f"flat timing: {'FAIL' if failures else 'PASS'}, {failures} failures, {listed} pending")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
