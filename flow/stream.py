# ============================================================================
# stream.py
# GDS from the finished DEF and the kit's cell layouts
# ============================================================================
#
# klayout -zz -r flow/stream.py -rd design=NAME -rd def_file=FILE -rd gds=FILE
#   -rd lefs="FILE ..." -rd layouts="FILE ..." -rd tech=FILE

import fnmatch
import sys

import pya

# The register files ship no layout; their cells stay empty in the stream
EMPTY_ALLOWED = ["fakeregfile_*"]

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology names its LEFs relative to the DEF's folder, which would
# drop every via with a warning only, so they are given in full here.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {design} is not in the DEF")

# Cells from the DEF are outlines only; the kit's layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(layout.cell(design))

empty = []
for cell in streamed.each_cell():
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in EMPTY_ALLOWED):
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells without layout, first {empty[0]}")

streamed.write(gds)
