#!/usr/bin/env python3
"""Cells and registers of a netlist by unit"""

import argparse
import re
import sys

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "assign", "parameter",
                "localparam"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\((.*)\)$", re.S)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")

# Units by instance-name prefix, first match wins, with the copy index as the group
UNITS = {
    "reduce_engine": [
        ("Slot map", r"g_ingress\[(\d+)\]\.u_channel\.u_map\."),
        ("Ingress channels", r"g_ingress\[(\d+)\]\.u_channel\."),
        ("Dispatch arbiters", r"g_dispatch\[(\d+)\]\.u_arbiter\."),
        ("Multicast allocator", r"u_alloc()\."),
        ("Egress ports with FIFOs", r"g_egress\[(\d+)\]\.u_port\."),
        ("Ingress table", r"u_ingress_table()\."),
        ("Egress table", r"u_egress_table()\."),
        ("Registers and APB", r"u_regs()\."),
        ("Reset tree", r"u_reset()\."),
        ("Top level", r"()[^.]+$"),
    ],
    "reduce_slice": [
        ("Input buffer", r"u_input_buffer()\."),
        ("Match unit", r"u_match()\."),
        ("Accumulation buffer", r"u_buffer()\."),
        ("Combine lanes", r"g_lane\[(\d+)\]\.u_lane\."),
        ("Completion unit", r"u_completion()\."),
        ("Feedthrough", r"u_feedthrough()\."),
        ("Slice level", r"()[^.]+$"),
    ],
}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    """The module name and its (master, instance) pairs of a flat netlist."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist of one module is needed")
    body = re.search(r"^\s*module\s+\w+\s*(?:\(.*?\))?\s*;(.*)^\s*endmodule\b", text, re.M | re.S)
    if not body:
        raise NetlistError(f"{path}: module {modules[0]} has no header or no endmodule")
    line = text[:body.start(1)].count("\n") + 1
    cells = []
    for statement in body.group(1).split(";"):
        start = line
        line += statement.count("\n")
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path} line {start}: unparsed statement '{' '.join(statement.split())[:80]}'")
        cells.append((match.group(1), match.group(2).lstrip("\\")))
    if not cells:
        raise NetlistError(f"{path}: no instances in module {modules[0]}")
    return modules[0], cells


def count_units(module, cells):
    """Cells, flops, clock gates and copies for each unit, the macros and the cells that no unit takes."""
    rules = [(label, re.compile(pattern)) for label, pattern in UNITS[module]]
    table = {label: {"cells": 0, "flops": 0, "gates": 0, "copies": set()} for label, _ in rules}
    macros = {}
    unmatched = {}
    for master, name in cells:
        if not STANDARD_CELL.search(master):
            macros[master] = macros.get(master, 0) + 1
            continue
        for label, rule in rules:
            match = rule.match(name)
            if match:
                row = table[label]
                row["cells"] += 1
                row["flops"] += bool(FLOP.match(master))
                row["gates"] += bool(CLOCK_GATE.match(master))
                row["copies"].add(match.group(1))
                break
        else:
            prefix = re.sub(r"\d+", "N", name.split(".")[0] + ".")
            unmatched[prefix] = unmatched.get(prefix, 0) + 1
    return table, macros, unmatched


def print_table(table, macros):
    rows = [("Unit", "Copies", "Cells", "Flops", "Clock gates")]
    for label, row in table.items():
        rows.append((label, str(len(row["copies"])), f"{row['cells']:,}", f"{row['flops']:,}", f"{row['gates']:,}"))
    totals = [sum(row[key] for row in table.values()) for key in ("cells", "flops", "gates")]
    rows.append(("Total", "", *(f"{total:,}" for total in totals)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    for master, count in sorted(macros.items()):
        print(f"count_units: {count} macros of {master}, not counted as cells")


def main():
    parser = argparse.ArgumentParser(description="Count the cells, flops and clock gates of each unit in a flat netlist.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    print(f"count_units: reading {args.netlist}")
    try:
        module, cells = read_netlist(args.netlist)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"count_units: FAIL, {error}")
    if module not in UNITS:
        sys.exit(f"count_units: FAIL, no units are known for module {module}")
    print(f"count_units: {len(cells)} instances in {module}")

    table, macros, unmatched = count_units(module, cells)
    if not any(row["cells"] for row in table.values()):
        sys.exit(f"count_units: FAIL, no cell of {args.netlist} matches any unit of {module}")
    print_table(table, macros)
    if unmatched:
        for prefix, count in sorted(unmatched.items(), key=lambda item: -item[1]):
            print(f"count_units: {count} cells under {prefix} match no unit")
        sys.exit(f"count_units: FAIL, {sum(unmatched.values())} cells match no unit")


if __name__ == "__main__":
    main()
