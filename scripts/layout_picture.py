"""Draws a layout picture (PNG) from the boxes that layout_boxes.tcl writes, in KLayout."""

import sys

import klayout.db as db
import klayout.lay as lay

# UNIT COLORS
# Standard cells are colored by the first instance name that matches.
GROUPS = [
    ("u_flow_age", 0x4E79A7),
    ("u_sub_age", 0x76B7B2),
    ("u_counters", 0xF28E2B),
    ("u_update", 0xE15759),
    ("refill", 0xFF9DA7),
    ("u_slice", 0x9C755F),
    ("u_egress", 0xF28E2B),
    ("u_shaper", 0xE15759),
    ("u_ingress", 0x59A14F),
    ("u_walker", 0xEDC948),
    ("u_delay_line", 0xB07AA1),
    ("u_config", 0x76B7B2),
    ("u_apb", 0xBAB0AC),
]
OTHER_CELLS = 0xA0A0A0
MACROS = 0x2F2F2F
PINS = 0x00A000


def main(boxes_path, png_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer_for(color):
        if color not in layers:
            layers[color] = layout.layer(len(layers) + 1, 0)
        return layers[color]

    die = None
    with open(boxes_path) as boxes:
        for line in boxes:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = [float(value) for value in words[1:5]]
                continue
            kind, name = words[0], words[1]
            x0, y0, x1, y1 = (float(value) for value in words[2:6])
            if kind == "macro":
                color = MACROS
            elif kind == "pin":
                color = PINS
            else:
                color = next((color for pattern, color in GROUPS if pattern in name), OTHER_CELLS)
            top.shapes(layer_for(color)).insert(db.DBox(x0, y0, x1, y1))
    if die is None:
        raise SystemExit(f"{boxes_path}: no die line")

    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                         db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    for color, layer in list(layers.items()) + [(0x000000, outline)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: layout_picture.py BOXES PNG WIDTH")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
