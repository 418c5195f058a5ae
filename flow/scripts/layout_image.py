import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# ROUTING LAYERS
# The kit's stipples turn the dense lower layers into one flat tone at this scale, so M3 to M7 are drawn solid in
# colours of their own, over the outline. Devices, M1, M2 and the M8/M9 mesh are left out.
colours = {30: 0x3060c0, 40: 0xc08030, 50: 0x2090d0, 60: 0xd04040, 70: 0x30a040, 235: 0x000000}
for layer in view.each_layer():
    layer.visible = layer.source_layer in colours and layer.source_datatype == 0
    if layer.visible:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 1 if layer.source_layer == 235 else 0

view.zoom_fit()
view.save_image(png, 1600, 1216)
