# Layout picture from instance outlines
import os
import klayout.db as db
import klayout.lay as lay

source = os.environ["PIC_TXT"]
target = os.environ["PIC_OUT"]
width = int(os.environ.get("PIC_WIDTH", "1200"))

# draw each kind of instance on its own layer
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "cell", "tap", "macro"], start=1)}
with open(source) as boxes:
    for line in boxes:
        kind, x1, y1, x2, y2 = line.split()
        box = db.Box(int(x1), int(y1), int(x2), int(y2))
        if kind == "die":
            top.shapes(layers["die"]).insert(box)
            die = box
        else:
            top.shapes(layers[kind]).insert(box)

# render with a fixed colour for each layer
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"
colours = {"die": 0x000000, "cell": 0x4a7fc1, "tap": 0x9a9a9a, "macro": 0xc8553d}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = max(1, int(width * die.height() / die.width())) + 20
view.save_image(target, width, height)
print(f"layout picture: {target} ({width} x {height})")
