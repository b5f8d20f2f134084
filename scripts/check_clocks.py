#!/usr/bin/env python3
"""Clock insertion, skew and RAM clock lead of the routed levels"""

import argparse
import os
import re
import sys

from check_slack import read_pending

REQUIRED = ("registers", "insertion_ps", "skew_ps")
KINDS = REQUIRED + ("port_registers", "port_offset_ps", "ram_pins", "ram_lead_ps")


def read_clock_figures(path, corners):
    """{(clock, corner): {kind: [values]}} from the clock report's figure lines"""
    pattern = re.compile(r"^figure clock_(\S+)_(%s)_(%s) (.+)$" % ("|".join(corners), "|".join(KINDS)))
    figures = {}
    unparsed = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("figure clock_"):
                continue
            match = pattern.match(line.rstrip())
            try:
                values = [float(value) for value in match.group(4).split()] if match else None
            except ValueError:
                values = None
            if values is None:
                unparsed.append(line.rstrip())
                continue
            figures.setdefault((match.group(1), match.group(2)), {})[match.group(3)] = values
    return figures, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "LOGS", "CLOCKS"),
                        help="a level, the logs of its clock reports and its clocks, each list separated by commas")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ram-lead", nargs=4, action="append", default=[], metavar=("LEVEL", "CORNER", "LEAST", "MOST"),
                        help="bounds of the RAM clock pins' lead on the registers' mean insertion, in ps")
    options = parser.parse_args()
    pending = read_pending(options.pending)
    failures = 0
    listed = 0
    found = {}

    # Insertion and skew of every clock, for which the specification gives no limit
    for level, logs, clocks in options.level:
        figures = {}
        for log in logs.split(","):
            print(f"check_clocks: reading {log}")
            if not os.path.isfile(log):
                print(f"FAIL {level}: no log {log}")
                failures += 1
                continue
            log_figures, unparsed = read_clock_figures(log, options.corners)
            for line in unparsed:
                print(f"FAIL {level}: unparsed line: {line}")
                failures += 1
            for at, values in log_figures.items():
                figures.setdefault(at, {}).update(values)
        found[level] = figures
        for clock in clocks.split(","):
            for corner in options.corners:
                values = figures.get((clock, corner), {})
                missing = [kind for kind in REQUIRED if kind not in values]
                if missing:
                    print(f"FAIL {level}: no figure {', '.join(missing)} of {clock} at {corner} in {logs}")
                    failures += 1
                    continue
                text = (f"{level} {clock} {corner}: {values['registers'][0]:.0f} registers, "
                        f"insertion {values['insertion_ps'][0]:.1f} ps, skew {values['skew_ps'][0]:.1f} ps")
                if "port_offset_ps" in values:
                    text += (f", {values['port_registers'][0]:.0f} port registers within "
                             f"{values['port_offset_ps'][0]:.1f} ps of the mean")
                if "ram_lead_ps" in values:
                    text += f", RAM clock lead {values['ram_lead_ps'][0]:.1f} to {values['ram_lead_ps'][-1]:.1f} ps"
                print(f"info {text} (no limit on insertion or skew)")

    # RAM clock pins early on the registers, each within its bounds
    for level, corner, least, most in options.ram_lead:
        key = f"clock_ram_lead_{level}"
        leads = [(clock, values["ram_lead_ps"]) for (clock, at), values in found.get(level, {}).items()
                 if at == corner and "ram_lead_ps" in values]
        if not leads:
            print(f"FAIL {level}: no figure of the RAM clock lead at {corner}")
            failures += 1
            continue
        for clock, values in leads:
            if len(values) != 2:
                print(f"FAIL {level}: the RAM clock lead of {clock} at {corner} is not a least and a most")
                failures += 1
                continue
            text = f"{level} {clock} {corner}: RAM clock lead {values[0]:.1f} to {values[1]:.1f} ps, bounds {least} to {most} ps"
            if float(least) <= values[0] and values[1] <= float(most):
                print(f"pass {text}")
            elif key in pending:
                print(f"open {text}, listed as {key}")
                listed += 1
            else:
                print(f"FAIL {text}, and {key} is not pending")
                failures += 1

    print(f"check_clocks: {'FAIL' if failures else 'PASS'}, {failures} failures, {listed} pending")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
