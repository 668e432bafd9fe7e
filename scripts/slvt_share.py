#!/usr/bin/env python3
import os
import sys

try:
    import odb
except ImportError:
    # OpenDB is only inside openroad's interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

LIMIT = 25.0
level, database = sys.argv[1], sys.argv[2]


def fail(message):
    print("%s: %s" % (level, message))
    print("%s: SLVT share FAIL" % level)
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

# well taps and fill carry no logic, so they are left out of the count
physical = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
cells = []
skipped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in physical:
        skipped += 1
    else:
        cells.append(master.getName())
if not cells:
    fail("database %s holds no standard cells" % database)

slvt = sum(1 for name in cells if name.endswith("_SL"))
share = 100.0 * slvt / len(cells)
verdict = "PASS" if share <= LIMIT else "FAIL"
print("%s: %d of %d standard cells are SLVT (%d well taps and fill not counted)" % (level, slvt, len(cells), skipped))
print("%s: SLVT share %.1f%% (limit at most %.0f%%) %s" % (level, share, LIMIT, verdict))
sys.exit(0 if verdict == "PASS" else 1)
