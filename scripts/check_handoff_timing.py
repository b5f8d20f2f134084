#!/usr/bin/env python3
"""Hand-off constraints against the level's own"""

import argparse
import math
import re
import sys

HEADER = re.compile(r"^handoff timing of (\S+), mode (\S+), corner (\S+), (design|handoff) constraints$")
FIGURE = re.compile(r"^figure (\S+) (\S+)$")
DONE = "handoff timing done"
REQUIRED = ("setup_ps", "hold_ps")


def read_session(path, role):
    """Return the session's level, mode and corner, its figures, and what was wrong with it."""
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, {}, [f"{path}: cannot be read ({error.strerror})"]

    session = None
    figures = {}
    finished = False
    for number, line in enumerate(lines, 1):
        header = HEADER.match(line)
        if header:
            if header.group(4) != role:
                problems.append(f"{path} line {number}: a session with {header.group(4)} constraints, "
                                f"where one with {role} constraints was expected")
            session = header.groups()[:3]
        elif line == DONE:
            finished = True
        elif line.startswith("figure"):
            figure = FIGURE.match(line)
            if not figure:
                problems.append(f"{path} line {number}: unparsed figure line '{line}'")
                continue
            name, text = figure.groups()
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                problems.append(f"{path} line {number}: {name} is no number: '{text}'")
                continue
            if name in figures:
                problems.append(f"{path} line {number}: {name} is given twice")
                continue
            figures[name] = value

    if session is None:
        problems.append(f"{path}: no session header")
    if not finished:
        problems.append(f"{path}: the session did not finish")
    for name in REQUIRED:
        if name not in figures:
            problems.append(f"{path}: no {name}")
    return session, figures, problems


def compare(name, design_path, handoff_path, tolerance):
    """Print one pair's figures and return its failures."""
    design_session, design, failures = read_session(design_path, "design")
    handoff_session, handoff, handoff_problems = read_session(handoff_path, "handoff")
    failures += handoff_problems
    if design_session and handoff_session and design_session != handoff_session:
        failures.append(f"{name}: the design session times {' '.join(design_session)} "
                        f"and the hand-off session {' '.join(handoff_session)}")

    for figure in sorted(set(design) | set(handoff), key=lambda key: (key not in REQUIRED, key)):
        if figure not in design or figure not in handoff:
            missing = "design" if figure not in design else "hand-off"
            failures.append(f"{name}: {figure} is missing from the {missing} session")
            continue
        difference = handoff[figure] - design[figure]
        verdict = "ok" if abs(difference) <= tolerance else "FAIL"
        print(f"{name:34} {figure:18} {design[figure]:12.3f} {handoff[figure]:12.3f} {difference:9.3f}  {verdict}")
        if verdict != "ok":
            failures.append(f"{name}: {figure} is {design[figure]:.3f} ps with the design's constraints "
                            f"and {handoff[figure]:.3f} ps with the hand-off ones, {abs(difference):.3f} ps apart")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the slacks of sessions with the design's and the hand-off constraints.")
    parser.add_argument("--pair", nargs=3, action="append", default=[], metavar=("NAME", "DESIGN_LOG", "HANDOFF_LOG"),
                        help="a level, mode and corner timed with the design's constraints and with the hand-off ones")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference allowed, in ps")
    args = parser.parse_args()

    print(f"check_handoff_timing: {len(args.pair)} pairs of sessions, tolerance {args.tolerance:g} ps")
    if not args.pair:
        print("check_handoff_timing: FAIL, no session was given")
        return 1

    print(f"{'session':34} {'figure':18} {'design':>12} {'hand-off':>12} {'change':>9}")
    failures = []
    for name, design_path, handoff_path in args.pair:
        failures += compare(name, design_path, handoff_path, args.tolerance)

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"check_handoff_timing: {verdict}, {len(failures)} failures")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
