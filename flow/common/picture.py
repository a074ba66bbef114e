# ----------------------------------------------------------------------
# picture.py
# Placement picture of a DEF for the run records
# ----------------------------------------------------------------------

# klayout -zz -r flow/common/picture.py -rd def=X.def -rd lefs="A.lef B.lef" -rd out=X.png
#
# Standard cells are drawn by unit, the first level of their instance
# name, and macros and hardened blocks in grey with a black frame.

import pya

width = int(globals().get("width", "1000"))

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.lef_files = lefs.split()
config.read_lef_with_def = False
# Cells take their outline from the LEF, not from a FOREIGN layout.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"
for setting in ("produce_routing", "produce_special_routing", "produce_via_geometry",
                "produce_pins", "produce_lef_pins", "produce_obstructions",
                "produce_blockages", "produce_placement_blockages", "produce_regions",
                "produce_labels", "produce_lef_labels", "produce_fills"):
    setattr(config, setting, False)
options.lefdef_config = config

placed = pya.Layout()
placed.read(globals()["def"], options)
top = placed.top_cell()
die = top.bbox()

# ----------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------

# Large cells are macros or blocks; rows are 0.27 um high.
macro_height = 2.0
physical = ("TAPCELL", "FILLER", "DECAP")

picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
canvas.shapes(die_layer).insert(die)

unit_layers = {}
for inst in top.each_inst():
    master = placed.cell(inst.cell_index)
    box = inst.bbox()
    if master.name.startswith(physical):
        continue
    if box.height() * placed.dbu > macro_height:
        canvas.shapes(macro_layer).insert(box)
        continue
    name = str(inst.property("name") or "")
    unit = name.split("/")[0] if "/" in name else "(top)"
    if unit not in unit_layers:
        unit_layers[unit] = picture.layer(10 + len(unit_layers), 0)
    canvas.shapes(unit_layers[unit]).insert(box)

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

palette = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0xbfef45, 0x469990, 0x9a6324, 0x800000, 0x808000, 0x000075, 0xfabed4,
           0xffd8b1, 0xaaffc3]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(layer, fill, frame, solid):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(layer).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if solid else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


for index, unit in enumerate(sorted(unit_layers)):
    colour = palette[index % len(palette)]
    show(unit_layers[unit], colour, colour, True)
show(macro_layer, 0xb0b0b0, 0x000000, True)
show(die_layer, 0xffffff, 0x000000, False)

view.max_hier()
view.zoom_box(pya.DBox(die.to_dtype(placed.dbu)).enlarged(1.0, 1.0))
height = max(1, round(width * (die.height() + 2 / placed.dbu) / (die.width() + 2 / placed.dbu)))
view.save_image(out, width, height)

for index, unit in enumerate(sorted(unit_layers)):
    print("picture: %-20s #%06x" % (unit, palette[index % len(palette)]))
print("picture: %s, %d x %d px" % (out, width, height))
