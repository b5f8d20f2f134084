#!/usr/bin/env python3
"""Spare-cell inventory"""

import argparse
import collections
import re
import sys

from def_reader import Design, ReadError, read_lef_masters, spare_cells

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE = re.compile(r"(spare_\d+)_(\d+|tie)")


def say(message):
    print(f"spare inventory: {message}", flush=True)


def short(master):
    return master.replace("_ASAP7_75t_R", "")


def main():
    parser = argparse.ArgumentParser(description="Count spare cells by cluster and master, free and taken.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        say(f"reading {args.def_path}")
        design = Design(args.def_path)
        masters = read_lef_masters(args.lef)
        spares = spare_cells(design, masters)
    except (ReadError, OSError, KeyError, ValueError) as error:
        sys.exit(f"spare inventory: FAIL, {type(error).__name__}: {error}")

    # Sort the spares into clusters, and every other cell and each taken spare into the area and distance sets
    clusters = collections.defaultdict(list)
    cells = []
    cell_area = 0.0
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["master"].startswith(PHYSICAL):
            continue
        cell_area += master["width"] * master["height"]
        x0, y0, x1, y1 = design.box_of(name, masters)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        match = SPARE.fullmatch(name)
        if match:
            clusters[match.group(1)].append((name, component["master"], centre))
        if not match or spares[name]["used"]:
            cells.append(centre)
    if not clusters:
        sys.exit(f"spare inventory: FAIL, no spare cell in {args.def_path}")

    kinds = collections.defaultdict(lambda: {"clusters": 0, "free": collections.Counter(),
                                             "taken": collections.Counter(), "area": 0.0})
    free_gates, free_flops = [], []
    for cluster, members in sorted(clusters.items(), key=lambda item: int(item[0].split("_")[1])):
        kind = "loop" if any(master.startswith("AOI33") for _, master, _ in members) else "grid"
        entry = kinds[kind]
        entry["clusters"] += 1
        for name, master, centre in sorted(members, key=lambda member: member[0].rsplit("_", 1)[1].zfill(4)):
            entry["area"] += masters[master]["width"] * masters[master]["height"]
            if master.startswith("TIE"):
                continue
            taken = spares[name]["used"]
            entry["taken" if taken else "free"][short(master)] += 1
            if taken:
                say(f"taken {name} {short(master)}")
            elif master.startswith("SDFH"):
                free_flops.append(centre)
            else:
                free_gates.append(centre)

    # Report each kind of cluster
    for kind, entry in sorted(kinds.items()):
        free = entry["free"]
        taken = entry["taken"]
        say(f"{kind}: {entry['clusters']} clusters, {entry['area']:.1f} um2 with tie cells")
        for master in sorted(set(free) | set(taken)):
            say(f"{kind}: {master} free {free[master]} taken {taken[master]}")
        gates = sum(count for master, count in free.items() if not master.startswith("SDFH"))
        flops = sum(count for master, count in free.items() if master.startswith("SDFH"))
        say(f"{kind}: free {gates} gates and {flops} flops, "
            f"taken {sum(taken.values()) - taken['SDFHx1']} gates and {taken['SDFHx1']} flops")
    spare_area = sum(entry["area"] for entry in kinds.values())
    say(f"spare area {spare_area:.1f} um2, {100.0 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2")

    # Farthest cell from a free spare, Manhattan between centres
    for label, spares in (("gate", free_gates), ("flop", free_flops)):
        if not spares:
            say(f"no free spare {label}")
            continue
        worst = max(min(abs(x - sx) + abs(y - sy) for sx, sy in spares) for x, y in cells)
        say(f"farthest cell from a free spare {label}: {worst:.1f} um")


if __name__ == "__main__":
    main()
