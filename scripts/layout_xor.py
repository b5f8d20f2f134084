#!/usr/bin/env python3
"""Layout XOR below the first metal"""

import argparse
import collections
import re
import sys

import klayout.db as db


def fail(message):
    print(f"layout xor: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"layout xor: {message}", flush=True)


def layer_map(tech_path):
    """GDS layer and datatype of each named layer in the technology's layer map."""
    with open(tech_path) as handle:
        text = handle.read()
    entries = {}
    for block in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", block):
            entries[name] = (int(layer), int(datatype))
    return entries


def layer_names(properties_path):
    """Names of the layers in a KLayout layer properties file, by GDS layer and datatype."""
    names = {}
    if not properties_path:
        return names
    with open(properties_path) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        name = re.search(r"<name>([^<]*)</name>", block)
        if source and name:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
            names[(int(source.group(1)), int(source.group(2)))] = label
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def instance_key(layout, instance):
    """Cell name, placement in microns and orientation of an instance, arrays with their steps."""
    key = [layout.cell(instance.cell_index).name, str(instance.dcplx_trans)]
    if instance.is_regular_array():
        key += [str(instance.da), str(instance.db), instance.na, instance.nb]
    return tuple(key)


def subtree_contents(layout, layers):
    """For every cell, whether its subtree holds shapes below the first metal, and whether it holds any."""
    front = {}
    anything = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own_front = any(not cell.shapes(layer).is_empty() for layer in layers)
        own_any = any(not cell.shapes(info).is_empty() for info in layout.layer_indexes())
        children = list(cell.each_child_cell())
        front[index] = own_front or any(front[child] for child in children)
        anything[index] = own_any or any(anything[child] for child in children)
    return front, anything


def placed_instances(layout, cell, front, anything):
    """Instances of cells with front-end layers, and of empty cells such as macros without a layout."""
    found = collections.Counter()
    for instance in cell.each_inst():
        index = instance.cell_index
        if front[index] or not anything[index]:
            found[instance_key(layout, instance)] += 1
    return found


def describe(key):
    return " ".join(str(part) for part in key)


def main():
    parser = argparse.ArgumentParser(description="Compare two layouts on every layer below a metal, and their placement.")
    parser.add_argument("--before", required=True, help="GDS of the first revision")
    parser.add_argument("--after", required=True, help="GDS of the second revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--properties", help="KLayout layer properties file, for the layers' names")
    parser.add_argument("--below", default="M1", help="the first layer that may change")
    parser.add_argument("--show", type=int, default=20, help="differences printed of each kind")
    args = parser.parse_args()

    # Find the first metal's GDS layer in the technology's map
    entries = layer_map(args.tech)
    if args.below not in entries:
        fail(f"no layer {args.below} in the layer map of {args.tech}")
    limit = entries[args.below][0]
    say(f"{args.below} is GDS layer {limit} in {args.tech}")
    properties = args.properties or re.sub(r"\.lyt$", ".lyp", args.tech)
    try:
        names = layer_names(properties)
    except OSError:
        names = {}
    map_names = {value: name for name, value in entries.items()}

    say(f"reading {args.before}")
    before, before_top = read_layout(args.before, args.top)
    say(f"reading {args.after}")
    after, after_top = read_layout(args.after, args.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu}")

    # Take every layer of either layout below the first metal
    chosen = sorted({(info.layer, info.datatype) for layout in (before, after)
                     for info in layout.layer_infos() if info.layer < limit})
    if not chosen:
        fail(f"neither layout has a layer below GDS layer {limit}")
    for layer, datatype in chosen:
        say(f"layer {layer}/{datatype} {map_names.get((layer, datatype)) or names.get((layer, datatype), '')}".rstrip())
    before_layers = {key: before.layer(db.LayerInfo(*key)) for key in chosen}
    after_layers = {key: after.layer(db.LayerInfo(*key)) for key in chosen}

    before_front, before_any = subtree_contents(before, list(before_layers.values()))
    after_front, after_any = subtree_contents(after, list(after_layers.values()))

    # Compare the top's placed instances
    before_placed = placed_instances(before, before_top, before_front, before_any)
    after_placed = placed_instances(after, after_top, after_front, after_any)
    missing = before_placed - after_placed
    added = after_placed - before_placed
    say(f"placed instances: {sum(before_placed.values())} before, {sum(after_placed.values())} after")
    for label, keys in (("only before", missing), ("only after", added)):
        for key in list(keys.elements())[:args.show]:
            say(f"  {label}: {describe(key)}")
    faults = sum(missing.values()) + sum(added.values())

    # Compare each placed cell's own shapes layer by layer, and the instances
    # inside it that hold layers below the metal, down to the leaves; the top
    # is compared on its own shapes
    queue = [args.top] + sorted({key[0] for key in before_placed} | {key[0] for key in after_placed})
    seen = set()
    cells = 0
    shape_faults = 0
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        first = before.cell(name)
        second = after.cell(name)
        if first is None or second is None:
            say(f"  cell {name} is only in the {'after' if first is None else 'before'} layout")
            shape_faults += 1
            continue
        cells += 1
        for key in chosen:
            difference = db.Region(first.shapes(before_layers[key])) ^ db.Region(second.shapes(after_layers[key]))
            if not difference.is_empty():
                shape_faults += 1
                if shape_faults <= args.show:
                    box = difference.bbox()
                    say(f"  cell {name} layer {key[0]}/{key[1]}: {difference.count()} polygons differ within "
                        f"({box.left * before.dbu:.3f}, {box.bottom * before.dbu:.3f}) "
                        f"({box.right * before.dbu:.3f}, {box.top * before.dbu:.3f}) um")
        if name == args.top:
            continue
        # Inside a placed block, as at the top, vias and other metal-only
        # cells may change; the cells with layers below the metal may not
        inside_before = placed_instances(before, first, before_front, before_any)
        inside_after = placed_instances(after, second, after_front, after_any)
        if inside_before != inside_after:
            shape_faults += 1
            say(f"  cell {name}: the instances inside it differ")
        queue += [key[0] for key in inside_before | inside_after]
    say(f"cells compared on {len(chosen)} layers: {cells}")
    faults += shape_faults

    if faults:
        fail(f"{faults} differences in placement or below {args.below}")
    say(f"PASS: placement and every layer below {args.below} are the same")


if __name__ == "__main__":
    main()
