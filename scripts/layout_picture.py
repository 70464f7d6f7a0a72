#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py   Picture of a routed level from its GDS
# ==============================================================================

import argparse
import os
import sys
from pathlib import Path

import klayout.lay as lay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Cell rows dim, then one colour a routing layer; power above M7 is left out
COLOURS = {
    "M1": 0x303030,
    "M2": 0x4060A0,
    "M3": 0x3090C0,
    "M4": 0x30A060,
    "M5": 0xC08030,
    "M6": 0xA040A0,
    "M7": 0xC04040,
}


def main():
    parser = argparse.ArgumentParser(description="Picture of a routed level")
    parser.add_argument("gds", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()
    if not args.gds.exists():
        sys.exit(f"layout_picture: {args.gds} is missing")

    view = lay.LayoutView()
    view.load_layout(str(args.gds), True)
    view.load_layer_props(str(PLATFORM / "KLayout" / "asap7.lyp"))
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("cell-box-visible", "false")

    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        words = props.name.split()
        name = words[-2] if len(words) >= 2 and words[-1] == "drawing" else None
        props.visible = name in COLOURS
        if props.visible:
            props.fill_color = COLOURS[name]
            props.frame_color = COLOURS[name]
            props.dither_pattern = 0
            shown += 1
        view.set_layer_properties(layer, props)
        layer.next()
    if shown != len(COLOURS):
        sys.exit(f"layout_picture: {shown} of {len(COLOURS)} layers found in the layer properties")

    # Height follows the die's aspect ratio
    box = view.active_cellview().layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.zoom_fit()
    view.save_image(str(args.png), args.width, height)
    print(f"layout_picture: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
