# Placement picture: boxes dumped from the stage database (kind x0 y0 x1 y1, in um), drawn by KLayout
import sys
import klayout.db as db
import klayout.lay as lay

box_file, png_file = sys.argv[1], sys.argv[2]
styles = {
    "die": ("#000000", "#ffffff", None),
    "channel": ("#808080", "#b0b0b0", None),
    "lane": ("#3060a0", "#90b0e0", None),
    "sram": ("#a06020", "#e0b080", None),
    "cell": ("#208040", "#208040", 0),
    "flop": ("#c02020", "#c02020", 0),
}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("mpdtc")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}
with open(box_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in corners)
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, True)
kinds = list(styles)
entry = view.begin_layers()
while not entry.at_end():
    node = entry.current()
    frame, fill, pattern = styles[kinds[int(node.source.split("/")[0])]]
    node.frame_color = 0xff000000 | int(frame[1:], 16)
    node.fill_color = 0xff000000 | int(fill[1:], 16)
    if pattern is not None:
        node.dither_pattern = pattern
    entry.next()
view.max_hier()
view.zoom_box(top.dbbox())
width = 1600
view.save_image(png_file, width, round(width * top.dbbox().height() / top.dbbox().width()))
