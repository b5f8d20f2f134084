#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
import tomllib

from def_reader import Design, ReadError, read_lef_masters

EDGE_TOLERANCE = 0.2


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"check_floorplan: {name}: {'PASS' if passed else 'FAIL'}, {detail}")
        if not passed:
            self.failures += 1


def pin_side(design, name):
    """The die edge that a pin lies on."""
    pin = design.pins[name]
    x0, y0, x1, y1 = design.die
    if pin["x"] is None:
        return None
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else None


def macro_pin_side(design, name, masters):
    """The edge of a placed macro that its signal pins face."""
    component = design.components[name]
    master = masters[component["master"]]
    xs = [(box[0] + box[2]) / 2 for boxes in master["pins"].values() for box in boxes]
    ys = [(box[1] + box[3]) / 2 for boxes in master["pins"].values() for box in boxes]
    mean_x = sum(xs) / len(xs) / master["width"]
    mean_y = sum(ys) / len(ys) / master["height"]
    orient = component["orient"]
    if orient in ("FN", "S"):
        mean_x = 1 - mean_x
    if orient in ("FS", "S"):
        mean_y = 1 - mean_y
    offsets = {"west": mean_x, "east": 1 - mean_x, "south": mean_y, "north": 1 - mean_y}
    return min(offsets, key=offsets.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def utilization(design, masters, left_out=()):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design.components.values():
        if component["master"] in left_out:
            continue
        master = masters.get(component["master"])
        if master is None:
            raise ReadError(f"no LEF for {component['master']}")
        if master["class"] in ("CORE", "BLOCK") or master["class"].startswith("CORE"):
            area += master["width"] * master["height"]
    return 100.0 * area / core_area


def check_utilization(checker, design, masters, args):
    with open(args.floorplan_log) as handle:
        text = handle.read()
    figures = dict(re.findall(r"^figure (synthesized_\w+) ([\d.]+)", text, re.M))
    if len(figures) < 2:
        checker.report("utilization", False, f"no synthesized area in {args.floorplan_log}")
        return
    synthesized = sum(float(value) for value in figures.values())
    core = design.core()
    at_floorplan = 100.0 * synthesized / ((core[2] - core[0]) * (core[3] - core[1]))
    checker.report("utilization at floorplan", abs(at_floorplan - args.utilization) <= args.utilization_tolerance,
                   f"{at_floorplan:.1f}% of the core at the synthesized area, target {args.utilization}%")
    placed = utilization(design, masters, args.fill_cells)
    checker.report("utilization placed", placed <= args.max_placed_utilization,
                   f"{placed:.1f}% with scan, taps, spares and repair, at most {args.max_placed_utilization}%")


def check_layers(checker, design, args):
    layers = [f"M{level}" for level in range(1, 10)]
    top = layers.index(args.max_layer)
    checker.report("routing layers", args.max_routing_layer == args.max_layer,
                   f"the flow routes up to {args.max_routing_layer}, the level's limit is {args.max_layer}")
    high = [name for name, pin in design.pins.items()
            if pin["use"] == "SIGNAL" and pin["layer"] in layers and layers.index(pin["layer"]) > top]
    checker.report("signal pin layers", not high, f"{len(high)} signal pins above {args.max_layer}")
    supply = {pin["layer"] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")}
    checker.report("supply pin layer", supply == {args.supply_layer},
                   f"supply pins on {sorted(supply)}, wanted {args.supply_layer}")


def check_slice_macros(checker, design, masters, args):
    core = design.core()
    buffers = [name for name, c in design.components.items() if c["master"] == "fakeregfile_128x64"]
    matches = [name for name, c in design.components.items() if c["master"] == "fakeregfile_64x64"]
    checker.report("macro count", len(buffers) == 8 and len(matches) == 1,
                   f"{len(buffers)} buffer and {len(matches)} match macros")
    if len(buffers) != 8 or len(matches) != 1:
        return
    columns = {}
    for name in buffers:
        columns.setdefault(round(design.components[name]["x"], 2), []).append(name)
    tops = [max(design.box_of(name, masters)[3] for name in names) for names in columns.values()]
    checker.report("buffer columns", len(columns) == 4 and all(len(names) == 2 for names in columns.values()),
                   f"{len(columns)} columns of {sorted(len(names) for names in columns.values())} macros")
    checker.report("columns at the north edge", all(core[3] - top <= 0.1 for top in tops),
                   f"column tops {', '.join(f'{top:.2f}' for top in tops)} against the core top {core[3]:.2f}")
    boxes = {name: design.box_of(name, masters) for name in buffers + matches}
    facing = []
    for name in buffers + matches:
        side = macro_pin_side(design, name, masters)
        x0, y0, x1, y1 = boxes[name]
        reach = args.halo + 4.0
        probe = {"west": (x0 - reach, y0, x0, y1), "east": (x1, y0, x1 + reach, y1),
                 "south": (x0, y0 - reach, x1, y0), "north": (x0, y1, x1, y1 + reach)}[side]
        inside = probe[0] >= core[0] - 0.01 and probe[2] <= core[2] + 0.01 and probe[1] >= core[1] - 0.01 \
            and probe[3] <= core[3] + 0.01
        blocked = any(overlaps(probe, boxes[other]) for other in boxes if other != name)
        if not inside or blocked:
            facing.append(f"{name} faces {side}")
    checker.report("macro pins face logic", not facing, "; ".join(facing) or "every macro's pins face free rows")
    lanes = {}
    for name, component in design.components.items():
        lane = re.match(r"g_lane\[(\d+)\]\.", name)
        if lane and component["x"] is not None:
            lanes.setdefault(int(lane.group(1)) // 2, []).append(component["x"])
    astray = []
    for name in buffers:
        column = re.search(r"g_ram\[(\d+)\]", name)
        xs = sorted(lanes.get(int(column.group(1)), [])) if column else []
        if not xs:
            astray.append(f"{name} has no lanes")
            continue
        middle = xs[len(xs) // 2]
        side = macro_pin_side(design, name, masters)
        x0, _, x1, _ = boxes[name]
        near = (side == "west" and 0 < x0 - middle <= args.lane_reach) or \
            (side == "east" and 0 < middle - x1 <= args.lane_reach)
        if not near:
            astray.append(f"{name} faces {side}, its lanes' middle is at x {middle:.1f}")
    checker.report("buffer pins face their lanes", not astray,
                   "; ".join(astray[:3]) or f"each column's pins face the middle of its two lanes within {args.lane_reach} um")
    match_box = boxes[matches[0]]
    checker.report("match macro at the west edge", abs(match_box[0] - core[0]) <= 0.1
                   and macro_pin_side(design, matches[0], masters) == "east",
                   f"at x {match_box[0]:.2f} with pins {macro_pin_side(design, matches[0], masters)}")
    unfed = []
    for name, box in boxes.items():
        nets = {wire[0] for wire in design.supply_wires if wire[1] == "M5" and overlaps(wire[2:], box)}
        if not {"VDD", "VSS"} <= nets:
            unfed.append(name)
    checker.report("macro supply straps", not unfed,
                   f"{len(unfed)} macros without M5 straps of both supplies across their M4 supply pins")
    near = []
    for row in design.rows:
        row_box = (row[0], row[1], row[0] + row[2], row[1] + 0.27)
        for name, box in boxes.items():
            halo_box = (box[0] - args.halo + 0.01, box[1] - args.halo + 0.01,
                        box[2] + args.halo - 0.01, box[3] + args.halo - 0.01)
            if overlaps(row_box, halo_box):
                near.append(name)
    checker.report("macro halos", not near, f"{len(near)} rows inside a {args.halo} um halo")


def check_slice_pins(checker, design, masters, args):
    band_top = min(design.box_of(name, masters)[1] for name, c in design.components.items()
                   if c["master"] == "fakeregfile_128x64") - args.halo
    sides = {"west": r"^(in_valid|in_data\[\d+\]|in_credit|ft_in_valid|ft_in_data\[\d+\]|ft_credit_out)$",
             "east": r"^(ft_out_valid|ft_out_data\[\d+\]|ft_credit_in|out_valid|out_data\[\d+\]|mc_\w+(\[\d+\])?|err_\w+)$",
             "south": r"^(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"}
    wrong = []
    outside = []
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        wanted = [side for side, pattern in sides.items() if re.match(pattern, name)]
        side = pin_side(design, name)
        if wanted != [side]:
            wrong.append(f"{name} on {side}")
        if side in ("west", "east") and (pin["y"] > band_top or pin["layer"] not in args.edge_layers):
            outside.append(name)
    checker.report("pin sides", not wrong, "; ".join(wrong[:5]) or "links west and east, clock, reset and scan south")
    checker.report("pins in the link band", not outside,
                   f"{len(outside)} edge pins above {band_top:.2f} um or off {'/'.join(args.edge_layers)}")
    pairs = [("in_valid", "ft_out_valid"), ("ft_in_valid", "out_valid"), ("in_credit", "ft_credit_in")]
    width = len([name for name in design.pins if name.startswith("in_data[")])
    pairs += [(f"in_data[{bit}]", f"ft_out_data[{bit}]") for bit in range(width)]
    pairs += [(f"ft_in_data[{bit}]", f"out_data[{bit}]") for bit in range(width)]
    unmatched = [f"{west}/{east}" for west, east in pairs
                 if west not in design.pins or east not in design.pins
                 or abs(design.pins[west]["y"] - design.pins[east]["y"]) > 0.001
                 or design.pins[west]["layer"] != design.pins[east]["layer"]]
    checker.report("matching heights", width > 0 and not unmatched,
                   f"{len(pairs) - len(unmatched)} of {len(pairs)} west and east pins at one height and layer")


def check_engine_slices(checker, design, masters, args):
    names = [f"u_slice{index}" for index in range(6)]
    missing = [name for name in names if name not in design.components]
    checker.report("slice instances", not missing, f"missing {missing}" if missing else "u_slice0 to u_slice5")
    if missing:
        return
    boxes = {name: design.box_of(name, masters) for name in names}
    order = []
    for row in range(3):
        west, east = boxes[f"u_slice{2 * row}"], boxes[f"u_slice{2 * row + 1}"]
        order.append(west[2] <= east[0] and abs(west[1] - east[1]) < 0.01)
        if row:
            order.append(boxes[f"u_slice{2 * row}"][1] > boxes[f"u_slice{2 * row - 2}"][3])
    checker.report("slice order", all(order), "slice 2r west and 2r+1 east in row r, row 0 at the south")
    channels = [boxes[f"u_slice{2 * row + 1}"][0] - boxes[f"u_slice{2 * row}"][2] for row in range(3)]
    channels += [boxes[f"u_slice{2 * row}"][1] - boxes[f"u_slice{2 * row - 2}"][3] for row in (1, 2)]
    checker.report("channels", all(0 < width <= args.channel + 0.001 for width in channels),
                   f"channel widths {', '.join(f'{width:.2f}' for width in channels)} um, at most {args.channel}")
    core = design.core()
    strips = {"west": min(box[0] for box in boxes.values()) - core[0],
              "east": core[2] - max(box[2] for box in boxes.values()),
              "south": min(box[1] for box in boxes.values()) - core[1]}
    checker.report("strips", strips["east"] >= args.keep_out,
                   ", ".join(f"{side} {width:.1f} um" for side, width in strips.items()))


def check_keep_out(checker, design, masters, args):
    x0, y0, x1, y1 = design.die
    box = (x1 - args.keep_out, y1 - args.keep_out, x1, y1)
    covers = lambda blockage: blockage[0] <= box[0] + 0.01 and blockage[1] <= box[1] + 0.01 \
        and blockage[2] >= box[2] - 0.01 and blockage[3] >= box[3] - 0.01
    placement = [b for b in design.blockages if b["kind"] == "PLACEMENT" and covers(b["box"])]
    checker.report("keep-out placement blockage", bool(placement), f"{len(placement)} covering {box}")
    layers = {b["layer"] for b in design.blockages if b["kind"] == "LAYER" and covers(b["box"])}
    wanted = {f"M{level}" for level in range(1, 10)}
    checker.report("keep-out routing blockages", wanted <= layers, f"missing on {sorted(wanted - layers)}")
    inside = [name for name in design.components if design.components[name]["x"] is not None
              and overlaps(design.box_of(name, masters), box)]
    checker.report("keep-out free of cells", not inside, f"{len(inside)} cells inside")
    wires = [wire for wire in design.supply_wires if overlaps(wire[2:], box)]
    checker.report("grid stops at the keep-out", not wires, f"{len(wires)} supply wires inside")
    pins = [name for name, pin in design.pins.items() if pin["x"] is not None
            and box[0] <= pin["x"] <= box[2] and box[1] <= pin["y"] <= box[3]]
    checker.report("keep-out free of pins", not pins, f"{len(pins)} pins inside")


def check_engine_pins(checker, design, args):
    keep_out_bottom = design.die[3] - args.keep_out
    sides = {"west": r"^ingress\d_", "east": r"^egress\d_",
             "south": r"^(apb_\w+|scan_\w+|rst_n|presetn|clk|pclk|irq)"}
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        wanted = [side for side, pattern in sides.items() if re.match(pattern, name)]
        side = pin_side(design, name)
        if wanted != [side] or (side == "east" and pin["y"] >= keep_out_bottom):
            wrong.append(f"{name} on {side}")
    checker.report("pin sides", not wrong,
                   "; ".join(wrong[:5]) or "ingress west, egress east below the keep-out, the rest south")


def trace_clock(design, masters, net, depth=0):
    """The clock port that reaches a net, through buffers, inverters and clock gates."""
    if depth > 40 or net not in design.nets:
        return None
    for instance, pin in design.nets[net]:
        if instance == "PIN":
            if design.pins.get(pin, {}).get("direction") == "INPUT":
                return pin
            continue
        master = masters[design.components[instance]["master"]]
        if master["directions"].get(pin) != "OUTPUT":
            continue
        inputs = [name for name, direction in master["directions"].items() if direction == "INPUT"]
        if design.components[instance]["master"].startswith("ICG"):
            inputs = ["CLK"]
        if len(inputs) != 1:
            return None
        source = pin_net(design, instance, inputs[0])
        return trace_clock(design, masters, source, depth + 1)
    return None


def pin_net(design, instance, pin):
    return design.pin_nets.get((instance, pin))


def chain_successors(design, masters, net, scan_flops, through_slices):
    """What a chain net reaches through buffers and inverters: SI pins, slice scan inputs or scan outputs."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen or current not in design.nets:
            continue
        seen.add(current)
        for instance, pin in design.nets[current]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", None, pin))
                continue
            if instance in scan_flops and pin == "SI":
                found.append(("flop", instance, pin))
                continue
            if through_slices and design.components[instance]["master"] == "reduce_slice" \
                    and pin.startswith("scan_in"):
                found.append(("slice", instance, pin))
                continue
            master = masters[design.components[instance]["master"]]
            directions = master["directions"]
            inputs = [name for name, direction in directions.items() if direction == "INPUT"]
            outputs = [name for name, direction in directions.items() if direction == "OUTPUT"]
            if re.match(r"(BUF|INV|HB)", design.components[instance]["master"]) and inputs == [pin] \
                    and len(outputs) == 1:
                pending.append(pin_net(design, instance, outputs[0]))
    return found


def check_chains(checker, design, masters, args):
    design.pin_nets = {}
    for net, members in design.nets.items():
        for member in members:
            design.pin_nets[member] = net
    # Spare flops count once a change has stitched them in, as revision B0
    # does, and not while their scan input is still on their cluster's tie
    scan_flops = {name for name, c in design.components.items()
                  if c["master"].startswith("SDFH") and not (name.startswith("spare_")
                      and re.fullmatch(r"spare_\d+_low", str(pin_net(design, name, "SI"))))}
    reached = set()
    for chain, clock in args.chains:
        net = pin_net(design, "PIN", f"scan_in[{chain}]")
        flops = []
        end = None
        while net:
            found = chain_successors(design, masters, net, scan_flops, args.level == "engine")
            if len(found) != 1:
                break
            kind, instance, pin = found[0]
            if kind == "flop":
                if instance in reached or instance in flops:
                    break
                flops.append(instance)
                net = pin_net(design, instance, "QN")
            elif kind == "slice":
                net = pin_net(design, instance, pin.replace("scan_in", "scan_out"))
            else:
                end = pin
                break
        clocks = {trace_clock(design, masters, pin_net(design, flop, "CLK")) for flop in flops}
        reached.update(flops)
        checker.report(f"chain {chain}", end == f"scan_out[{chain}]" and clocks <= {clock} and bool(flops),
                       f"{len(flops)} flops from scan_in[{chain}] to {end}, clocks {sorted(map(str, clocks))}")
    if args.level == "engine":
        broken = []
        for index in range(6):
            for chain in range(4):
                port = 4 * index + chain
                into = chain_successors(design, masters, pin_net(design, "PIN", f"scan_in[{port}]"), set(), True)
                out = chain_successors(design, masters, pin_net(design, f"u_slice{index}", f"scan_out[{chain}]"),
                                       set(), False)
                if into != [("slice", f"u_slice{index}", f"scan_in[{chain}]")] or out != [("port", None, f"scan_out[{port}]")]:
                    broken.append(str(port))
        checker.report("slice chains", not broken,
                       f"ports {', '.join(broken)} miss their slice" if broken else "scan_in and scan_out 0 to 23 reach chain c of slice k at 4k+c")
    stray = scan_flops - reached
    checker.report("every scan flop on a chain", not stray, f"{len(stray)} scan flops on no chain")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", choices=("slice", "engine"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--utilization", type=float, default=62.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.5)
    parser.add_argument("--max-placed-utilization", type=float, default=75.0)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--keep-out", type=float, default=60.0)
    parser.add_argument("--lane-reach", type=float, default=20.0, help="most distance from a column to its lanes")
    parser.add_argument("--limits", required=True, help="the level's limits file, for its routing layers")
    parser.add_argument("--max-routing-layer", required=True, help="the flow's setting")
    parser.add_argument("--edge-layers", nargs="+", default=["M2", "M4", "M6"])
    parser.add_argument("--chains", nargs="+", required=True, help="PORT:CLOCK for each chain")
    parser.add_argument("--fill-cells", nargs="*", default=[], help="fill and decap masters of a routed layout, left out of utilization")
    args = parser.parse_args()
    args.chains = [tuple(item.split(":")) for item in args.chains]

    checker = Checker()
    try:
        with open(args.limits, "rb") as handle:
            routing = tomllib.load(handle)["routing"]
        args.max_layer = routing["top_layer"]
        args.supply_layer = routing["top_supply_layer"]
        print(f"check_floorplan: reading {args.def_path}")
        design = Design(args.def_path)
        masters = read_lef_masters(args.lef)
        unplaced = [name for name, c in design.components.items() if c["status"] not in ("PLACED", "FIXED", "FIRM")]
        checker.report("placed", not unplaced, f"{len(unplaced)} unplaced instances")
        check_layers(checker, design, args)
        if args.level == "slice":
            check_utilization(checker, design, masters, args)
            check_slice_macros(checker, design, masters, args)
            check_slice_pins(checker, design, masters, args)
        else:
            check_engine_slices(checker, design, masters, args)
            check_keep_out(checker, design, masters, args)
            check_engine_pins(checker, design, args)
        check_chains(checker, design, masters, args)
    except (ReadError, OSError, KeyError, ValueError, ZeroDivisionError, tomllib.TOMLDecodeError) as error:
        checker.report("read", False, f"{type(error).__name__}: {error}")
    if checker.failures:
        sys.exit(f"check_floorplan: FAIL, {checker.failures} checks failed")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
