# Layout picture from a GDS

import sys

import klayout.lay as lay

# Arguments: GDS, PNG, width in pixels, and GDS layers to hide (comma-separated)
gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
hidden = {int(layer) for layer in sys.argv[4].split(",")} if len(sys.argv) > 4 else set()

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()

# Hide the named layers
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_layer in hidden:
        node.visible = False
        view.set_layer_properties(layers, node)
    layers.next()

# Fit the top cell on a white background
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"gds_picture: wrote {png}, {width} x {height} pixels")
