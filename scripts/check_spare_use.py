#!/usr/bin/env python3
"""Spare cells taken by a metal-only change"""

import argparse
import collections
import gzip
import re
import sys

SPARE = re.compile(r"spare_\d+_\w+")


def fail(message):
    print(f"spare use: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"spare use: {message}", flush=True)


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END {name}\b", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    """Master of every spare cell, and the net on each of its signal pins."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    masters = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        if SPARE.fullmatch(name):
            masters[name] = words[2]
    if not masters:
        fail(f"{path} holds no spare cell")

    # Connections stand ahead of the first '+' of a net, wiring after it
    pins = collections.defaultdict(dict)
    nets = 0
    for statement in section(text, "NETS", path).split(";"):
        head = statement.split("+", 1)[0].split()
        if not head:
            continue
        if head[0] != "-" or len(head) < 2:
            fail(f"{path}: unparsed net {' '.join(head[:6])}")
        net = head[1].replace("\\", "")
        nets += 1
        words = head[2:]
        index = 0
        while index < len(words):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                fail(f"{path}: unparsed connection of net {net}: {' '.join(words[index:index + 6])}")
            instance = words[index + 1].replace("\\", "")
            if instance in masters:
                pins[instance][words[index + 2]] = net
            index += 4
    say(f"{path}: {len(masters)} spare cells, {nets} nets")
    return masters, pins


def sequential_cells(paths):
    """Names of the Liberty cells that hold a flip-flop or latch."""
    found = set()
    known = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        marks = [(match.start(), "cell", match.group(1))
                 for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)]
        marks += [(match.start(), "state", None)
                  for match in re.finditer(r"^\s*(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(", text, re.M)]
        current = None
        for _, kind, name in sorted(marks):
            if kind == "cell":
                current = name
                known.add(name)
            elif current is not None:
                found.add(current)
    return found, known


def main():
    parser = argparse.ArgumentParser(description="Count the spare gates and flops whose connections changed.")
    parser.add_argument("--before", required=True, help="DEF of the first revision")
    parser.add_argument("--after", required=True, help="DEF of the changed revision")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that tell flops from gates")
    parser.add_argument("--max-gates", type=int, default=30)
    parser.add_argument("--max-flops", type=int)
    args = parser.parse_args()

    before_masters, before_pins = read_def(args.before)
    after_masters, after_pins = read_def(args.after)
    flops, known = sequential_cells(args.liberty)
    say(f"{len(known)} Liberty cells, {len(flops)} of them sequential")

    # Compare each spare's master and pins
    faults = 0
    used = collections.Counter()
    clusters = collections.Counter()
    for name in sorted(before_masters, key=lambda value: [int(part) if part.isdigit() else part
                                                          for part in re.split(r"(\d+)", value)]):
        master = before_masters[name]
        if master not in known:
            fail(f"spare {name}: master {master} is in no Liberty file given")
        kind = "flop" if master in flops else "gate"
        if name not in after_masters:
            say(f"{name} {master} {kind}: removed")
            faults += 1
            continue
        if after_masters[name] != master:
            say(f"{name} {master} {kind}: now {after_masters[name]}")
            faults += 1
            continue
        old = before_pins.get(name, {})
        new = after_pins.get(name, {})
        changes = [f"{pin} {old.get(pin, '-')} -> {new.get(pin, '-')}"
                   for pin in sorted(set(old) | set(new)) if old.get(pin) != new.get(pin)]
        if changes:
            used[kind] += 1
            clusters[name.rsplit("_", 1)[0]] += 1
            say(f"{name} {master} {kind}: {', '.join(changes)}")
    for name in sorted(set(after_masters) - set(before_masters)):
        say(f"{name} {after_masters[name]}: added")
        faults += 1

    for cluster, count in sorted(clusters.items()):
        say(f"cluster {cluster}: {count} cells taken")
    say(f"spare gates taken {used['gate']} (limit {args.max_gates}), spare flops taken {used['flop']}"
        + (f" (limit {args.max_flops})" if args.max_flops is not None else ""))
    if faults:
        fail(f"{faults} spare cells were removed, added or changed in master")
    if used["gate"] > args.max_gates:
        fail(f"{used['gate']} spare gates taken, over the limit of {args.max_gates}")
    if args.max_flops is not None and used["flop"] > args.max_flops:
        fail(f"{used['flop']} spare flops taken, over the limit of {args.max_flops}")
    say("PASS")


if __name__ == "__main__":
    main()
