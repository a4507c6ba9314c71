# Picture of the ECO layout with the ECO's cells marked
import os
import pya

# Show the routing layers faintly, and each new cell as a red square
shown = {
    (10, 0): "#f0c8c8",
    (30, 0): "#c8d4f0",
    (50, 0): "#c8e4c8",
    (67, 0): "#eadca0",
    (126, 0): "#d0d0ff",
}
marker = (1000, 0)
size = float(os.environ.get("LUGWORM_IMAGE_MARK_UM", "12"))

view = pya.LayoutView()
view.load_layout(os.environ["LUGWORM_IMAGE_GDS"], True)
layout = view.cellview(0).layout()
top = layout.top_cell()
marks = layout.layer(*marker)
count = 0
with open(os.environ["LUGWORM_ECO_CELLS"]) as cells:
    for line in cells:
        name, master, x0, y0, x1, y1 = line.split()
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        top.shapes(marks).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
        count += 1
if not count:
    raise SystemExit("Image: no ECO cell to mark")
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in shown or key == marker
    colour = "#e00000" if key == marker else shown.get(key)
    if colour:
        props.fill_color = props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0 if key == marker else 1
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["LUGWORM_IMAGE_PNG"], 1800, 330)
print(f"Image: {count} ECO cells marked in {os.environ['LUGWORM_IMAGE_PNG']}")
