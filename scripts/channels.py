#!/usr/bin/env python3
import os
import sys

try:
    import odb
except ImportError:
    # OpenDB is only inside openroad's interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

LIMIT = 12.0
database = sys.argv[1]


def fail(message):
    print("vbp_top: %s" % message)
    print("vbp_top: channels between tiles FAIL")
    sys.exit(1)


if not os.path.isfile(database):
    fail("database %s is missing" % database)
db = odb.dbDatabase.create()
try:
    odb.read_db(db, database)
except Exception as error:
    fail("database %s cannot be read (%s)" % (database, error))
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail("database %s holds no block" % database)
dbu = block.getDbUnitsPerMicron()

# rows of tiles
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "vbp_tile"]
unplaced = [inst.getName() for inst in tiles if not inst.isPlaced()]
if len(tiles) != 8 or unplaced:
    fail("%d tiles, %d of them not placed; expected 8 placed tiles" % (len(tiles), len(unplaced)))
rows = {}
for tile in tiles:
    rows.setdefault(tile.getBBox().yMin(), []).append(tile)
if len(rows) != 2:
    fail("tiles stand in %d rows, not 2" % len(rows))

# gaps between neighbours
failures = 0
widest = 0.0
for bottom in sorted(rows):
    row = sorted(rows[bottom], key=lambda inst: inst.getBBox().xMin())
    gaps = []
    for left, right in zip(row, row[1:]):
        gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        gaps.append(gap)
        if gap < 0 or gap > LIMIT:
            failures += 1
        widest = max(widest, gap)
    names = " ".join(inst.getName() for inst in row)
    print("vbp_top: row at y = %.2f um (%s), channels %s um" % (bottom / dbu, names, ", ".join("%.2f" % gap for gap in gaps)))

verdict = "FAIL" if failures else "PASS"
print("vbp_top: channels between tiles at most %.2f um (limit at most %.0f um) %s" % (widest, LIMIT, verdict))
sys.exit(1 if failures else 0)
