# Small picture of a placed DEF: cells, macros and the TopMetal1 supply stripes.
# klayout -zz -r scripts/layout_image.py -rd def=X -rd lefs="A B" -rd out=Y
import re
import pya

# Macro sizes from the LEF files, since the reader gives abstracts no extent
sizes = {}
for path in lefs.split():
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
placed = pya.Layout()
placed.read(globals()["def"], options)
top = placed.top_cell()

# Instances become plain boxes, so that no cell name is drawn
picture = pya.Layout()
picture.dbu = placed.dbu
frame = picture.create_cell("placed")
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
stripes = picture.layer(3, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or "fill" in name or "decap" in name:
        continue
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = pya.Box(0, 0, int(width / placed.dbu), int(height / placed.dbu)).transformed(instance.trans)
    frame.shapes(cells if name.startswith("sg13g2_") else macros).insert(box)
for info in placed.layer_infos():
    if info.name == "TopMetal1":
        frame.shapes(stripes).insert(top.shapes(placed.layer(info)))
frame.shapes(cells).insert(top.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
colours = {1: 0x5070b0, 2: 0x606060, 3: 0xd09030}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = colours.get(properties.source_layer, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if properties.source_layer == 2 else 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(out, 700, 700)
