"""Routed layout picture"""

import sys

import klayout.lay as lay

# Routing layers and their colours
LAYERS = [
    ("M2", 20, 0x4060ff),
    ("M3", 30, 0x20c0c0),
    ("M4", 40, 0xe0c020),
    ("M5", 50, 0xe040e0),
    ("M6", 60, 0xf0f0f0),
]


def main(gds_path, png_path, width, height):
    # Load the layout and draw M2 to M6 of the top cell
    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#101018")
    view.load_layout(gds_path, True)
    colours = {number: colour for name, number, colour in LAYERS}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        node.visible = node.source_datatype == 0 and node.source_layer in colours
        if node.visible:
            node.fill_color = colours[node.source_layer]
            node.frame_color = colours[node.source_layer]
            node.dither_pattern = 1
        view.set_layer_properties(layers, node)
        layers.next()
    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(png_path, int(width), int(height))
    print(f"picture: wrote {png_path}, {width} x {height} pixels")


if __name__ == "__main__":
    main(*sys.argv[1:])
