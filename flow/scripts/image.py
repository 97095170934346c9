# Layout picture of a placed or routed level
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef", platform + "fakeregfile_128x64.lef"]
lefs += [platform + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
partitions = ("rob_bank", "rob_release")
if level == "rob":
    lefs += [os.environ["ROB_BUILD"] + f"/{partition}/{partition}.lef" for partition in partitions]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 10
config.instance_property_name = "NAME"

# The reader puts a dummy cell in for a macro without its LEF, so a missing view stops the picture here
missing = [lef for lef in lefs if not os.path.exists(lef)]
if missing:
    raise RuntimeError(f"no LEF: {' '.join(missing)}")

view = pya.LayoutView()
view.load_layout(layout, options, True)
design = view.active_cellview().layout()
top = design.top_cell()
layers = {design.get_info(index).name: index for index in design.layer_indexes()}

# The picture draws only these layers, made flat in the top cell
kinds = {kind: design.layer(kind) for kind in ("die", "wires", "cells", "macros", "partitions", "keepout", "names")}
top.shapes(kinds["die"]).insert(top.shapes(layers["OUTLINE"]))

# Signal wires without the supply straps
for name, index in layers.items():
    if name.startswith("M") and name[1:].isdigit():
        top.shapes(kinds["wires"]).insert(top.shapes(index))


def label(text, box, align):
    name = pya.Text(text, box.left, box.top)
    name.valign = align
    top.shapes(kinds["names"]).insert(name)


# Instances by kind. Fillers and taps are left out, since after the route they cover every row.
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(("VIA", "FILLER", "TAPCELL")):
        continue
    box = cell.bbox_per_layer(layers["OUTLINE"]).transformed(instance.trans)
    if "_ASAP7_" in cell.name:
        top.shapes(kinds["cells"]).insert(box)
    elif cell.name in partitions:
        top.shapes(kinds["partitions"]).insert(box)
        label(instance.property("NAME"), box, pya.VAlign.VAlignTop)
    else:
        top.shapes(kinds["macros"]).insert(box)

# Keep-out: the routing blockage on M1 to M7
keepout = pya.Region()
for name, index in layers.items():
    if name.endswith(".BLK"):
        keepout += pya.Region(top.shapes(index))
keepout.merge()
top.shapes(kinds["keepout"]).insert(keepout)
for polygon in keepout.each():
    label("keep-out", polygon.bbox(), pya.VAlign.VAlignBottom)

view.clear_layers()
styles = {
    "wires": (0xc8c8c8, 0xc8c8c8, 3),
    "cells": (0xa9c8e6, 0xa9c8e6, 0),
    "partitions": (0xd9e4d0, 0x2f6b2f, 5),
    "macros": (0xe08a2c, 0x8a4a08, 0),
    "keepout": (0xd02020, 0xd02020, 12),
    "die": (0x000000, 0x000000, 1),
    "names": (0x1f3f1f, 0x1f3f1f, 1),
}
for kind, (fill, frame, pattern) in styles.items():
    properties = pya.LayerProperties()
    properties.source_layer_index = kinds[kind]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

# The die with a margin, wider at the top for the run's name and at the bottom for the scale bar. A
# narrow die gets room on its right, so that the name fits.
die = top.dbbox_per_layer(layers["OUTLINE"])
margin = max(die.width(), die.height()) / 50
right = max(die.right + margin, die.left + 0.6 * die.height())
frame = pya.DBox(die.left - margin, die.bottom - 4 * margin, right, die.top + 3 * margin)
caption = f"{level} {os.path.basename(layout)}" + (f", {run}" if "run" in globals() else "")
top.shapes(kinds["names"]).insert(pya.DText(caption, die.left, die.top + 1.5 * margin))

view.set_config("background-color", "#ffffff")
for style in ("grid-style0", "grid-style1", "grid-style2"):
    view.set_config(style, "invisible")
view.set_config("grid-ruler-color", "#000000")
view.set_config("text-color", "#1f3f1f")
view.max_hier()
view.zoom_box(frame)

# The longer side is 900 pixels
scale = 900 / max(frame.width(), frame.height())
view.save_image(image, round(frame.width() * scale), round(frame.height() * scale))
