import os
import subprocess

import odb
from openroad import Design, Tech

# Draws a placed database as a unit map: each standard cell in the colour of its unit,
# macros dark grey, taps and fill left out. Written as SVG and turned into PNG.
source = os.environ["MAP_INPUT"]
picture = os.environ["MAP_OUTPUT"]
width_px = 900

colours = {
    "u_heap": "#d95f02",
    "u_dispatch": "#1b9e77",
    "u_intake": "#7570b3",
    "u_predictor": "#e7298a",
    "u_completion": "#e7298a",
    "u_cmd_store": "#66a61e",
    "u_control": "#e6ab02",
    "u_timebase": "#e6ab02",
}
other = "#999999"

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
die = block.getDieArea()
scale = width_px / die.dx()
height_px = round(die.dy() * scale)


def rectangle(box, fill):
    x = (box.xMin() - die.xMin()) * scale
    y = (die.yMax() - box.yMax()) * scale
    width = (box.xMax() - box.xMin()) * scale
    height = (box.yMax() - box.yMin()) * scale
    return f'<rect x="{x:.2f}" y="{y:.2f}" width="{width:.2f}" height="{height:.2f}" fill="{fill}"/>'


shapes = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
        continue
    box = instance.getBBox()
    if master.isBlock():
        shapes.append(rectangle(box, "#404040"))
        continue
    unit = instance.getName().split("/")[0].split(".")[0]
    shapes.append(rectangle(box, colours.get(unit, other)))

core = block.getCoreArea()
svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width_px}" height="{height_px}">',
       f'<rect width="{width_px}" height="{height_px}" fill="#ffffff"/>',
       rectangle(core, "#f4f4f4"), *shapes, "</svg>"]
drawing = picture.rsplit(".", 1)[0] + ".svg"
with open(drawing, "w") as file:
    file.write("\n".join(svg))
subprocess.run(["convert", drawing, "-colors", "16", f"PNG8:{picture}"], check=True)
print(f"unit_map: {picture}, {width_px} x {height_px}, {len(shapes)} shapes")
