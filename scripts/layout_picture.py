import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py BOXES PNG WIDTH, with BOXES from scripts/layout_boxes.tcl or
# flow/eco/picture_boxes.tcl
boxes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

colours = {
    "die": 0x808080,
    "logic": 0x4f7fbf,
    "buffer": 0x9fbfdf,
    "flop": 0x3fa34d,
    "slice": 0xe8a02a,
    "tap": 0x606060,
    "macro": 0xc04040,
    "spare": 0x9fbfdf,
    "net": 0x2060c0,
    "used": 0x20a020,
}
order = ["logic", "buffer", "flop", "tap", "slice", "macro", "spare", "net", "used", "die"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {group: layout.layer(number, 0) for number, group in enumerate(order, 1)}

with open(boxes_path) as boxes:
    for line in boxes:
        group, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        shape = db.DBox(x0, y0, x1, y1)
        if group == "die":
            top.shapes(layers[group]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                      db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.3))
        else:
            top.shapes(layers[group]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-font", "0")
view.show_layout(layout, False)
view.clear_layers()
for group in order:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{order.index(group) + 1}/0"
    properties.fill_color = colours[group]
    properties.frame_color = colours[group]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(png_path, width, int(width * box.height() / box.width()) + 1)
print(f"wrote {png_path}")
