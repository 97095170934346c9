# Layout picture of a placed level: cell outlines, macros and the top supply layer
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef", platform + "fakeregfile_128x64.lef"]
lefs += [platform + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
if level == "rob":
    lefs += [os.environ["ROB_BUILD"] + f"/{partition}/{partition}.lef" for partition in ("rob_bank", "rob_release")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

shown = {"OUTLINE", "M4", "M5", "M6", "M7", "OBS"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    properties.visible = any(name.startswith(word) for word in shown) and "LABEL" not in name
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 900, 900)
