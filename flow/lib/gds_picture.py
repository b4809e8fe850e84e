import pya

# metal layers of the kit's stream map, drawn in the flow's usual colours
metals = {19: 0x4040ff, 20: 0xff4040, 30: 0x40c040, 40: 0xe0a000, 50: 0x00c0e0, 60: 0xc040c0, 70: 0x909090}

view = pya.LayoutView()
index = view.load_layout(gds, False)
view.clear_layers()
layout = view.cellview(index).layout()
for info in layout.layer_infos():
    if info.datatype == 0 and info.layer in metals:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/0@1"
        properties.fill_color = metals[info.layer]
        properties.frame_color = metals[info.layer]
        properties.dither_pattern = 0
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png, int(width), int(height))
