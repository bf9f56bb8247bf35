"""Routed layout picture"""
# Run as: klayout -b -r flow/route_image.py -rd gds=GDS -rd out=PNG

import klayout.lay as lay

# Signal layers by GDS number, as in the platform's layer map
colours = {20: 0x4A7BB7, 30: 0x6DB36D, 40: 0xD9A441, 50: 0xC0504D, 60: 0x8064A2, 70: 0x4BACC6}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for number, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Show the top cell's wiring only, because the cells' own shapes would hide it at this scale
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(out, 1600, 360)
print(f"Wrote {out}")
