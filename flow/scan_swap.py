import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
db = design.getDb()

# synchronizer first stages stay off the chains
skip = re.compile(os.environ.get("SCAN_SKIP") or "$^")
twin = re.compile(r"^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$")

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_en is not a connected port")
scan_enable = scan_enable.getNet()

swapped = 0
skipped = []
no_twin = {}
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    found = twin.match(name)
    if not found:
        if name.startswith("DFF"):
            no_twin[name] = no_twin.get(name, 0) + 1
        continue
    if skip.search(inst.getName()):
        skipped.append(inst.getName())
        continue
    scan_master = db.findMaster("SDF%s%s_%s" % found.groups())
    if scan_master is None:
        sys.exit("no scan twin for %s" % name)
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    instance_name = inst.getName()
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, scan_master, instance_name)
    for pin in ("D", "CLK", "QN", "VDD", "VSS"):
        if pin in nets:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(scan_enable)
    swapped += 1

print("scan: %d flops swapped to scan twins, %d left for synchronizers" % (swapped, len(skipped)))
for name in skipped:
    print("  kept %s" % name)
for name, count in sorted(no_twin.items()):
    print("  %d %s without a scan twin" % (count, name))
design.writeDb(sys.argv[2])
