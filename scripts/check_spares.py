#!/usr/bin/env python3
"""Spare-cell check"""

import argparse
import sys

from def_reader import Design, ReadError, read_lef_masters

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells to their area and distance rules.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--max-area-pct", type=float, default=3.0)
    parser.add_argument("--max-distance", type=float, default=30.0, help="Manhattan, between cell centres")
    args = parser.parse_args()

    failures = 0

    def report(name, passed, detail):
        nonlocal failures
        print(f"check_spares: {name}: {'PASS' if passed else 'FAIL'}, {detail}")
        if not passed:
            failures += 1

    try:
        print(f"check_spares: reading {args.def_path}")
        design = Design(args.def_path)
        masters = read_lef_masters(args.lef)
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
            if not name.startswith(args.prefix):
                cells.append(centre)
                continue
            spare_area += area
            if component["master"].startswith("TIE"):
                ties.append(name)
            elif component["master"].startswith("SDFH"):
                flops.append((name, centre))
            else:
                gates.append((name, centre))

        share = 100.0 * spare_area / cell_area if cell_area else 100.0
        report("area", gates and flops and share < args.max_area_pct,
               f"{len(gates)} gates, {len(flops)} flops and {len(ties)} tie cells, "
               f"{spare_area:.1f} um2 or {share:.2f}% of {cell_area:.1f} um2, under {args.max_area_pct}%")

        driver_of = {}
        for net, members in design.nets.items():
            for instance, pin in members:
                if instance != "PIN" and design.components[instance]["master"].startswith("TIE"):
                    driver_of[net] = instance
        loose = []
        for name, _ in gates + flops:
            master = masters[design.components[name]["master"]]
            for pin, direction in master["directions"].items():
                if direction != "INPUT":
                    continue
                net = design_pin_net(design, name, pin)
                if net not in driver_of:
                    loose.append(f"{name}/{pin}")
        report("inputs tied", not loose, f"{len(loose)} spare inputs not on a tie cell {loose[:3]}")

        for kind, spares in (("gate", gates), ("flop", flops)):
            worst = 0.0
            worst_at = None
            for x, y in cells:
                distance = min(abs(x - sx) + abs(y - sy) for _, (sx, sy) in spares) if spares else float("inf")
                if distance > worst:
                    worst, worst_at = distance, (x, y)
            at = f" at ({worst_at[0]:.1f}, {worst_at[1]:.1f})" if worst_at else ""
            report(f"distance to a spare {kind}", worst <= args.max_distance,
                   f"farthest cell {worst:.1f} um{at}, at most {args.max_distance} um")
    except (ReadError, OSError, KeyError, ValueError) as error:
        report("read", False, f"{type(error).__name__}: {error}")

    if failures:
        sys.exit(f"check_spares: FAIL, {failures} checks failed")
    print("check_spares: PASS")


def design_pin_net(design, instance, pin):
    if not hasattr(design, "pin_nets"):
        design.pin_nets = {member: net for net, members in design.nets.items() for member in members}
    return design.pin_nets.get((instance, pin))


if __name__ == "__main__":
    main()
