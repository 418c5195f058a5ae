import os
import re

import pya

source = pya.Layout()
source.read(gds)
top = source.top_cell()
dbu = source.dbu

# The kit's stream layers: M4 to M7 are 40 to 70, M9 is 90 and the die boundary 235.
def layer(number):
    return source.find_layer(number, 0)

# CELLS
# Logic cells are shaded over the lighter rows, so fill, decaps and taps show where the logic is sparse.
rows = pya.Region()
logic = pya.Region()
macros = pya.Region()
platform = os.path.dirname(os.path.dirname(layers))
macro_boxes = {}
for instance in top.each_inst():
    name = instance.cell.name
    if instance.cell.is_empty():
        # The SRAMs have no layout in the kit, so their outlines are taken from the size in their LEF.
        if name not in macro_boxes:
            with open(os.path.join(platform, "lef", name + ".lef")) as lef:
                width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups()
            macro_boxes[name] = pya.Box(0, 0, round(float(width) / dbu), round(float(height) / dbu))
        macros.insert(macro_boxes[name].transformed(instance.cplx_trans))
        continue
    box = instance.bbox()
    rows.insert(box)
    if not re.match(r"(FILLER|DECAP|TAPCELL)", name):
        logic.insert(box)
rows.merge()
logic.merge()

# WIRES
# Supply straps are the only shapes wider than 0.1 um on M5 to M9. They are left out, and the M9 straps, the
# block's supply pins, are drawn as thin centre lines. Signal wires on M4 to M7 are drawn in colours of their own.
strap_width = round(0.1 / dbu)
half_line = round(0.15 / dbu)
signals = {}
for number in (40, 50, 60, 70):
    signals[number] = pya.Region()
    for shape in top.shapes(layer(number)).each():
        box = shape.bbox()
        if min(box.width(), box.height()) < strap_width:
            signals[number].insert(shape.polygon)
supply_pins = pya.Region()
for box in pya.Region(top.shapes(layer(90))).each():
    box = box.bbox()
    if box.width() < box.height():
        centre = box.center().x
        supply_pins.insert(pya.Box(centre - half_line, box.bottom, centre + half_line, box.top))
    else:
        centre = box.center().y
        supply_pins.insert(pya.Box(box.left, centre - half_line, box.right, centre + half_line))
outline = pya.Region(top.shapes(layer(235)))

# PICTURE
# Later layers are drawn over earlier ones, so the SRAMs' fill lies under the buses that cross them and their
# frames on top.
styles = [
    (rows, 0xededed, 0),
    (logic, 0xc4c4c4, 0),
    (macros, 0xfff3d6, 0),
    (signals[40], 0xe8a848, 0),
    (signals[50], 0x4f86d0, 0),
    (signals[60], 0xd86060, 0),
    (signals[70], 0x38a048, 0),
    (supply_pins, 0x8050b0, 0),
    (macros, 0x000000, 2),
    (outline, 0x000000, 2),
]
picture = pya.LayoutView()
index = picture.create_layout(False)
layout = picture.cellview(index).layout()
layout.dbu = dbu
cell = layout.create_cell(top.name)
for number, (region, colour, frame_width) in enumerate(styles, 1):
    cell.shapes(layout.layer(number, 0)).insert(region)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if frame_width else 0
    properties.width = frame_width
    picture.insert_layer(picture.end_layers(), properties)
picture.select_cell(cell.cell_index(), index)
picture.set_config("background-color", "#ffffff")
picture.set_config("grid-visible", "false")
picture.set_config("text-visible", "false")
picture.max_hier()

box = top.dbbox().enlarged(2.0, 2.0)
width = 800
picture.save_image_with_options(png, width, round(width * box.height() / box.width()), 0, 1, 0, box, False)
