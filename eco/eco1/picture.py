# Draws the shape list of eco/eco1/picture.tcl into a PNG: macros pale blue,
# cells of release 1.1.1 grey, the input stage's BCID registers green, cells that
# ECO 1 added red, with a 50 um grid
import pya

styles = {"macro": "#c8d2f0", "cell": "#787878", "bcid": "#1ea01e", "new": "#e01e1e", "grid": "#4060ff"}
x0, y0, x1, y1 = (float(value) for value in window.split())

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
for line in open(shapes):
    kind, *box = line.split()
    top.shapes(layers[kind]).insert(pya.Box(*(int(value) for value in box)))
step = 50.0
x = x0
while x <= x1:
    top.shapes(layers["grid"]).insert(pya.DPath([pya.DPoint(x, y0), pya.DPoint(x, y1)], 0.3))
    x += step
y = y0
while y <= y1:
    top.shapes(layers["grid"]).insert(pya.DPath([pya.DPoint(x0, y), pya.DPoint(x1, y)], 0.3))
    y += step

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, (kind, color) in enumerate(styles.items(), 1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(image, 1600, 1600)
