#!/usr/bin/env python3
"""Find revision B0's taps again in a new synthesis of A0"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    """Cells by name as (master, {pin: net}), and each net's driving cell"""
    print(f"map_taps: reading {path}")
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(text):
        name = name.lstrip("\\")
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    if not cells:
        sys.exit(f"map_taps: FAIL, no cells in {path}")
    return cells, drivers


def fanin(net, cells, drivers, memo):
    """Registers, macros and ports whose values reach a net through logic"""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    driver = drivers.get(net)
    if driver is None:
        found = frozenset(["port " + net])
    else:
        master, connections = cells[driver]
        if SEQUENTIAL.match(master) or not [p for p in connections if p not in OUTPUT_PINS]:
            found = frozenset([driver])
        else:
            found = frozenset()
            for pin, source in connections.items():
                if pin not in OUTPUT_PINS and source:
                    found |= fanin(source, cells, drivers, memo)
    memo[net] = found
    return found


def loads(cells):
    """Each net's loads as (cell, pin)"""
    found = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS and net:
                found.setdefault(net, []).append((name, pin))
    return found


def fanout(net, cells, load_map, memo):
    """Registers, macros and ports that a net reaches through logic"""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    found = frozenset()
    for cell, pin in load_map.get(net, []):
        master, connections = cells[cell]
        if SEQUENTIAL.match(master):
            found |= frozenset([f"{cell}/{pin}"])
            continue
        for out_pin, out_net in connections.items():
            if out_pin in OUTPUT_PINS and out_net:
                found |= fanout(out_net, cells, load_map, memo)
    memo[net] = found
    return found


def signature(net, netlist):
    cells, drivers, load_map, fanin_memo, fanout_memo = netlist
    driver = drivers.get(net)
    master = cells[driver][0] if driver else "port"
    return (fanin(net, cells, drivers, fanin_memo), fanout(net, cells, load_map, fanout_memo), master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the synthesized netlist that the tap names come from")
    parser.add_argument("--new", required=True, help="the new synthesized netlist")
    parser.add_argument("--prefix", default="u_match.", help="the unit whose nets may be taps")
    parser.add_argument("taps", help="the Tcl file of tap names")
    options = parser.parse_args()

    with open(options.taps) as handle:
        names = sorted(set(re.findall(re.escape(options.prefix) + r"_\d+_", handle.read())))
    if not names:
        sys.exit(f"map_taps: FAIL, no tap names of {options.prefix} in {options.taps}")
    sys.setrecursionlimit(100000)
    netlists = []
    for path in (options.old, options.new):
        cells, drivers = read_netlist(path)
        netlists.append((cells, drivers, loads(cells), {}, {}))

    # Index the new unit's nets by their signature. A net that no other net
    # matches in full is matched on its sources and ends alone, and then on
    # its sources and master with the ends that overlap most.
    candidates = [net for net, driver in netlists[1][1].items() if driver.startswith(options.prefix)]
    signatures = {net: signature(net, netlists[1]) for net in candidates}

    failures = 0
    for name in names:
        if name not in netlists[0][1]:
            print(f"FAIL {name}: no driver in {options.old}")
            failures += 1
            continue
        sources, ends, master = signature(name, netlists[0])
        rules = [
            ("in full", lambda s: s == (sources, ends, master)),
            ("by sources and ends", lambda s: s[0] == sources and s[1] == ends),
        ]
        found, rule = [], ""
        for rule, test in rules:
            found = [net for net, s in signatures.items() if test(s)]
            if found:
                break
        if not found:
            rule = "by sources and master, nearest ends"
            near = [(len(s[1] & ends) / max(1, len(s[1] | ends)), net) for net, s in signatures.items()
                    if s[0] == sources and s[2] == master]
            if near:
                best = max(score for score, net in near)
                found = [net for score, net in near if score == best and score >= 0.5]
        if len(found) != 1:
            print(f"FAIL {name} ({master}, {len(sources)} sources, {len(ends)} ends): "
                  f"{len(found)} nets of the new netlist match {rule}")
            failures += 1
            continue
        new_master = signatures[found[0]][2]
        print(f"tap {name} -> {found[0]} ({master}, now {new_master}, {len(sources)} sources, "
              f"{len(ends)} ends, {rule})")
    print(f"map_taps: {'FAIL' if failures else 'PASS'}, {len(names) - failures} of {len(names)} taps found once")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
