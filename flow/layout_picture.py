# Layout picture of the GDS, M2 to M7 routing and the macro outlines, as a PNG
# Run as: klayout -zz -r flow/layout_picture.py -rd gds=DESIGN.gds -rd picture=PICTURE.png
# With -rd marks=FILE, each box of FILE ('xl yl xh yh' in um, one a line) is drawn on top as a
# yellow box with a black frame, at least MARK um a side, so that single cells show at the picture's scale.

import pya

WIDTH = 1600
# GDS layer, colour; the supply straps on M8 and M9 would hide the routing and are left out
LAYERS = [
    (20, 0x9ab8d8),
    (30, 0x6fa36f),
    (40, 0xd9a441),
    (50, 0xc45c9a),
    (60, 0x5a7fd6),
    (70, 0xd0452f),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for layer, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

# Macro outlines from their abstracts' boundary
outline = pya.LayerPropertiesNode()
outline.source = "235/0@1"
outline.frame_color = 0x202020
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

# Marked boxes on a layer of their own in the loaded layout
MARK = 1.6
try:
    marks
except NameError:
    marks = ""
if marks:
    cellview = view.active_cellview()
    layout = cellview.layout()
    mark_layer = layout.layer(pya.LayerInfo(1000, 0))
    count = 0
    for line in open(marks):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            raise ValueError(f"{marks}: unparsed line: {line.rstrip()}")
        xl, yl, xh, yh = (float(word) for word in words)
        grow_x = max(0.0, (MARK - (xh - xl)) / 2)
        grow_y = max(0.0, (MARK - (yh - yl)) / 2)
        cellview.cell.shapes(mark_layer).insert(pya.DBox(xl - grow_x, yl - grow_y, xh + grow_x, yh + grow_y))
        count += 1
    if count == 0:
        raise ValueError(f"{marks}: no boxes")
    marked = pya.LayerPropertiesNode()
    marked.source = "1000/0@1"
    marked.frame_color = 0x000000
    marked.fill_color = 0xffe000
    marked.dither_pattern = 0
    marked.width = 2
    view.insert_layer(view.end_layers(), marked)
    print(f"{count} boxes marked")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(WIDTH * box.height() / box.width())
view.save_image(picture, WIDTH, height)
print(f"{picture}: {WIDTH} x {height}")
