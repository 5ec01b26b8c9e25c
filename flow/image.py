import json
import math

import pya

with open(data_file) as file:  # noqa: F821
    drawing = json.load(file)
png = png_file  # noqa: F821

scale = drawing["pixels_per_um"]
um = 1 / drawing["dbu"]
die = pya.DBox(*[value * um for value in drawing["die"]])
core = pya.DBox(*[value * um for value in drawing["core"]])
margin = 8 / scale
row_height = 16 / scale
legend_height = 2 * row_height + 6 / scale

layout = pya.Layout()
layout.dbu = um
top = layout.create_cell("picture")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.clear_layers()
layers = {}


# Layers are listed bottom first. A text layer needs a frame width of 0, or each
# text gets a dot at its origin.
def layer(name, fill, frame=None, width=1):
    index = layout.layer(len(layers) + 1, 0, name)
    node = pya.LayerPropertiesNode()
    node.source = f"{len(layers) + 1}/0@1"
    node.name = name
    node.fill_color = int(fill.lstrip("#"), 16) if fill else 0
    node.frame_color = int((frame or fill or "#000000").lstrip("#"), 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    node.transparent = False
    layers[name] = index
    view.insert_layer(view.end_layers(), node)
    return top.shapes(index)


def text(shapes, string, x, y, align=pya.HAlign.HAlignLeft):
    label = pya.DText(string, x, y)
    label.halign = align
    label.valign = pya.VAlign.VAlignCenter
    shapes.insert(label)


legend = drawing["legend"]
colours = {entry["key"]: entry.get("colour") for entry in legend}

# DIE AND CORE
layer("die", "#ffffff", "#606060").insert(die)
layer("core", "#f0f0f0", "#f0f0f0").insert(core)

# STANDARD CELLS
for group, boxes in drawing["cells"].items():
    shapes = layer(group, colours[group])
    for box in boxes:
        shapes.insert(pya.Box(*box))

# MACROS
macro_layers = {}
for macro in drawing["macros"]:
    role = macro["role"]
    if role not in macro_layers:
        macro_layers[role] = layer(role, colours[role], "#ffffff")
    macro_layers[role].insert(pya.Box(*macro["box"]))

# CLOCK
# Wires are drawn as paths in pixel widths, since the routed shapes are far narrower
# than a pixel.
for level, width_pixels in (("branches", 1.2), ("trunk", 3)):
    shapes = layer(f"clock {level}", "#000000")
    for x0, y0, x1, y1 in drawing["clock"][level]:
        points = [pya.DPoint(x0 * um, y0 * um), pya.DPoint(x1 * um, y1 * um)]
        shapes.insert(pya.DPath(points, width_pixels / scale, width_pixels / scale / 2,
                                width_pixels / scale / 2))

# MACRO LABELS
labels = layer("macro labels", None, "#ffffff", width=0)
line_height = 12 / scale
for macro in drawing["macros"]:
    box = pya.DBox(*[value * um for value in macro["box"]])
    lines = macro["label"]
    first = box.center().y + (len(lines) - 1) * line_height / 2
    for number, line in enumerate(lines):
        text(labels, line, box.center().x, first - number * line_height,
             align=pya.HAlign.HAlignCenter)

# LEGEND
# Units on the first row, macro roles and clock wires on the second. The label widths
# assume the default font, about 8 pixels a character.
captions = layer("legend text", None, "#202020", width=0)
character = 8 / scale
swatch = 10 / scale
rows = {"units": 0, "macros": 1, "clock": 1}
cursor = {0: die.left, 1: die.left}
headings = {"units": "standard cells", "macros": "macros", "clock": "clock"}
started = set()
for entry in legend:
    row = rows[entry["group"]]
    y = die.bottom - margin - row_height / 2 - row * row_height
    x = cursor[row]
    if entry["group"] not in started:
        started.add(entry["group"])
        heading = headings[entry["group"]] + ":"
        text(captions, heading, x, y)
        x += (len(heading) + 1) * character
    if entry["group"] == "clock":
        width = (3 if entry["key"] == "trunk" else 1.2) / scale
        top.shapes(layers[f"clock {entry['key']}"]).insert(
            pya.DPath([pya.DPoint(x, y), pya.DPoint(x + 2 * swatch, y)], width))
        x += 2 * swatch + character
    else:
        top.shapes(layers[entry["key"]]).insert(
            pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        x += swatch + character
    text(captions, entry["name"], x, y)
    cursor[row] = x + (len(entry["name"]) + 3) * character
text(captions, drawing["title"], die.right, die.bottom - margin - row_height * 1.5,
     align=pya.HAlign.HAlignRight)

# PICTURE
# The window is a whole number of pixels at the drawing scale, so that the bins fall
# on pixel edges.
width = math.ceil(die.width() * scale) + 2 * round(margin * scale)
height = math.ceil((die.height() + legend_height) * scale) + 2 * round(margin * scale)
left = die.left - round(margin * scale) / scale
top_edge = die.top + round(margin * scale) / scale
window = pya.DBox(left, top_edge - height / scale, left + width / scale, top_edge)
view.max_hier()
view.zoom_box(window)
view.save_image(png, width, height)
print(f"Wrote {png}, {width} x {height}")
