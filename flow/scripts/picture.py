import pya

# The layer colours come from the platform's layer properties.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#000000")
view.zoom_fit()

# Only M4 to M6 are shown. M2 and M3 are dense enough to hide everything
# else at this size.
routing = {40, 50, 60}
for layer in view.each_layer():
    layer.visible = layer.source_layer in routing and layer.source_datatype == 0

cell = view.active_cellview().cell
box = cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), height)
