# ----------------------------------------------------------------------
# layout_picture.py
# Routed layout picture of a GDS
# ----------------------------------------------------------------------

# klayout -zz -r flow/common/layout_picture.py -rd gds=X.gds -rd out=X.png
#
# Metal layers only, each in its own colour, with hardened blocks and
# macros drawn from their own shapes.

import pya

width = int(globals().get("width", "1600"))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# ASAP7 metals M1 to M9 and their layer numbers in the kit's map
metals = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
colours = {"M1": 0x4363d8, "M2": 0x3cb44b, "M3": 0xe6194b, "M4": 0xf58231, "M5": 0x911eb4,
           "M6": 0x42d4f4, "M7": 0xf032e6, "M8": 0x9a6324, "M9": 0x808000}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Empty macro cells would show as frames with their names.
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(gds, True)
view.clear_layers()
for name, number in metals.items():
    if layout.find_layer(number, 0) is None:
        continue
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.name = name
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print("picture: %s, %d x %d pixels" % (out, width, height))
