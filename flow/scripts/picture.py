"""Placement picture."""

import sys

import klayout.db as db
import klayout.lay as lay

# Colours by kind, drawn in this order
COLOURS = [
    ("tap", 0xd0d0d0),
    ("logic", 0x8c8c8c),
    ("buffer", 0x3cb043),
    ("clock", 0xe8a317),
    ("flop", 0x2f6fd6),
    ("macro", 0xa0283c),
]
SIZE = 800


def main(boxes_path, png_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {kind: layout.layer(index + 1, 0) for index, (kind, _) in enumerate(COLOURS)}
    die_layer = layout.layer(100, 0)

    # Read the boxes
    counts = {}
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *values = line.split()
            box = db.DBox(*(float(value) for value in values))
            if kind == "die":
                top.shapes(die_layer).insert(box)
                continue
            top.shapes(layers[kind]).insert(box)
            counts[kind] = counts.get(kind, 0) + 1
    print("Read " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    # Draw solid boxes on white
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "placement"
    view.clear_layers()
    for number, (kind, colour) in enumerate(COLOURS, start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    frame = lay.LayerPropertiesNode()
    frame.source = "100/0"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    frame.width = 1
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_fit()

    # Fit the longer side of the die to the picture
    die = layout.top_cell().dbbox()
    scale = SIZE / max(die.width(), die.height())
    width = max(1, round(die.width() * scale))
    height = max(1, round(die.height() * scale))
    view.save_image_with_options(png_path, width, height, 0, 1, 0, db.DBox(), False)
    print(f"Wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
