#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist"""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each threshold voltage in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="macro and block cells, left out of the count")
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    unknown = {}
    modules = set()
    print(f"count_vt: reading {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        if cell in modules or cell in args.macros:
            continue
        flavour = CELL.search(cell)
        if not flavour:
            unknown[cell] = unknown.get(cell, 0) + 1
            continue
        if cell.startswith(PHYSICAL):
            continue
        counts[FLAVOURS[flavour.group(1)]] += 1

    if unknown:
        for cell, count in sorted(unknown.items()):
            print(f"count_vt: unknown cell {cell} ({count} instances)")
        sys.exit("count_vt: FAIL, the netlist holds cells of no known threshold voltage")
    total = sum(counts.values())
    if total == 0:
        sys.exit("count_vt: FAIL, no cells found")
    for name, count in counts.items():
        print(f"count_vt: {name:5s} {count:7d} {100.0 * count / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    print(f"figure slvt_pct {share:.1f}")
    if share > args.max_slvt_pct:
        sys.exit(f"count_vt: FAIL, SLVT is {share:.1f}% of {total} cells, over {args.max_slvt_pct}%")
    print(f"count_vt: PASS, SLVT is {share:.1f}% of {total} cells, at most {args.max_slvt_pct}%")


if __name__ == "__main__":
    main()
