import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from edge_pins import check_all_placed, place_groups  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
die = block.getDieArea()
dbu = design.micronToDBU(1)

# crossbar, control and clock pins on the north edge, west to east
groups = [
    ("configuration", ["cfg_"]),
    ("operation", ["lane_", "op_"]),
    ("stall", ["arb_"]),
    ("clock and reset", ["clk", "rst_n", "scan_en", "test_mode"]),
    ("request", ["req_"]),
    ("return", ["rsp_"]),
    ("llr", ["llr_"]),
    ("scan", ["scan_in", "scan_out"]),
]
margin = float(os.environ["TILE_PIN_MARGIN"])
place_groups(design, groups, "north", os.environ["TILE_PIN_LAYER"], die.xMin() / dbu + margin, die.xMax() / dbu - margin)
check_all_placed(block)

design.writeDb(sys.argv[2])
