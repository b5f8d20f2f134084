#!/usr/bin/env python3
"""Spare-cell check"""

import argparse
import collections
import re
import sys

from def_reader import Design, ReadError, read_lef_masters, spare_cells

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KINDS = {"gate": ("gate", "gates"), "flop": ("flop", "flops"), "tie": ("tie cell", "tie cells")}


def counted(count, kind):
    singular, plural = KINDS[kind]
    return f"{count} {singular if count == 1 else plural}"


def main():
    parser = argparse.ArgumentParser(description="Hold the free spare cells to their area and distance rules.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--max-area-pct", type=float, default=3.0)
    parser.add_argument("--max-distance", type=float, default=30.0, help="Manhattan, between cell centres")
    parser.add_argument("--max-used", type=int, help="most spares that may be used, 0 for a revision that uses none")
    args = parser.parse_args()

    failures = 0

    def report(name, passed, detail):
        nonlocal failures
        print(f"check_spares: {name}: {'PASS' if passed else 'FAIL'}, {detail}", flush=True)
        if not passed:
            failures += 1

    try:
        print(f"check_spares: reading {args.def_path}", flush=True)
        design = Design(args.def_path)
        masters = read_lef_masters(args.lef)
        spares = spare_cells(design, masters, args.prefix)

        # Count the used and free spares by kind and cluster
        for kind, (_, label) in KINDS.items():
            used = collections.Counter(short(spare["master"]) for spare in spares.values()
                                       if spare["kind"] == kind and spare["used"])
            free = sum(1 for spare in spares.values() if spare["kind"] == kind and not spare["used"])
            by_master = ", ".join(f"{master} {count}" for master, count in sorted(used.items()))
            print(f"check_spares: {label}: {free} free, {sum(used.values())} used"
                  + (f" ({by_master})" if by_master else ""), flush=True)
        clusters = collections.defaultdict(collections.Counter)
        for spare in spares.values():
            if spare["used"]:
                clusters[spare["cluster"]][spare["kind"]] += 1
        for cluster in sorted(clusters, key=natural):
            counts = ", ".join(counted(clusters[cluster][kind], kind) for kind in KINDS if clusters[cluster][kind])
            print(f"check_spares: used in {cluster}: {counts}", flush=True)
        if args.max_used is not None:
            used_count = sum(1 for spare in spares.values() if spare["used"])
            report("spares used", used_count <= args.max_used, f"{used_count} used, at most {args.max_used}")

        # Sort the cells into free spares and the cells that need one nearby
        gates, flops, ties, cells = [], [], [], []
        spare_area = 0.0
        cell_area = 0.0
        for name, component in design.components.items():
            master = masters[component["master"]]
            if master["class"] == "BLOCK" or component["master"].startswith(PHYSICAL):
                continue
            x0, y0, x1, y1 = design.box_of(name, masters)
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            area = master["width"] * master["height"]
            cell_area += area
            if name not in spares or spares[name]["used"]:
                cells.append(centre)
                continue
            spare_area += area
            kind = spares[name]["kind"]
            if kind == "tie":
                ties.append(name)
            elif kind == "flop":
                flops.append((name, centre))
            else:
                gates.append((name, centre))

        share = 100.0 * spare_area / cell_area if cell_area else 100.0
        report("area", gates and flops and share < args.max_area_pct,
               f"{len(gates)} free gates, {len(flops)} free flops and {len(ties)} free tie cells, "
               f"{spare_area:.1f} um2 or {share:.2f}% of {cell_area:.1f} um2, under {args.max_area_pct}%")

        # Find open inputs. A free spare has no input on another net, since that would make it used.
        floating = [f"{name}/{pin}" for name, spare in sorted(spares.items()) for pin in spare["floating"]]
        report("inputs tied", not floating, f"{len(floating)} spare inputs on no net {floating[:3]}")

        # Find free spares with a wired output. The change scripts take no spare whose output is on a net.
        wired = [f"{name} {net}" for name, spare in sorted(spares.items()) if not spare["used"]
                 for net in spare["output_nets"] if spare["kind"] != "tie"]
        report("outputs open", not wired, f"{len(wired)} free spares with an output on a net {wired[:3]}")

        for kind, free in (("gate", gates), ("flop", flops)):
            worst = 0.0
            worst_at = None
            for x, y in cells:
                distance = min(abs(x - sx) + abs(y - sy) for _, (sx, sy) in free) if free else float("inf")
                if distance > worst:
                    worst, worst_at = distance, (x, y)
            at = f" at ({worst_at[0]:.1f}, {worst_at[1]:.1f})" if worst_at else ""
            report(f"distance to a free spare {kind}", worst <= args.max_distance,
                   f"farthest cell {worst:.1f} um{at}, at most {args.max_distance} um")
    except (ReadError, OSError, KeyError, ValueError) as error:
        report("read", False, f"{type(error).__name__}: {error}")

    if failures:
        sys.exit(f"check_spares: FAIL, {failures} checks failed")
    print("check_spares: PASS")


def short(master):
    return re.sub(r"_ASAP7_75t_.*$", "", master)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    main()
