import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("show-properties-as-text", "false")

# Device layers, the M1 rails and the M8 and M9 mesh cover the whole core and hide the structure, so only the
# routing layers M2 to M7 and the outlines are shown.
for layer in view.each_layer():
    layer.visible = layer.source_layer in (20, 30, 40, 50, 60, 70, 100, 235)

view.zoom_fit()
view.save_image(png, 800, 608)
