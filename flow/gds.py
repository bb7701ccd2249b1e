# ============================================================================
# gds.py -- GDS of a routed DEF merged with its cells and blocks
# ============================================================================

# Run by KLayout with -rd def_file and gds_file_out, and for a level that
# holds hardened blocks also block_lef and block_gds, lists of paths split by
# spaces. The platform comes from -rd platform_dir or PLATFORM_DIR.

import glob
import os
import sys

import pya

platform = os.path.abspath(globals().get("platform_dir") or os.environ["PLATFORM_DIR"])
blocks_lef = [os.path.abspath(path) for path in globals().get("block_lef", "").split()]
blocks_gds = [os.path.abspath(path) for path in globals().get("block_gds", "").split()]

# ----------------------------------------------------------------------------
# Layer map and LEF files
# ----------------------------------------------------------------------------

# The technology's LEF paths would count from the DEF's folder, and a DEF
# read from elsewhere loses its vias, so every LEF is given by full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", "fakeregfile_128x64.lef")] + blocks_lef
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# ----------------------------------------------------------------------------
# Routed design, then the layouts of its cells
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells hold their LEF views after the DEF is read. These are cleared, vias
# aside, so that only the GDS layouts fill them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for path in cell_gds + blocks_gds:
    layout.read(path)

# ----------------------------------------------------------------------------
# Cells without layout
# ----------------------------------------------------------------------------

# The register-file macros have no layout in the platform, and a block may
# have none until it is routed. Both are named, and any other empty cell
# stops the merge.
allowed_empty = ["fakeregfile_128x64"]
if not blocks_gds:
    allowed_empty += [os.path.splitext(os.path.basename(path))[0] for path in blocks_lef]

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
missing = [name for name in empty if not any(name.startswith(stem) for stem in allowed_empty)]
for name in sorted(empty):
    print("gds: no layout for " + name)
if missing:
    print("gds: %d cells have no layout" % len(missing))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Single top cell
# ----------------------------------------------------------------------------

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(gds_file_out)
print("gds: wrote %s with top cell %s, %d cells" % (gds_file_out, top.name, layout.cells()))
