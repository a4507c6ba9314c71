# Picture of a placed design
import os
import pya

definition = os.environ["LUGWORM_IMAGE_DEF"]
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = open(definition + ".lefs").read().split()

view = pya.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show cell and macro outlines, the TopMetal1 straps and the pins
shown = {"OUTLINE": "#404040", "TopMetal1": "#c0c0ff", "Metal2": "#d02020", "Metal3": "#2020d0"}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    name = props.source_name or props.name or ""
    colour = next((value for key, value in shown.items() if name.startswith(key)), None)
    props.visible = colour is not None and (colour != shown["Metal2"] and colour != shown["Metal3"] or "PIN" in name.upper())
    if colour:
        props.fill_color = props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 1
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["LUGWORM_IMAGE_PNG"], 1800, 330)
print("Image: " + os.environ["LUGWORM_IMAGE_PNG"])
