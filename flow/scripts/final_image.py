# Picture of the routed design
import os
import pya

# Show the routing layers and the supply straps, by GDS layer number
shown = {
    (10, 0): "#e08080",
    (30, 0): "#80a0e0",
    (50, 0): "#80c080",
    (67, 0): "#d0b040",
    (126, 0): "#9090ff",
}

view = pya.LayoutView()
view.load_layout(os.environ["LUGWORM_IMAGE_GDS"], True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in shown
    if key in shown:
        colour = int(shown[key][1:], 16)
        props.fill_color = props.frame_color = colour
        props.dither_pattern = 1
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["LUGWORM_IMAGE_PNG"], 1800, 330)
print("Image: " + os.environ["LUGWORM_IMAGE_PNG"])
