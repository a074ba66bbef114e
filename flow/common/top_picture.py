# ----------------------------------------------------------------------
# top_picture.py
# Top level picture of slices, macros and clock trunk
# ----------------------------------------------------------------------

# klayout -zz -r flow/common/top_picture.py -rd shapes=X.txt -rd out=X.png
#
# Reads the rectangles written by top_shapes.py. Fill cells, taps and
# the power grid are left out.

import pya

width = int(globals().get("width", "1400"))

# ----------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------

orientations = {"R0": pya.Trans.R0, "R90": pya.Trans.R90, "R180": pya.Trans.R180,
                "R270": pya.Trans.R270, "MX": pya.Trans.M0, "MY": pya.Trans.M90,
                "MXR90": pya.Trans.M45, "MYR90": pya.Trans.M135}

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("dcs")
groups = ("die", "slice", "macro", "cell", "tree", "line", "trunk", "label")
layers = {group: picture.layer(index + 1, 0) for index, group in enumerate(groups)}

macros = {}
sizes = {}
die = None
with open(shapes) as source:
    for number, text in enumerate(source, 1):
        words = text.split()
        kind = words[0]
        if kind == "size":
            sizes[words[1]] = pya.Box(0, 0, int(words[2]), int(words[3]))
            continue
        if kind not in ("die", "slice", "macro", "cell", "buffer", "wire"):
            raise RuntimeError("top_picture: %s line %d not understood: %s" % (shapes, number, text.strip()))
        box = pya.Box(*map(int, words[-4:]))
        if kind == "die":
            die = box
            canvas.shapes(layers["die"]).insert(box)
        elif kind == "macro":
            macros.setdefault(words[1], []).append(box)
        elif kind == "slice":
            rotation = pya.Trans(orientations[words[3]], 0, 0)
            turned = rotation * sizes[words[2]]
            placement = pya.Trans(box.p1 - turned.p1) * rotation
            canvas.shapes(layers["slice"]).insert(box)
            for macro in macros.get(words[2], []):
                canvas.shapes(layers["macro"]).insert(placement * macro)
            label = pya.Text(words[1], pya.Trans(box.center().x, box.center().y))
            label.halign = pya.Text.HAlignCenter
            label.valign = pya.Text.VAlignCenter
            canvas.shapes(layers["label"]).insert(label)
        elif kind == "cell":
            canvas.shapes(layers["cell"]).insert(box)
        else:
            canvas.shapes(layers[words[1]]).insert(box)

if die is None or not macros:
    raise RuntimeError("top_picture: no die or no macros in %s" % shapes)

# ----------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------

# One row under the die, laid out in pixels of the final picture. The
# bitmap font is about 7.5 pixels a character.
margin = 2.0
row = 18
pixel = (die.width() * picture.dbu + 2 * margin) / width
area = pya.DBox(die.to_dtype(picture.dbu)).enlarged(margin, margin)
area.bottom -= row * pixel

entries = [("trunk", "clock trunk"), ("line", "delay lines"), ("tree", "local clock trees"),
           ("cell", "top cells"), ("macro", "SRAM macros"), ("slice", "slices")]
x = area.left + 8 * pixel
y = area.bottom + row / 2 * pixel
for group, name in entries:
    swatch = pya.DBox(x, y - 4 * pixel, x + 14 * pixel, y + 4 * pixel)
    canvas.shapes(layers[group]).insert(swatch.to_itype(picture.dbu))
    text = pya.DText(name, pya.DTrans(x + 24 * pixel, y))
    text.valign = pya.Text.VAlignCenter
    canvas.shapes(layers["label"]).insert(text.to_itype(picture.dbu))
    x += (48 + 7.5 * len(name)) * pixel
caption = globals().get("caption", "")
if caption:
    text = pya.DText(caption, pya.DTrans(area.right - 8 * pixel, y))
    text.halign = pya.Text.HAlignRight
    text.valign = pya.Text.VAlignCenter
    canvas.shapes(layers["label"]).insert(text.to_itype(picture.dbu))

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "10")
view.set_config("text-color", "#404040")
view.show_layout(picture, False)
view.clear_layers()


def show(group, fill, frame, line=1, dither=0):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(layers[group]).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn over earlier ones.
show("die", 0xffffff, 0x000000, 1, 1)
show("slice", 0xf4f4f4, 0x303030, 2)
show("macro", 0x9e9e9e, 0x505050)
show("tree", 0xf6cfa6, 0xf6cfa6)
show("cell", 0x6fa8dc, 0x6fa8dc)
show("line", 0xff7f0e, 0xff7f0e, 2)
show("trunk", 0xd62728, 0xd62728, 3)
show("label", 0x404040, 0x404040)

view.max_hier()
height = max(1, round(width * area.height() / area.width()))
view.save_image_with_options(out, width, height, 0, 2, 0, area, False)
print("picture: %s, %d x %d px" % (out, width, height))
