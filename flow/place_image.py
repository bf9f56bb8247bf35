"""Placement picture"""
# Run as: klayout -b -r flow/place_image.py -rd boxes=BOXES -rd out=PNG

import klayout.db as db
import klayout.lay as lay

colours = {"die": 0x000000, "cell": 0x5B8DC9, "tap": 0x9AA5B1, "macro": 0xD08B2C, "pin": 0xB22222}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("place")
numbers = {kind: index + 1 for index, kind in enumerate(colours)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}
with open(boxes) as table:
    for line in table:
        kind, *corners = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for kind, number in numbers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = 0xFFFFFF if kind == "die" else colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1400, 320)
print(f"Wrote {out}")
