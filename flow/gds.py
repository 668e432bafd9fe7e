import os
import re
import sys

import klayout.db as db

definition, stream, top = sys.argv[1:4]
technology_file = sys.argv[4]
split = sys.argv.index("--")
lefs, cell_streams = sys.argv[5:split], sys.argv[split + 1:]

# The .lyt names its LEF relative to the DEF's folder, so the LEFs are given here by absolute path. A wrong
# path costs the vias with only a warning.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(top).cell_index()

# The cells' LEF shapes give way to their layouts. A stream's cell replaces a cell of the same name: read into an
# existing cell by default, a hardened block's stream added its standard cells' shapes a second time to the kit's.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# A hardened block's stream brings via cells whose names the top's DEF may use for other shapes, so the top's own
# via cells take the top's name first.
if os.environ.get("GDS_OWN_VIAS"):
    for cell in list(layout.each_cell()):
        if cell.name.startswith("VIA_"):
            cell.name = "%s_%s" % (top, cell.name)
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for name in cell_streams:
    layout.read(name, stream_options)

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

# macros whose kit ships no layout, such as the fakeram SRAMs, stay as empty cells
allowed = re.compile(os.environ.get("GDS_EMPTY_CELLS") or "$^")
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != top and not allowed.fullmatch(cell.name)]
orphans = [cell.name for cell in output.each_cell() if cell.name != top and cell.parent_cells() == 0]
vias = [cell.name for cell in output.each_cell() if "VIA_" in cell.name]
print("gds: %d cells, %d via cells, %d empty, %d orphans" % (output.cells(), len(vias), len(empty), len(orphans)))
for cell in output.each_cell():
    if cell.is_empty() and allowed.fullmatch(cell.name):
        print("  %s has no layout in the kit" % cell.name)
for name in empty + orphans:
    print("  %s" % name)
if not vias:
    sys.exit("gds: no via cells, so the LEF paths were not found")
if empty or orphans:
    sys.exit("gds: cells without layout")
output.write(stream)
