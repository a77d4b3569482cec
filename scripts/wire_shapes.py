# Routed wire shapes of one level, read through OpenROAD's Python interface,
# which walks a wire's shapes where its Tcl interface cannot.
#
#   openroad -python -exit scripts/wire_shapes.py ODB X1 Y1 X2 Y2 [MAX_LAYER MASTER]
#
# X1 Y1 X2 Y2 is the monitor keep-out in database units. Prints three lines,
# which scripts/check_floorplan.tcl parses:
#   layers HIGHEST COUNT             the highest routing layer that any signal or
#                                    clock wire uses, and the number of shapes
#   keep_out COUNT NETS              shapes on M1 to M4 that overlap the keep-out
#   over_blocks COUNT NETS           shapes below MAX_LAYER that overlap the
#                                    outline of an instance of MASTER away from
#                                    its pins (the top crosses its slices on
#                                    MAX_LAYER only)
# Vias are counted by the layers they join. A wire shape that only touches the
# box's edge does not overlap it. Exits 2 on a database without signal wires.
import sys

import odb

KEEP_OUT_LAYERS = {"M1", "M2", "M3", "M4"}
# A wire that ends on a block's pin overlaps the block's outline by the
# pin's depth; a shape counts as crossing only outside the pin's box grown by
# this much (database units).
PIN_GROWTH = 200


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def main():
    odb_file = sys.argv[1]
    keep_out = [int(value) for value in sys.argv[2:6]]
    max_layer = sys.argv[6] if len(sys.argv) > 7 else None
    master = sys.argv[7] if len(sys.argv) > 7 else None

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_file)
    block = db.getChip().getBlock()
    tech = db.getTech()
    max_level = tech.findLayer(max_layer).getRoutingLevel() if max_layer else None

    # the blocks that wires below MAX_LAYER must not cross, and their pin boxes
    blocks = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != master:
            continue
        box = inst.getBBox()
        outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        pins = []
        for iterm in inst.getITerms():
            pin = iterm.getBBox()
            pins.append((pin.xMin() - PIN_GROWTH, pin.yMin() - PIN_GROWTH,
                         pin.xMax() + PIN_GROWTH, pin.yMax() + PIN_GROWTH))
        blocks.append((outline, pins))

    highest = None
    shapes = 0
    keep_out_nets = set()
    keep_out_count = 0
    over_nets = set()
    over_count = 0
    wired = 0
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia()
                    if via is None:
                        via = item.getVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                else:
                    layers = [item.getTechLayer()]
                rect = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                shapes += 1
                for layer in layers:
                    level = layer.getRoutingLevel()
                    if highest is None or level > highest.getRoutingLevel():
                        highest = layer
                    if layer.getName() in KEEP_OUT_LAYERS and overlaps(rect, keep_out):
                        keep_out_count += 1
                        keep_out_nets.add(net.getName())
                    if max_level is not None and level < max_level:
                        for outline, pins in blocks:
                            if not overlaps(rect, outline):
                                continue
                            part = (max(rect[0], outline[0]), max(rect[1], outline[1]),
                                    min(rect[2], outline[2]), min(rect[3], outline[3]))
                            if not any(inside(part, pin) for pin in pins):
                                over_count += 1
                                over_nets.add(net.getName())

    if not wired:
        print("no signal wires in %s" % odb_file)
        sys.exit(2)
    print("layers %s %d" % (highest.getName(), shapes))
    print("keep_out %d %s" % (keep_out_count, " ".join(sorted(keep_out_nets)[:5]) or "-"))
    print("over_blocks %d %s" % (over_count, " ".join(sorted(over_nets)[:5]) or "-"))


main()
