#!/usr/bin/env python3
"""Bad input for the layout XOR: a copy of a GDS with one instance moved"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a layout with one instance that holds "
                                     "layers below a metal moved by a step.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell", required=True, help="the cell whose instance moves")
    parser.add_argument("--below", type=int, required=True, help="GDS layer of the first metal")
    parser.add_argument("--step", type=float, default=0.054, help="move in x, in microns")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    parent = layout.cell(args.cell)
    if parent is None:
        sys.exit(f"move one cell: no cell {args.cell} in {args.input}")
    front = [index for index, info in zip(layout.layer_indexes(), layout.layer_infos()) if info.layer < args.below]
    for instance in parent.each_inst():
        child = layout.cell(instance.cell_index)
        if any(not child.bbox_per_layer(layer).empty() for layer in front):
            before = str(instance.dcplx_trans)
            instance.transform(db.DTrans(args.step, 0.0))
            print(f"move one cell: {child.name} in {args.cell} from {before} to {instance.dcplx_trans}")
            layout.write(args.output)
            return
    sys.exit(f"move one cell: no instance in {args.cell} holds a layer below GDS layer {args.below}")


if __name__ == "__main__":
    main()
