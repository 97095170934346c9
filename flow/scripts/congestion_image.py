# Congestion map of the top's first global route
import os
import re
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
partitions = ("rob_bank", "rob_release")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += [platform + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [os.environ["ROB_BUILD"] + f"/{partition}/{partition}.lef" for partition in partitions]
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.instance_property_name = "NAME"

# Overflowing routing cells. An entry without its overflow or its box fails the script, since
# the report is then not in the router's format.
cells = []
source = report
if os.path.exists(report):
    text = open(report).read()
    for entry in re.split(r"^violation type: ", text, flags=re.M)[1:]:
        found = re.search(r"overflow:(\d+).*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", entry, re.S)
        if not found:
            raise RuntimeError(f"{report}: no overflow or box in the entry {entry[:60]!r}")
        overflow, *corners = found.groups()
        cells.append((entry.startswith("Horizontal"), int(overflow), pya.DBox(*map(float, corners))))
    if text.strip() and not cells:
        raise RuntimeError(f"{report}: no entry read")
else:
    # The router writes no report when nothing overflows, so a missing report means no
    # overflow only where the stage's summary says so
    counts = re.findall(r"^overflow_gcells_congestion (\d+)$", open(summary).read(), re.M)
    if counts != ["0"]:
        raise RuntimeError(f"{report} is missing and {summary} does not give zero overflow")
    source = summary

# The reader puts a dummy cell in for a macro without its LEF, so a missing view stops the picture here
missing = [lef for lef in lefs if not os.path.exists(lef)]
if missing:
    raise RuntimeError(f"no LEF: {' '.join(missing)}")

view = pya.LayoutView()
view.load_layout(layout, options, True)
design = view.active_cellview().layout()
top = design.top_cell()
layers = {design.get_info(index).name: index for index in design.layer_indexes()}
die = top.dbbox_per_layer(layers["OUTLINE"])
margin = max(die.width(), die.height()) / 50

# Floorplan
kinds = {kind: design.layer(kind) for kind in ("die", "partitions", "keepout", "names")}
top.shapes(kinds["die"]).insert(top.shapes(layers["OUTLINE"]))
for instance in top.each_inst():
    if instance.cell.name in partitions:
        box = instance.cell.bbox_per_layer(layers["OUTLINE"]).transformed(instance.trans)
        top.shapes(kinds["partitions"]).insert(box)
        name = pya.Text(instance.property("NAME"), box.left, box.top)
        name.valign = pya.VAlign.VAlignTop
        top.shapes(kinds["names"]).insert(name)
keepout = pya.Region()
for name, index in layers.items():
    if name.endswith(".BLK"):
        keepout += pya.Region(top.shapes(index))
top.shapes(kinds["keepout"]).insert(keepout.merged())

# Routing cells by overflow, with a key above the die
styles = {"die": (0x000000, 1), "partitions": (0x2f6b2f, 5), "keepout": (0xd02020, 12)}
classes = {"overflow 1": (1, 1, 0xf2c230), "overflow 2": (2, 2, 0xf07d20), "overflow 3 or 4": (3, 4, 0xd62020),
           "overflow 5 or more": (5, float("inf"), 0x7a0a5a)}
key = pya.DPoint(die.left, die.top + 1.5 * margin)
for label, (low, high, colour) in classes.items():
    kinds[label] = design.layer(label)
    styles[label] = (colour, 0)
    for horizontal, overflow, box in cells:
        if low <= overflow <= high:
            top.shapes(kinds[label]).insert(box)
    top.shapes(kinds[label]).insert(pya.DBox(key.x, key.y - margin / 2, key.x + margin, key.y + margin / 2))
    top.shapes(kinds["names"]).insert(pya.DText(label, key.x + 1.5 * margin, key.y))
    key.x += die.width() / 5
styles["names"] = (0x000000, 1)

# Title and the run
if cells:
    horizontal = sum(1 for cell in cells if cell[0])
    title = f"{len(cells)} routing cells over capacity ({horizontal} horizontal, {len(cells) - horizontal} vertical), " \
        f"overflow up to {max(cell[1] for cell in cells)}"
else:
    title = "no overflow"
top.shapes(kinds["names"]).insert(pya.DText(f"rob, first global route: {title}", die.left, die.top + 5 * margin))
top.shapes(kinds["names"]).insert(pya.DText(f"{os.path.abspath(source)}, {run}", die.left, die.top + 3.5 * margin))

view.clear_layers()
for kind, (colour, pattern) in styles.items():
    properties = pya.LayerProperties()
    properties.source_layer_index = kinds[kind]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
for style in ("grid-style0", "grid-style1", "grid-style2"):
    view.set_config(style, "invisible")
view.set_config("grid-ruler-color", "#000000")
view.set_config("text-color", "#000000")
view.max_hier()

# The die with room above for the title and the key, and below for the scale bar
frame = pya.DBox(die.left - margin, die.bottom - 4 * margin, die.right + margin, die.top + 6 * margin)
view.zoom_box(frame)
scale = 1200 / frame.width()
view.save_image(image, 1200, round(frame.height() * scale))
