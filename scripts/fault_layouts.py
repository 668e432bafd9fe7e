#!/usr/bin/env python3
import os
import sys

try:
    import odb
except ImportError:
    # OpenDB is only inside openroad's interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

fault, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# every third logic cell to its SLVT twin, a third of the count against the 25% limit
if fault == "slvt":
    library = odb.read_lef(db, sys.argv[4])
    swapped = 0
    for index, inst in enumerate(block.getInsts()):
        name = inst.getMaster().getName()
        twin = library.findMaster(name[:-2] + "_SL") if name.endswith("_L") else None
        if index % 3 == 0 and twin is not None and inst.getMaster().getType() == "CORE":
            swapped += inst.swapMaster(twin)
    print("%d cells swapped to SLVT" % swapped)

# the second tile of the south row 5 um further east, which widens one channel to about 15 um
elif fault == "channel":
    tile = block.findInst("u_tile1")
    x, y = tile.getLocation()
    tile.setPlacementStatus("PLACED")
    tile.setLocation(x + 5 * dbu, y)
    tile.setPlacementStatus("FIRM")
    print("u_tile1 moved to x = %.2f um" % ((x + 5 * dbu) / dbu))

# the clock pin from the middle of the north edge to the west edge, at the same height and layer
elif fault == "clock_pin":
    port = block.findBTerm("clk")
    pin = port.getBPins()[0]
    shape = pin.getBoxes()[0]
    layer = shape.getTechLayer()
    width, height = shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(port)
    middle = (block.getDieArea().yMin() + block.getDieArea().yMax()) // 2
    odb.dbBox_create(pin, layer, 0, middle, height, middle + width)
    pin.setPlacementStatus("PLACED")
    print("clk moved to the west edge at y = %.2f um" % (middle / dbu))

else:
    sys.exit("unknown fault %s" % fault)

odb.write_db(db, target)
