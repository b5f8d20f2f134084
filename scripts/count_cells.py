#!/usr/bin/env python3
"""Routed cells by kind"""

import argparse
import re
import sys

from count_units import NetlistError, STANDARD_CELL, read_netlist
from def_reader import ReadError, read_lef_masters, statements, unescape

# Kinds in table order
KINDS = ["Synthesized logic", "Port buffers", "Repair", "Hold buffers", "Clock tree", "Scan", "Spares",
         "Tie cells", "Taps", "Fill and decap"]

# Rules by master and by instance name, tried in classify's order
MASTER_RULES = [
    ("Fill and decap", r"(FILLER|DECAP)"),
    ("Taps", r"TAPCELL"),
]
NAME_RULES = [
    ("Spares", r"spare_"),
    ("Port buffers", r".*_port_buffer\d*$"),
    ("Scan", r"scan_(out|link)_buffer_\d+$"),
    ("Clock tree", r"(clkbuf|clkload|cts|ram_clock)"),
    ("Hold buffers", r"hold\d+$"),
    ("Repair", r"(rebuffer|split|load_slew|remap|wire|max_cap|max_length)\d+$"),
]
TIE = re.compile(r"TIE(HI|LO)")
HOLD_MASTER = re.compile(r"HB\d+xp67_")


class LayoutError(Exception):
    pass


def read_components(path):
    """Instance name and master of every component in a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not design or not declared:
        raise LayoutError(f"{path}: no DESIGN or COMPONENTS statement")
    if not re.search(r"^END DESIGN", text, re.M):
        raise LayoutError(f"{path}: no END DESIGN, the file is cut short")
    found = statements(text, "COMPONENTS")
    if found is None:
        raise LayoutError(f"{path}: no END COMPONENTS")
    if len(found) != int(declared.group(1)):
        raise LayoutError(f"{path}: {len(found)} components read, {declared.group(1)} declared")
    short = [tokens for tokens in found if len(tokens) < 2]
    if short:
        raise LayoutError(f"{path}: component without a master: {' '.join(short[0])}")
    return design.group(1), [(unescape(tokens[0]), tokens[1]) for tokens in found]


def classify(name, master, synthesized):
    for kind, pattern in MASTER_RULES:
        if re.match(pattern, master):
            return kind
    if re.match(NAME_RULES[0][1], name):
        return NAME_RULES[0][0]
    if name in synthesized:
        return "Synthesized logic"
    if TIE.match(master):
        return "Tie cells"
    for kind, pattern in NAME_RULES[1:]:
        if re.match(pattern, name):
            return kind
    if HOLD_MASTER.match(master):
        return "Hold buffers"
    return None


def name_pattern(name):
    return re.sub(r"\d+", "N", name)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a routed layout by the step that made them.")
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the same build")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs, to add the area of each kind")
    args = parser.parse_args()

    try:
        print(f"count_cells: reading {args.netlist}")
        module, netlist_cells = read_netlist(args.netlist)
        print(f"count_cells: reading {args.def_path}")
        design, components = read_components(args.def_path)
        masters = read_lef_masters(args.lef) if args.lef else {}
    except (NetlistError, LayoutError, ReadError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"count_cells: FAIL, {error}")
    if design != module:
        sys.exit(f"count_cells: FAIL, the layout is of {design} and the netlist of {module}")
    print(f"count_cells: {len(components)} components in {design}, {len(netlist_cells)} instances in the netlist")

    # Sort every component into its kind
    synthesized = {name for _, name in netlist_cells}
    counts = {kind: 0 for kind in KINDS}
    areas = {kind: 0.0 for kind in KINDS}
    delay_masters = {}
    macros = {}
    unclassified = {}
    unknown_masters = set()
    placed = set()
    for name, master in components:
        placed.add(name)
        if not STANDARD_CELL.search(master):
            macros[master] = macros.get(master, 0) + 1
            continue
        kind = classify(name, master, synthesized)
        if kind is None:
            pattern = name_pattern(name)
            unclassified[pattern] = unclassified.get(pattern, 0) + 1
            continue
        counts[kind] += 1
        if HOLD_MASTER.match(master) and kind != "Hold buffers":
            delay_masters[kind] = delay_masters.get(kind, 0) + 1
        if args.lef:
            if master not in masters:
                unknown_masters.add(master)
                continue
            areas[kind] += masters[master]["width"] * masters[master]["height"]

    # Print the table
    columns = ("Kind", "Cells", "Area (um2)") if args.lef else ("Kind", "Cells")
    rows = [columns]
    for kind in KINDS:
        row = (kind, f"{counts[kind]:,}")
        rows.append(row + (f"{areas[kind]:,.1f}",) if args.lef else row)
    total = sum(counts.values())
    filled = total - counts["Fill and decap"]
    rows.append(("Total", f"{total:,}") + ((f"{sum(areas.values()):,.1f}",) if args.lef else ()))
    widths = [max(len(row[column]) for row in rows) for column in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print(f"count_cells: {filled:,} cells without fill and decap")
    for kind, count in delay_masters.items():
        print(f"count_cells: {count} cells counted as {kind.lower()} are on hold-buffer masters (HB*xp67)")
    removed = sum(1 for master, name in netlist_cells if STANDARD_CELL.search(master) and name not in placed)
    print(f"count_cells: {removed} synthesized cells are no longer in the layout")
    for master, count in sorted(macros.items()):
        print(f"count_cells: {count} macros of {master}, not counted as cells")

    failed = False
    if unknown_masters:
        print(f"count_cells: no LEF for {', '.join(sorted(unknown_masters))}")
        failed = True
    if unclassified:
        for pattern, count in sorted(unclassified.items(), key=lambda item: -item[1]):
            print(f"count_cells: {count} cells named {pattern} are of no known kind")
        if any(re.search(r"(^|\.)_N_$", pattern) for pattern in unclassified):
            print("count_cells: names of the synthesized form are missing from the netlist, "
                  "which may be of another build than the layout")
        failed = True
    if counts["Synthesized logic"] == 0:
        print(f"count_cells: no component of the layout is named in {args.netlist}")
        failed = True
    if failed:
        sys.exit(f"count_cells: FAIL, {sum(unclassified.values())} cells unclassified")


if __name__ == "__main__":
    main()
