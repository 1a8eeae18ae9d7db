import os
import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in os.environ["VT_LIST"].split()] + \
    [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACRO_MASTERS"].split()]
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()

# Outlines and blockages, since pins and the grid would hide the cells. A routed
# view adds the signal layers named in IMAGE_LAYERS.
shown = {"OUTLINE", "PLACEMENT_BLK"} | set(os.environ.get("IMAGE_LAYERS", "").split())
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source.split(" ")[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 2400, 1240)
