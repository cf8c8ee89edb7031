import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
build_dir = os.environ["LANE_BUILD_DIR"]
picture_file = os.environ.get("LANE_PICTURE_FILE", build_dir + "/7_final.png")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    platform + "asap7_tech_1x_201209.lef",
    platform + "asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "fakeram_256x64.lef",
]
options.lefdef_config.read_lef_with_def = False

lane = pya.Layout()
lane.read(build_dir + "/7_final.def", options)
top = lane.top_cell()
die = top.bbox()


def shapes_on(name):
    layer = lane.find_layer(pya.LayerInfo(name))
    if layer is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(layer))


# own layers
picture = pya.Layout()
picture.dbu = lane.dbu
canvas = picture.create_cell("lane")
styles = [
    ("cells", "#e4ead7", False, 1),
    ("sram", "#3d6fb4", False, 1),
    ("m6 wires", "#6a3d9a", False, 1),
    ("m6 straps", "#555555", False, 1),
    ("m6 reserved", "#0f9d8a", False, 1),
    ("m3 pins", "#e0301e", False, 1),
    ("m5 pins", "#f29f05", False, 1),
    ("sram outline", "#1f3f6e", True, 6),
    ("outline", "#000000", True, 4),
    ("text", "#000000", False, 1),
]
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(styles)}


def draw(name, region, transform=pya.ICplxTrans()):
    canvas.shapes(layers[name]).insert(region.transformed(transform))


def micron(value):
    return int(round(value / picture.dbu))


def glyphs(text, height):
    generator = pya.TextGenerator.default_generator()
    return generator.text(text, picture.dbu, height / generator.dheight())


def write(text, x, y, height):
    canvas.shapes(layers["text"]).insert(glyphs(text, height).moved(micron(x), micron(y)))


# lane contents
cells = pya.Region()
srams = []
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("fakeram"):
        srams.append((instance.property(1), box))
    else:
        cells.insert(box)
cells.merge()

m6 = shapes_on("M6")
straps = m6.with_bbox_height(500, die.height(), False)
contents = {
    "cells": cells,
    "sram": pya.Region([box for _, box in srams]),
    "sram outline": pya.Region([box for _, box in srams]),
    "m6 wires": m6 - straps,
    "m6 straps": straps,
    "m6 reserved": shapes_on("M6.BLK"),
    "outline": pya.Region(die),
}

# Pins are 18 to 24 nm wide and sit about 230 nm apart, so each is drawn as a 120 nm by 1.6 um mark
# across the edge to show at the full view.
pin_marks = {}
for name, layer in (("m3 pins", "M3.PIN"), ("m5 pins", "M5.PIN")):
    marks = pya.Region()
    for pin in shapes_on(layer).each():
        box = pin.bbox()
        centre = box.center().x
        marks.insert(pya.Box(centre - 60, die.top - 1200, centre + 60, die.top + 400))
    contents[name] = pin_marks[name] = marks

for name, region in contents.items():
    draw(name, region)


# sram labels
for name, box in srams:
    label = name.split(".")[0].replace("u_bank_", "")
    width = glyphs(label, 2.4).bbox().width() * picture.dbu
    write(label, box.center().x * picture.dbu - width / 2, box.top * picture.dbu - 4, 2.4)

# The full view cannot part the reserved tracks, which lie 128 and 192 nm apart, so a magnified
# detail of the north-east corner below the lane shows each one.
window = pya.Box(micron(114), micron(57.4), micron(138), micron(69.9))
scale = 3
origin = pya.Point(0, die.bottom - micron(6) - int(window.height() * scale))
detail = pya.ICplxTrans(scale, 0, False, origin - window.p1 * scale)
for name, region in contents.items():
    if name != "outline":
        draw(name, region & pya.Region(window), detail)
draw("outline", pya.Region(window))
draw("outline", pya.Region(window), detail)
write("detail of the north-east corner, %d times" % scale, 0, origin.y * picture.dbu - 2.6, 1.6)

# legend
entries = [
    ("sram", "SRAM fakeram_256x64 (4)"),
    ("cells", "standard cells"),
    ("m3 pins", "pins on M3 (%d)" % pin_marks["m3 pins"].count()),
    ("m5 pins", "pins on M5 (%d)" % pin_marks["m5 pins"].count()),
    ("m6 reserved", "M6 tracks kept for the top (%d)" % contents["m6 reserved"].count()),
    ("m6 wires", "M6 wires of the lane"),
    ("m6 straps", "M6 supply straps"),
]
left = window.width() * scale * picture.dbu + 8
row = origin.y * picture.dbu + window.height() * scale * picture.dbu - 2.5
for name, text in entries:
    swatch = pya.Region(pya.Box(micron(left), micron(row), micron(left + 3.5), micron(row + 1.8)))
    draw(name, swatch)
    draw("outline", swatch)
    write(text, left + 5, row + 0.1, 1.6)
    row -= 3.6
write("M1 to M5 wires not shown", left, row + 0.1, 1.6)

frame = pya.DBox(die.left * picture.dbu - 1.5, origin.y * picture.dbu - 4.5,
                 die.right * picture.dbu + 1.5, die.top * picture.dbu + 1.5)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, (name, colour, hollow, line_width) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (index + 1)
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Three times oversampling blends the reserved tracks of the full view into a tint instead of a moire.
width = 1600
view.save_image_with_options(picture_file, width, int(width * frame.height() / frame.width()), 1, 3, 3, frame, False)
