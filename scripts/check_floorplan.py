#!/usr/bin/env python3
import os
import re
import sys

try:
    import odb
except ImportError:
    # OpenDB is only inside openroad's interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

from openroad import Design, Tech

level, database = sys.argv[1], sys.argv[2]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def flow_settings(name):
    settings = {}
    with open(os.path.join(root, "flow", name + ".mk")) as handle:
        for line in handle:
            found = re.match(r"^(\w+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2).replace("$$", "$")
    return settings


settings = flow_settings(level)
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers() if layer.getRoutingLevel()}
failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# routing layers of the flow and of the database
top_layer = settings[level + "_LAYERS"].split("-")[1]
planned_top = {"vbp_tile": "M6", "vbp_top": "M7"}[level]
check(layers[top_layer] <= layers[planned_top], "routing reaches %s, above %s" % (top_layer, planned_top))
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    step = decoder.next()
    while step != odb.dbWireDecoder.END_DECODE:
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            if not check(layers.get(layer, 99) <= layers[planned_top], "net %s is routed on %s" % (net.getName(), layer)):
                break
        step = decoder.next()

# outline and utilization
die = block.getDieArea()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
free = core.dx() * core.dy() - sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in macros)
# fill and decap cells of a finished layout are no logic
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
           if inst.getMaster().getType() != "CORE_SPACER")
utilization = 100.0 * used / free
limit = float(settings[level + "_UTILIZATION"])
check(utilization <= limit, "placed utilization %.1f%% is above %.1f%%" % (utilization, limit))
print("utilization: %.1f%% of the free core (limit %.1f%%)" % (utilization, limit))
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check(not unplaced, "%d instances are not placed (%s)" % (len(unplaced), " ".join(unplaced[:3])))


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None, None
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    return box, layer


def edge_of(box):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


# pin sides
if level == "vbp_tile":
    sides = [(r".*", {"north"})]
else:
    sides = [(r"clk", {"north"}), (r"(rst_n|sin_.*|ring_.*)", {"west"}), (r"(llr_.*|opq_.*)", {"east"}),
             (r"(scan_.*|test_mode)", {"west", "east"})]
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        box, layer = pin_box(bterm)
        supply = {"vbp_tile": "M6", "vbp_top": "M9"}[level]
        check(layer == supply, "supply pin %s is on %s, not %s" % (name, layer, supply))
        continue
    box, layer = pin_box(bterm)
    if not check(box is not None, "port %s has no pin" % name):
        continue
    check(layers[layer] <= layers[planned_top], "pin %s is on %s" % (name, layer))
    wanted = next(edges for pattern, edges in sides if re.fullmatch(pattern, name.split("[")[0]))
    check(edge_of(box) in wanted, "pin %s is on the %s edge, not %s" % (name, edge_of(box), " or ".join(sorted(wanted))))

# macros: orientation and keep-outs
if level == "vbp_top":
    tiles = [inst for inst in macros if inst.getMaster().getName() == "vbp_tile"]
    srams = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x32"]
    check(len(tiles) == 8 and len(srams) == 16, "%d tiles and %d SRAMs, not 8 and 16" % (len(tiles), len(srams)))
    middle = (die.yMin() + die.yMax()) / 2
    for tile in tiles:
        box = tile.getBBox()
        south = box.yMax() < middle
        wanted = "R0" if south else "MX"
        check(tile.getOrient() == wanted, "%s is %s, not %s" % (tile.getName(), tile.getOrient(), wanted))
        check(box.yMin() == die.yMin() if south else box.yMax() == die.yMax(),
              "%s is not against the %s edge" % (tile.getName(), "south" if south else "north"))
    for sram in srams:
        box = sram.getBBox()
        pins_west = sram.getOrient() in ("R0", "MX")
        partner = [other for other in srams if other is not sram and other.getBBox().yMin() == box.yMin()
                   and (other.getBBox().xMax() <= box.xMin() if pins_west else other.getBBox().xMin() >= box.xMax())]
        nearest = min(partner, key=lambda other: abs(other.getBBox().xMin() - box.xMin()), default=None)
        faces = nearest is not None and (nearest.getOrient() in ("MY", "R180")) == pins_west
        check(faces, "%s (%s) has no mirrored partner across its pin channel" % (sram.getName(), sram.getOrient()))
        center = (box.yMin() + box.yMax()) / 2
        check(abs(center - middle) <= dbu, "%s is off the band's center line" % sram.getName())
    keepout = float(settings["MACRO_KEEPOUT"]) * dbu
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for inst in macros:
        box = inst.getBBox()
        ring = [blockage for blockage in blockages
                if blockage.xMin() <= max(box.xMin() - keepout, die.xMin()) and blockage.yMin() <= max(box.yMin() - keepout, die.yMin())
                and blockage.xMax() >= min(box.xMax() + keepout, die.xMax()) and blockage.yMax() >= min(box.yMax() + keepout, die.yMax())]
        check(ring, "%s has no %.1f um keep-out" % (inst.getName(), keepout / dbu))
    for inst in cells:
        box = inst.getBBox()
        for macro in macros:
            outer = macro.getBBox()
            if box.xMin() < outer.xMax() + keepout and outer.xMin() - keepout < box.xMax() \
                    and box.yMin() < outer.yMax() + keepout and outer.yMin() - keepout < box.yMax():
                failures.append("%s lies in the keep-out of %s" % (inst.getName(), macro.getName()))
                break

# scan: every flop but a synchronizer's first stage is a scan flop; chains once they are stitched
skip = re.compile(settings.get(level + "_SCAN_SKIP") or "$^")
flops = [inst for inst in cells if inst.getMaster().getName().startswith(("DFF", "SDF"))]
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
first_stages = [inst for inst in flops if inst not in scan and skip.search(inst.getName())]
asynchronous = [inst for inst in flops if inst.getMaster().getName().startswith("DFFASR") and inst not in first_stages]
plain = [inst for inst in flops if inst not in scan + first_stages + asynchronous]
share = 100.0 * len(scan) / max(1, len(flops) - len(first_stages))
print("scan: %d of %d flops are scan flops (%.1f%% of those that go on a chain), %d synchronizer first stages"
      % (len(scan), len(flops), share, len(first_stages)))
if asynchronous:
    notes.append("%d flops keep an asynchronous reset and stay off the chains" % len(asynchronous))
check(not plain, "%d flops have no scan twin and are no synchronizer first stage (%s)"
      % (len(plain), " ".join(sorted(inst.getName() for inst in plain)[:4])))
stitched = [inst for inst in scan if inst.findITerm("SI").getNet() is not None]
chains = {"vbp_tile": 4, "vbp_top": 16}[level]
if stitched:
    for index in range(chains):
        port = block.findBTerm("scan_in[%d]" % index)
        check(port is not None and port.getNet() is not None, "scan_in[%d] starts no chain" % index)
    check(len(stitched) == len(scan), "%d scan flops are off the chains" % (len(scan) - len(stitched)))
else:
    notes.append("chains are not stitched yet, so only the scan flop share was checked")

for note in notes:
    print("note: " + note)
for failure in failures:
    print("FAIL " + failure)
print("%s: floorplan %s" % (level, "FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
