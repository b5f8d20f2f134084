#!/usr/bin/env python3
"""Flow slack against the pending list"""

import argparse
import os
import re
import sys

# Placement is held to setup and to the slot loop's reserve for the later
# revision, since hold is judged only once a clock tree exists. The routed
# layout is held to setup and hold at both corners on the extracted wires.
LIMITS = {
    "placed": {"setup_wns_ps": 0.0, "loop_slack_ps": 120.0},
    "routed": {
        "setup_wns_slow_ps": 0.0,
        "hold_wns_slow_ps": 0.0,
        "setup_wns_fast_ps": 0.0,
        "hold_wns_fast_ps": 0.0,
        "loop_slack_ps": 120.0,
    },
}


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^figure (\S+) (-?[0-9.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", choices=sorted(LIMITS), required=True)
    parser.add_argument("reports", nargs="+")
    options = parser.parse_args()
    pending = read_pending(options.pending)
    failures = 0
    for report in options.reports:
        level = os.path.basename(os.path.dirname(os.path.dirname(report)))
        print(f"check_slack: reading {report}")
        figures = read_figures(report)
        for name, limit in LIMITS[options.stage].items():
            if name == "loop_slack_ps" and level != "reduce_slice":
                continue
            key = f"{options.stage}_{name}_{level}"
            if name not in figures:
                print(f"FAIL {level}: no figure {name} in {report}")
                failures += 1
            elif figures[name] < limit and key not in pending:
                print(f"FAIL {level}: {name} {figures[name]} below {limit}, and {key} is not pending")
                failures += 1
            elif figures[name] < limit:
                print(f"open {level}: {name} {figures[name]} below {limit}, listed as {key}")
            else:
                print(f"pass {level}: {name} {figures[name]}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
