#!/usr/bin/env python3
"""Draw the routed llc_tag from its GDS as a PNG, with the kit's layer colours."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from draw_floorplan import diamond, read_spares  # noqa: E402

# M2 to M7 by their GDS layer numbers in the kit, with a colour each
SHOWN_LAYERS = {20: 0x6FA8DC, 30: 0x93C47D, 40: 0xF6B26B, 50: 0x8E7CC3, 60: 0xD0021B, 70: 0x333333}
# a layer of the picture's own for the spare cluster marks, above the kit's numbers
SPARE_LAYER = (1000, 0)
SPARE_COLOUR = 0x1E7B34


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--width", type=int, default=1500)
    parser.add_argument("--spares", help="spare cell listing whose clusters are marked")
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, 0)
    view.load_layer_props(arguments.layers)
    view.max_hier()

    # Only the routing metals are drawn: the front-end layers and cell boundaries cover the whole core.
    layout = view.cellview(index).layout()
    shown = 0
    for properties in view.each_layer():
        info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        if info is None or info.datatype != 0 or info.layer not in SHOWN_LAYERS:
            properties.visible = False
        else:
            properties.fill_color = SHOWN_LAYERS[info.layer]
            properties.frame_color = SHOWN_LAYERS[info.layer]
            properties.dither_pattern = 0
            shown += 1
    if shown == 0:
        print(f"no drawing layers shown from {arguments.gds}")
        sys.exit(1)

    top = view.cellview(index).cell
    box = top.dbbox()
    if arguments.spares:
        marks = layout.layer(*SPARE_LAYER)
        centres = read_spares(arguments.spares)
        for centre in centres:
            top.shapes(marks).insert(diamond(centre, 3.5))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{SPARE_LAYER[0]}/{SPARE_LAYER[1]}@{index + 1}"
        properties.fill_color = SPARE_COLOUR
        properties.frame_color = 0xFFFFFF
        properties.dither_pattern = 0
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
        print(f"{len(centres)} spare clusters marked from {arguments.spares}")
    height = int(arguments.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(arguments.png, arguments.width, height)
    print(f"{arguments.png}: {arguments.width} x {height} px, {shown} layers")


if __name__ == "__main__":
    main()
