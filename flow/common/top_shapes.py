# ----------------------------------------------------------------------
# top_shapes.py
# Rectangles of the routed top for its picture
# ----------------------------------------------------------------------

# PICTURE_DB=top.odb PICTURE_SLICE_DB=slice.odb PICTURE_SHAPES=out.txt \
#     openroad -python -no_splash -exit flow/common/top_shapes.py

import os
import sys

import odb

physical = ("TAPCELL", "FILLER", "DECAP")
lines = []


def rectangle(kind, box, *words, x=0, y=0):
    corners = (box.xMin() - x, box.yMin() - y, box.xMax() - x, box.yMax() - y)
    lines.append(" ".join([kind, *words, *map(str, corners)]))


def load(path):
    if not os.path.isfile(path):
        sys.exit("top_shapes: no database %s" % path)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit("top_shapes: cannot read %s" % path)
    return database


# ----------------------------------------------------------------------
# Slice macros
# ----------------------------------------------------------------------

# Macros are written in the slice's own frame, with the die corner at
# the origin, and placed by the drawing script for each slice instance.
slice_database = load(os.environ["PICTURE_SLICE_DB"])
slice_block = slice_database.getChip().getBlock()
slice_name = slice_block.getName()
slice_die = slice_block.getDieArea()
macros = 0
for inst in slice_block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    rectangle("macro", inst.getBBox(), slice_name, inst.getMaster().getName(),
              x=slice_die.xMin(), y=slice_die.yMin())
    macros += 1
odb.dbDatabase.destroy(slice_database)

# ----------------------------------------------------------------------
# Top die, slices and cells
# ----------------------------------------------------------------------

database = load(os.environ["PICTURE_DB"])
block = database.getChip().getBlock()
rectangle("die", block.getDieArea())

sizes = set()
slices = 0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        if master.getName() not in sizes:
            lines.append("size %s %d %d" % (master.getName(), master.getWidth(), master.getHeight()))
            sizes.add(master.getName())
        rectangle("slice", box, inst.getName(), master.getName(), inst.getOrient())
        slices += master.getName() == slice_name
    elif not master.getName().startswith(physical):
        rectangle("cell", box)
        cells += 1

# ----------------------------------------------------------------------
# Clock nets from the clk port
# ----------------------------------------------------------------------

# The tree is followed forward through every combinational cell, and
# stops at registers, latches and slice pins. Trunk nets carry the
# clock_trunk rule, and the delay lines are told apart by the names
# that the clock step gives them.
port = block.findBTerm("clk")
if port is None or port.getNet() is None:
    sys.exit("top_shapes: no clk port in %s" % block.getName())

clock_nets = []
seen = set()
pending = [port.getNet()]
while pending:
    net = pending.pop()
    if net.getId() in seen:
        continue
    seen.add(net.getId())
    clock_nets.append(net)
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if not iterm.isInputSignal() or master.isSequential() or master.isBlock():
            continue
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                pending.append(output.getNet())


def trunk_rule(net):
    rule = net.getNonDefaultRule()
    return rule is not None and rule.getName() == "clock_trunk"


def clock_group(net):
    if net == port.getNet() or trunk_rule(net):
        return "trunk"
    if net.getName().startswith("clk_line_"):
        return "line"
    return "tree"


wires = {"trunk": 0, "line": 0, "tree": 0}
ruled = 0
for net in clock_nets:
    group = clock_group(net)
    ruled += trunk_rule(net)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            rectangle("buffer", iterm.getInst().getBBox(), group)
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            rectangle("wire", shape.shape.getBox(), group, shape.layer.getName())
            wires[group] += 1

if not macros or not slices or not cells or not ruled:
    sys.exit("top_shapes: %d macros, %d %s instances, %d cells, %d clock_trunk nets" %
             (macros, slices, slice_name, cells, ruled))

with open(os.environ["PICTURE_SHAPES"], "w") as out:
    out.write("\n".join(lines) + "\n")
print("top_shapes: %d slices, %d macros a slice, %d cells, %d clock nets, wires %s" %
      (slices, macros, cells, len(clock_nets), wires))
