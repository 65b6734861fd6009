#!/usr/bin/env python3
"""Draw a placed design from the shape list that flow/report_placed.tcl writes, as a PNG."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# kind: (fill colour, frame colour, dither pattern index, drawing order)
STYLE = {
    "die": (0xFFFFFF, 0x000000, 1, 0),
    "core": (0xF4F4F4, 0x808080, 1, 1),
    "cell_L": (0x4A90D9, 0x4A90D9, 0, 2),
    "cell_R": (0x7BC96F, 0x7BC96F, 0, 2),
    "cell_SL": (0xE8833A, 0xE8833A, 0, 2),
    "macro": (0x9B59B6, 0x4B1F60, 0, 3),
    "strap_VDD": (0xD0021B, 0xD0021B, 0, 4),
    "strap_VSS": (0x333333, 0x333333, 0, 4),
    "feed": (0xF5D000, 0x000000, 0, 5),
    "pin": (0x000000, 0x000000, 0, 6),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1500)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("llc_tag")
    layers = {}
    bounds = None
    with open(arguments.shapes) as shapes:
        for number, line in enumerate(shapes, 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"{arguments.shapes}:{number}: not 'kind x0 y0 x1 y1'")
            kind, *corners = words
            if kind not in STYLE:
                sys.exit(f"{arguments.shapes}:{number}: unknown kind {kind}")
            box = db.DBox(*map(float, corners))
            if kind == "pin":
                box = box.enlarged(0.6, 0.6)
            if kind not in layers:
                layers[kind] = layout.layer(STYLE[kind][3] * 10 + len(layers), 0, kind)
            top.shapes(layers[kind]).insert(box)
            bounds = box if bounds is None else bounds + box
    if "die" not in layers:
        sys.exit(f"{arguments.shapes}: no die outline")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for kind in sorted(layers, key=lambda name: STYLE[name][3]):
        fill, frame, dither, _ = STYLE[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(bounds.enlarged(2, 2))
    height = int(arguments.width * bounds.height() / bounds.width())
    view.save_image(arguments.png, arguments.width, height)
    print(f"wrote {arguments.png} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
