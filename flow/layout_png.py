import pya

# LAYOUT
technology = pya.Technology()
technology.load(tech_file)
view = pya.LayoutView()
view.load_layout(in_def, technology.load_layout_options, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Only the signal layers below the straps are drawn. The straps on M5 and above would hide the routing, and the
# wells and implants of every row would cover the whole core in one tone.
colors = {"M2": 0x2050c0, "M3": 0xc03030, "M4": 0x208020}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    words = layer.name.split()
    metal = next((word for word in words if word in colors), None)
    layer.visible = metal is not None and ("drawing" in words or "blockage" in words)
    if layer.visible:
        layer.fill_color = colors[metal]
        layer.frame_color = colors[metal]
        layer.dither_pattern = 0 if "blockage" in words else 2
    view.set_layer_properties(iterator, layer)
    iterator.next()

# IMAGE
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
