# ============================================================================
# picture_window.py -- close-up of a GDS window on chosen layers
# ============================================================================

# klayout -zz -r flow/picture_window.py -rd gds=FILE -rd box=x1,y1,x2,y2
#     -rd layers=45/0,50/0 -rd picture=FILE.png [-rd size=800]

import pya

# Layers are drawn hatched in the order given, except the last, which is
# solid and on top (the cut layer under study).
colours = [0xd04040, 0x30a040, 0x3060d0, 0xc0a020, 0x8040c0, 0x202020]

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

pairs = layers.split(",")
for index, pair in enumerate(pairs):
    layer, datatype = (int(value) for value in pair.split("/"))
    last = index == len(pairs) - 1
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colours[-1] if last else colours[index % (len(colours) - 1)]
    node.frame_color = node.fill_color
    node.dither_pattern = 0 if last else 2 + index
    node.width = 2 if last else 1
    view.insert_layer(view.begin_layers() if last else view.end_layers(), node)

x1, y1, x2, y2 = (float(value) for value in box.split(","))
view.zoom_box(pya.DBox(x1, y1, x2, y2))

width = int(globals().get("size", "800"))
height = int(width * (y2 - y1) / (x2 - x1))
if not view.save_image(picture, width, height):
    raise RuntimeError("cannot write " + picture)
