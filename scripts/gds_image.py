#!/usr/bin/env python3
"""Picture of a finished layout: the GDS drawn by KLayout with the platform's layer colours.

usage: gds_image.py GDS PNG [--width PIXELS] [--layers M5,M6,...]
"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--layers", default="", help="layers to show by name (M1, V1, ...), their drawing purpose; all if empty")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"gds_image: no {args.gds}")
        return 1
    properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.isfile(properties):
        print(f"gds_image: no layer properties at {properties}")
        return 1

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    wanted = [name for name in args.layers.split(",") if name]
    if wanted:
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            node.visible = any(f" {name} drawing" in node.name for name in wanted)
            iterator.next()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"gds_image: wrote {args.png} ({args.width} x {height}) from {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
