#!/usr/bin/env python3
"""Draw the README layout picture of llc_tag from the shape list that scripts/layout_shapes.tcl writes."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# kind: (fill colour, frame colour, frame width in px)
STYLE = {
    "die": (0xFFFFFF, 0x000000, 2),
    "core": (0xF6F6F6, 0xA0A0A0, 1),
    "cell_L": (0xA9CBEE, 0xA9CBEE, 0),
    "cell_R": (0xB5E0AC, 0xB5E0AC, 0),
    "cell_SL": (0xF5C59C, 0xF5C59C, 0),
    "macro": (0xEFE7F4, 0x4B1F60, 2),
    "strap_VDD": (0xE06666, 0xE06666, 0),
    "strap_VSS": (0x5B6F8A, 0x5B6F8A, 0),
    "feed": (0xF8DC85, 0xC09A20, 1),
    "spare": (0x1E7B34, 0xFFFFFF, 1),
    "pin": (0x202020, 0x202020, 0),
    "text": (0x202020, 0x202020, 0),
}

LEGEND = {
    "cell_L": "LVT cells",
    "cell_R": "RVT cells",
    "cell_SL": "SLVT cells",
    "strap_VDD": "M7 VDD",
    "strap_VSS": "M7 VSS",
    "feed": "M7 feed pin",
    "spare": "spare cluster",
    "pin": "signal pin",
}

# instance name to bank and role, e.g. g_bank[0].u_bank.g_tag[1].u_sram.u_macro is tag 1 of bank 0
ROLES = [
    (re.compile(r"g_bank\[(\d+)\]\.u_bank\.g_tag\[(\d+)\]\."), "tag {1}"),
    (re.compile(r"g_bank\[(\d+)\]\.u_bank\.u_count_sram\."), "count"),
    (re.compile(r"g_bank\[(\d+)\]\.u_bank\.u_predictor\.g_macro\[(\d+)\]\."), "predictor {1}"),
]

# the stick font advances about 0.8 of its size per character and 1.75 per line
CHARACTER = 0.8
LINE = 1.75
BOLD = 0.12


def role(name):
    for pattern, template in ROLES:
        match = pattern.search(name)
        if match:
            return int(match.group(1)), template.format(*match.groups())
    sys.exit(f"no role for macro {name}")


def text(string, x, y, size, horizontal=db.HAlign.HAlignCenter, turned=False):
    shape = db.DText(string, db.DTrans(1 if turned else 0, False, db.DVector(x, y)))
    shape.size = size
    shape.halign = horizontal
    shape.valign = db.VAlign.VAlignCenter
    return shape


def write(shapes, shape):
    """Insert text four times, a fraction of a pixel apart, as the stick font is too thin at page width."""
    for dx, dy in ((0, 0), (BOLD, 0), (0, BOLD), (BOLD, BOLD)):
        shapes.insert(shape.moved(dx, dy))


def label(lines, box, size):
    """Centred text in box, turned or shrunk to fit with a margin."""
    margin = 1.0
    room_x = box.width() - 2 * margin
    room_y = box.height() - 2 * margin
    long_side = CHARACTER * size * max(len(line) for line in lines)
    short_side = size * (LINE * (len(lines) - 1) + 1.3)
    upright = min(1.0, room_x / long_side, room_y / short_side)
    turned = min(1.0, room_y / long_side, room_x / short_side)
    centre = box.center()
    return text("\n".join(lines), centre.x, centre.y, size * max(upright, turned), turned=turned > upright)


def pin_tick(box, die, length):
    """A pin drawn as a tick across the die edge it sits on."""
    centre = box.center()
    gaps = {
        "west": centre.x - die.left,
        "east": die.right - centre.x,
        "south": centre.y - die.bottom,
        "north": die.top - centre.y,
    }
    edge = min(gaps, key=gaps.get)
    half = 0.3
    if edge == "west":
        return db.DBox(die.left - length, centre.y - half, die.left + length / 2, centre.y + half)
    if edge == "east":
        return db.DBox(die.right - length / 2, centre.y - half, die.right + length, centre.y + half)
    if edge == "south":
        return db.DBox(centre.x - half, die.bottom - length, centre.x + half, die.bottom + length / 2)
    return db.DBox(centre.x - half, die.top - length / 2, centre.x + half, die.top + length)


def read_shapes(path):
    shapes = {}
    macros = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) not in (5, 6) or (len(words) == 6) != (words[0] == "macro"):
                sys.exit(f"{path}:{number}: not 'kind x0 y0 x1 y1', or 'macro x0 y0 x1 y1 instance'")
            kind = words[0]
            if kind not in STYLE or kind == "text":
                sys.exit(f"{path}:{number}: unknown kind {kind}")
            box = db.DBox(*map(float, words[1:5]))
            shapes.setdefault(kind, []).append(box)
            if kind == "macro":
                macros.append((words[5], box))
    for kind in ("die", "core", "macro"):
        if kind not in shapes:
            sys.exit(f"{path}: no {kind} shape")
    return shapes, macros


def read_spares(path):
    """Cluster centres from the spare cell listing: 'cluster x y region' per line, # for comments."""
    centres = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                sys.exit(f"{path}:{number}: not 'cluster x y region'")
            centres.append(db.DPoint(float(words[1]), float(words[2])))
    if not centres:
        sys.exit(f"{path}: no cluster")
    return centres


def diamond(centre, half):
    return db.DPolygon([centre + db.DVector(-half, 0), centre + db.DVector(0, half),
                        centre + db.DVector(half, 0), centre + db.DVector(0, -half)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900, help="image width in px")
    parser.add_argument("--label-size", type=float, default=4.5, help="text size of macro labels in um")
    parser.add_argument("--title", default="", help="added to the line under the picture")
    parser.add_argument("--spares", help="spare cell listing whose clusters are marked")
    arguments = parser.parse_args()

    shapes, macros = read_shapes(arguments.shapes)
    if arguments.spares:
        shapes["spare"] = read_spares(arguments.spares)
    die = shapes["die"][0]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("llc_tag")
    layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(STYLE)}
    for kind, boxes in shapes.items():
        for box in boxes:
            if kind == "spare":
                box = diamond(box, 2.5)
            elif kind == "pin":
                box = pin_tick(box, die, 2.5)
            elif kind == "feed":
                box = box.enlarged(0.4, 0)
            top.shapes(layers[kind]).insert(box)

    # macro roles, and a bracket under the die for each bank
    written = top.shapes(layers["text"])
    banks = {}
    for name, box in macros:
        bank, name_of_role = role(name)
        write(written, label([name_of_role], box, arguments.label_size))
        banks[bank] = box if bank not in banks else banks[bank] + box
    row = die.bottom - 6.0
    text_size = 3.8
    for bank, span in banks.items():
        left, right = span.left + 1.0, span.right - 1.0
        for box in (db.DBox(left, row, right, row + 0.5), db.DBox(left, row, left + 0.5, row + 2.5),
                    db.DBox(right - 0.5, row, right, row + 2.5)):
            written.insert(box)
        write(written, text(f"bank {bank}", span.center().x, row - 4.0, text_size))

    # scale bar, die size and legend
    row -= 14.0
    bar = 50.0
    for box in (db.DBox(die.left, row - 0.25, die.left + bar, row + 0.25),
                db.DBox(die.left, row - 1.5, die.left + 0.5, row + 1.5),
                db.DBox(die.left + bar - 0.5, row - 1.5, die.left + bar, row + 1.5)):
        written.insert(box)
    caption = f"{bar:g} um     die {die.width():.1f} x {die.height():.1f} um"
    if arguments.title:
        caption += f"     {arguments.title}"
    write(written, text(caption, die.left + bar + 4.0, row, text_size, db.HAlign.HAlignLeft))

    row -= 9.0
    x = die.left
    for kind, name_of_kind in LEGEND.items():
        if kind not in shapes:
            continue
        width = 5.0 + CHARACTER * text_size * len(name_of_kind)
        if x > die.left and x + width > die.right:
            row -= 7.0
            x = die.left
        if kind == "spare":
            top.shapes(layers[kind]).insert(diamond(db.DPoint(x + 1.6, row), 2.0))
        else:
            top.shapes(layers[kind]).insert(db.DBox(x, row - 1.6, x + 3.2, row + 1.6))
        write(written, text(name_of_kind, x + 5.0, row, text_size, db.HAlign.HAlignLeft))
        x += width + 10.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#202020")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for kind, (fill, frame, width) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = width
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    bounds = die.enlarged(4.0, 4.0) + db.DBox(die.left, row - 4.0, die.right, row)
    height = int(round(arguments.width * bounds.height() / bounds.width()))
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, bounds, False)
    print(f"{arguments.png}: {arguments.width} x {height} px, {len(macros)} macros, die {die.width():.1f} x {die.height():.1f} um")


if __name__ == "__main__":
    main()
