#!/usr/bin/env python3
"""Top static drop with spread slice current"""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

import numpy

STRAP_LAYER = "M6"
SUPPLY_LAYER = "M7"
NODE_STEP = 0.1


class ReadError(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def read_resistances(rc_path, tech_lef_path, cut_layer):
    """Strap sheet resistance in ohm per square and cut resistance in ohm"""
    rc = read_text(rc_path)
    layer = re.search(rf"^\s*set_layer_rc\s+-layer\s+{STRAP_LAYER}\s+-resistance\s+(\S+)", rc, re.M)
    via = re.search(rf"^\s*set_layer_rc\s+-via\s+{cut_layer}\s+-resistance\s+(\S+)", rc, re.M)
    if not layer or not via:
        raise ReadError(f"{rc_path}: no resistance of {STRAP_LAYER} or {cut_layer}")

    tech = read_text(tech_lef_path)
    block = re.search(rf"^LAYER {STRAP_LAYER}\s*$(.*?)^END {STRAP_LAYER}", tech, re.M | re.S)
    width = block and re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    if not width:
        raise ReadError(f"{tech_lef_path}: no minimum width of {STRAP_LAYER}")

    # The kit gives kilohm per micron of a minimum-width wire
    sheet = float(layer.group(1)) * 1000 * float(width.group(1))
    return sheet, float(via.group(1)) * 1000, float(width.group(1))


def read_slice_lef(path):
    """Macro name, size and the boxes of its M6 supply pins by net"""
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise ReadError(f"{path}: no MACRO")
    name, body = macro.groups()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    if not size:
        raise ReadError(f"{path}: no SIZE of {name}")

    straps = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
        pin_name, pin_body = pin.groups()
        if not re.search(r"USE (POWER|GROUND)", pin_body):
            continue
        boxes = []
        for port in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin_body, re.S):
            if port.group(1) != STRAP_LAYER:
                continue
            for rect in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", port.group(2)):
                x0, y0, x1, y1 = (float(value) for value in rect.groups())
                boxes.append((x0, y0, x1, y1))
        straps[pin_name] = boxes
    if not straps:
        raise ReadError(f"{path}: {name} has no supply pins")
    return name, float(size.group(1)), float(size.group(2)), straps


def place_box(box, origin, orient, width, height):
    """A macro box in top coordinates, for the orientations that keep M6 horizontal"""
    if orient not in ("N", "S", "FN", "FS"):
        raise ReadError(f"orientation {orient} turns {STRAP_LAYER} upright")
    x0, y0, x1, y1 = box
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ReadError(f"{path}: no {name} section")
    return match.group(1)


def read_vias(body):
    """Cut count and cut layer of every via rule that joins the straps to M7"""
    vias = {}
    for chunk in body.split(";"):
        tokens = chunk.split()
        if not tokens:
            continue
        name = tokens[1]
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            layers = tokens[at + 1:at + 4]
            rowcol = tokens.index("ROWCOL") if "ROWCOL" in tokens else None
            cuts = int(tokens[rowcol + 1]) * int(tokens[rowcol + 2]) if rowcol else 1
            cut_layer = layers[1]
        else:
            layers = sorted({tokens[index + 1] for index, token in enumerate(tokens) if token == "RECT"})
            cut_layer = next((layer for layer in layers if layer.startswith("V")), None)
            cuts = sum(1 for index, token in enumerate(tokens) if token == "RECT" and tokens[index + 1] == cut_layer)
        if STRAP_LAYER in layers and SUPPLY_LAYER in layers:
            vias[name] = (cuts, cut_layer)
    return vias


def read_special_wires(body, net, scale):
    """M7 stripes as (x, width, y0, y1) and via placements as (x, y, name) of one net"""
    match = re.search(rf"^\s*-\s+{net}\s(.*?);", body, re.M | re.S)
    if not match:
        raise ReadError(f"no special net {net}")
    tokens = match.group(1).split()
    stripes, placed = [], []
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            index += 1
            continue
        layer, width = tokens[index + 1], int(tokens[index + 2]) / scale
        index += 3
        while index < len(tokens) and tokens[index] == "+":
            if tokens[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                raise ReadError(f"unparsed wiring of {net}: {' '.join(tokens[index:index + 6])}")
            index += 3
        points = []
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = points[-1][0] if x == "*" else int(x) / scale
            y = points[-1][1] if y == "*" else int(y) / scale
            points.append((x, y))
            index = close + 1
        via = None
        if index < len(tokens) and tokens[index] not in ("NEW", "+"):
            via = tokens[index]
            index += 1
        if via:
            placed.append((points[-1][0], points[-1][1], via))
        elif layer == SUPPLY_LAYER and len(points) == 2 and points[0][0] == points[1][0]:
            stripes.append((points[0][0], width, min(points[0][1], points[1][1]), max(points[0][1], points[1][1])))
    return stripes, placed


def read_top_def(path, slice_master):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS")
    scale = float(units.group(1))

    # Place the slices
    components = section(text, "COMPONENTS", path)
    slices = {}
    pattern = rf"^\s*-\s+(\S+)\s+{re.escape(slice_master)}\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for found in re.finditer(pattern, components, re.M):
        name, x, y, orient = found.groups()
        slices[name.replace("\\", "")] = ((int(x) / scale, int(y) / scale), orient)
    if not slices:
        raise ReadError(f"{path}: no placed {slice_master}")

    vias = read_vias(section(text, "VIAS", path))
    if not vias:
        raise ReadError(f"{path}: no via between {STRAP_LAYER} and {SUPPLY_LAYER}")
    special = section(text, "SPECIALNETS", path)
    return slices, vias, special, scale


def strap_model(strap, stripes, placed, vias, cut_ohm):
    """Cut conductance in siemens at each M7 crossing of one strap, by x"""
    y, width, x0, x1 = strap
    on_strap = [(via_x, vias[name][0]) for via_x, via_y, name in placed
                if name in vias and abs(via_y - y) <= width / 2]
    crossings = {}
    for stripe_x, stripe_width, stripe_y0, stripe_y1 in stripes:
        if not (x0 <= stripe_x <= x1 and stripe_y0 <= y <= stripe_y1):
            continue
        cuts = sum(count for via_x, count in on_strap if abs(via_x - stripe_x) <= stripe_width / 2)
        if cuts:
            crossings[round(stripe_x, 4)] = cuts / cut_ohm
    return crossings


def solve_strap(strap, crossings, current, ohm_per_um, inject_at=None):
    """Drop in volts at every node of one strap, with its current spread or injected at one point"""
    y, width, x0, x1 = strap
    count = max(2, int(round((x1 - x0) / NODE_STEP)) + 1)
    positions = set(numpy.round(numpy.linspace(x0, x1, count), 4))
    positions.update(crossings)
    if inject_at is not None:
        positions.add(round(inject_at, 4))
    nodes = numpy.array(sorted(positions))
    size = len(nodes)

    # Share the current by each node's half segments
    if inject_at is None:
        reach = numpy.zeros(size)
        spans = numpy.diff(nodes)
        reach[:-1] += spans / 2
        reach[1:] += spans / 2
        load = current * reach / (x1 - x0)
    else:
        load = numpy.zeros(size)
        load[numpy.searchsorted(nodes, round(inject_at, 4))] = current

    # Fill the tridiagonal conductance matrix
    link = 1.0 / (numpy.diff(nodes) * ohm_per_um)
    diagonal = numpy.zeros(size)
    diagonal[:-1] += link
    diagonal[1:] += link
    for position, conductance in crossings.items():
        diagonal[numpy.searchsorted(nodes, position)] += conductance
    off = -link

    # Solve by forward elimination and back substitution
    upper = numpy.zeros(size)
    right = numpy.zeros(size)
    upper[0] = off[0] / diagonal[0]
    right[0] = load[0] / diagonal[0]
    for index in range(1, size):
        pivot = diagonal[index] - off[index - 1] * upper[index - 1]
        if index < size - 1:
            upper[index] = off[index] / pivot
        right[index] = (load[index] - off[index - 1] * right[index - 1]) / pivot
    drop = numpy.zeros(size)
    drop[-1] = right[-1]
    for index in range(size - 2, -1, -1):
        drop[index] = right[index] - upper[index] * drop[index + 1]
    return nodes, drop


def read_report(path, layouts, nets):
    """Worst drop in mV by net from the top's sign-off report, after its layout is matched"""
    if not os.path.isfile(path):
        raise ReadError(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail", "open"):
        raise ReadError(f"{path} has no finished ir check")

    # Both the layout and the slice view must be those that sign-off read
    for name in layouts:
        recorded = report.get("inputs", {}).get(name)
        if recorded is None:
            raise ReadError(f"{path} does not name {name} among its inputs")
        if file_digest(name) != recorded:
            raise ReadError(f"{path} is of another {name}")

    # Keep the printed precision, to match the profile against it
    drops = {}
    for item in check.get("items", []):
        if item.get("name", "").startswith("drop/"):
            found = re.search(r"([0-9]+)(?:\.([0-9]+))? mV", item.get("text", ""))
            if not found:
                raise ReadError(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')}")
            decimals = len(found.group(2) or "")
            value = float(found.group(0).split()[0])
            drops[item["name"][len("drop/"):]] = (value, 0.5 * 10 ** -decimals + 1e-6)
    missing = [net for net in nets if net not in drops]
    if missing:
        raise ReadError(f"{path}: no ir drop of {', '.join(missing)}")
    return drops


def read_slice_power(path, layout):
    if not os.path.isfile(path):
        raise ReadError(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None or file_digest(layout) != recorded:
        raise ReadError(f"{path} is not of the slice layout {layout}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise ReadError(f"{path} gives no power_mw")
    return float(power)


def read_profile(path, net, supply, slices):
    """Worst drop in mV of all rows and of the rows that are not slices"""
    if not os.path.isfile(path):
        raise ReadError(f"no voltage profile {path}")
    worst_all = 0.0
    worst_top = None
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if not rows.fieldnames or "Instance" not in rows.fieldnames or "Voltage" not in rows.fieldnames:
            raise ReadError(f"{path}: no Instance and Voltage columns")
        for row in rows:
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ReadError(f"{path}: unparsed row {row}")
            drop = (supply - voltage if net == "VDD" else voltage) * 1000
            worst_all = max(worst_all, drop)
            if row["Instance"] not in slices and (worst_top is None or drop > worst_top[0]):
                worst_top = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst_top is None:
        raise ReadError(f"{path}: no instance other than the slices")
    return worst_all, worst_top


def run(options):
    # Read the slice and the top layout
    print(f"ir_spread: reading {options.slice_lef}")
    master, width, height, pin_straps = read_slice_lef(options.slice_lef)
    nets = sorted(pin_straps)
    print(f"ir_spread: reading {options.def_path}")
    slices, vias, special, scale = read_top_def(options.def_path, master)
    cut_layers = {cut_layer for _, cut_layer in vias.values()}
    if len(cut_layers) != 1:
        raise ReadError(f"the vias to {SUPPLY_LAYER} use cut layers {sorted(cut_layers)}")
    cut_layer = cut_layers.pop()

    # Derive the resistances from the kit
    sheet, cut_ohm, min_width = read_resistances(options.rc_tcl, options.tech_lef, cut_layer)
    print(f"ir_spread: {STRAP_LAYER} {sheet:.4f} ohm/sq (minimum width {min_width} um), "
          f"{cut_layer} {cut_ohm:.2f} ohm/cut")

    # Take the slice current and sign-off's figures
    power = read_slice_power(options.slice_report, options.slice_def)
    current = power / 1000 / options.supply
    print(f"ir_spread: {master} draws {power:.2f} mW, {current * 1000:.2f} mA on each net")

    # Model each strap alone. The slice grid below M6 is left out and the M7
    # straps are ideal supplies, as sign-off takes the top's pins.
    rows = []
    worst = {}
    for net in nets:
        stripes, placed = read_special_wires(special, net, scale)
        worst[net] = (0.0, None)
        for name, (origin, orient) in sorted(slices.items()):
            straps = []
            for box in pin_straps[net]:
                x0, y0, x1, y1 = place_box(box, origin, orient, width, height)
                straps.append(((y0 + y1) / 2, y1 - y0, x0, x1))
            if not straps:
                raise ReadError(f"{name} has no {STRAP_LAYER} strap of {net}")
            centre = origin[0] + width / 2
            strap_current = current / len(straps)
            spread, at_centre, injected = 0.0, 0.0, 0.0
            for strap in straps:
                crossings = strap_model(strap, stripes, placed, vias, cut_ohm)
                if not crossings:
                    raise ReadError(f"{name} {net} strap at y {strap[0]:.3f} meets no {SUPPLY_LAYER} strap through vias")
                ohm_per_um = sheet / strap[1]
                nodes, drop = solve_strap(strap, crossings, strap_current, ohm_per_um)
                spread = max(spread, drop.max())
                at_centre = max(at_centre, numpy.interp(centre, nodes, drop))
                nodes, drop = solve_strap(strap, crossings, strap_current, ohm_per_um, inject_at=centre)
                injected = max(injected, drop.max())
            rows.append((name, net, spread * 1000, at_centre * 1000, injected * 1000, len(straps)))
            if spread * 1000 > worst[net][0]:
                worst[net] = (spread * 1000, name)

    # Print the slices' drops
    print(f"{'slice':10} {'net':4} {'straps':>6} {'spread mV':>10} {'spread %':>9} {'centre mV':>10} {'injected mV':>12}")
    for name, net, spread, at_centre, injected, count in rows:
        print(f"{name:10} {net:4} {count:6d} {spread:10.3f} {100 * spread / 1000 / options.supply:9.3f} "
              f"{at_centre:10.3f} {injected:12.3f}")

    # Compare the injected current with sign-off, and take the top's own cells
    print(f"ir_spread: reading {options.report}")
    signoff_mv = read_report(options.report, (options.def_path, options.slice_lef), nets)
    figures = {}
    for net in nets:
        injected = max(row[4] for row in rows if row[1] == net)
        profile = os.path.join(options.ir_dir, f"{net}.voltage.csv")
        print(f"ir_spread: reading {profile}")
        worst_all, (top_mv, instance, x, y) = read_profile(profile, net, options.supply, slices)
        reported, tolerance = signoff_mv[net]
        if abs(worst_all - reported) > tolerance:
            raise ReadError(f"{profile} gives {worst_all:.3f} mV and the report {reported} mV, so they are of different runs")
        print(f"ir_spread: {net} with each slice's current at its centre {injected:.2f} mV, "
              f"sign-off {reported} mV (not judged)")
        print(f"ir_spread: {net} top cells {top_mv:.3f} mV at {instance} ({x}, {y})")
        figure_mv = max(worst[net][0], top_mv)
        figures[net] = 100 * figure_mv / 1000 / options.supply
        print(f"figure ir_spread_{net}_pct {figures[net]:.4f}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-def", required=True, help="the slice layout that its report must be of")
    parser.add_argument("--slice-report", required=True, help="the slice's sign-off report.json, for its power")
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--ir-dir", required=True, help="the top's ir profiles, NET.voltage.csv")
    parser.add_argument("--rc-tcl", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--limit-pct", type=float, default=1.5)
    options = parser.parse_args()

    # Any fault in reading ends the check as not run, never as a miss
    try:
        figures = run(options)
    except ReadError as error:
        print(f"ir_spread: FAILED TO RUN, {error}")
        sys.exit(2)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ir_spread: FAILED TO RUN, {type(error).__name__}: {error}")
        sys.exit(2)

    over = [net for net, value in figures.items() if value > options.limit_pct]
    for net in over:
        print(f"ir_spread: FAIL {net} {figures[net]:.3f}% over {options.limit_pct}%")
    print(f"ir_spread: {'FAIL' if over else 'PASS'}")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
