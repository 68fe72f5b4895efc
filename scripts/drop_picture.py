import csv
import sys

import klayout.db as db
import klayout.lay as lay

# DROP COLORS
# One color a step of 0.5% of the supply, the last for 4% and more.
STEPS = [0x2166AC, 0x4393C3, 0x92C5DE, 0xD1E5F0, 0xFDDBC7, 0xF4A582, 0xD6604D, 0xB2182B, 0x67001F]
STEP_PCT = 0.5
BIN_UM = 2.0


def main(csv_path, png_path, width, supply, ground, die_width, die_height):
    worst = {}
    with open(csv_path, newline="") as stream:
        for row in csv.DictReader(stream):
            if row["Instance"].startswith("u_slice"):
                continue
            volts = float(row["Voltage"])
            percent = 100.0 * (volts if ground else supply - volts) / supply
            key = (int(float(row["X location"]) // BIN_UM), int(float(row["Y location"]) // BIN_UM))
            worst[key] = max(worst.get(key, 0.0), percent)
    if not worst:
        raise SystemExit(f"{csv_path}: no rows")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    layers = [layout.layer(index + 1, 0) for index in range(len(STEPS))]
    for (column, row), percent in worst.items():
        step = min(int(percent / STEP_PCT), len(STEPS) - 1)
        x, y = column * BIN_UM, row * BIN_UM
        top.shapes(layers[step]).insert(db.DBox(x, y, x + BIN_UM, y + BIN_UM))
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DPath([db.DPoint(0, 0), db.DPoint(die_width, 0), db.DPoint(die_width, die_height),
                                         db.DPoint(0, die_height), db.DPoint(0, 0)], 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for color, layer in list(zip(STEPS, layers)) + [(0x000000, outline)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(0, 0, die_width, die_height))
    view.save_image(png_path, width, int(width * die_height / die_width))


if __name__ == "__main__":
    if len(sys.argv) != 8:
        raise SystemExit("usage: drop_picture.py VOLTAGE_CSV PNG WIDTH SUPPLY vdd|vss DIE_WIDTH DIE_HEIGHT")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), float(sys.argv[4]), sys.argv[5] == "vss",
         float(sys.argv[6]), float(sys.argv[7]))
