import pya

# LAYOUT FROM THE DEF
# Supply wires are left out, since the M8 and M9 straps would cover the
# cells. Cells are drawn as outlines, with signal wires on M2 and M3 (M1
# holds the cell pins).
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.produce_special_routing = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821

shown = {(235, 0), (20, 0), (30, 0)}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    layer.visible = info is not None and (info.layer, info.datatype) in shown
view.zoom_fit()

box = layout.top_cell().bbox()
width = 900
height = round(width * box.height() / box.width())
view.save_image(png_file, width, height)  # noqa: F821
print(f"Wrote {png_file}, {width} x {height}")  # noqa: F821
