# GDS of the routed design, merged from its DEF and the library layouts
#
# Run as: klayout -zz -r scripts/gds.py -rd platform=DIR -rd def=FILE -rd gds=FILE
# The platform's technology file gives the layer map. Standard cells take
# their layout from the library GDS. The SRAMs have none and stay empty
# cells, as black boxes.

import glob
import os
import sys

import klayout.db as db

# SRAM masters, the derivative's where make names them
sram_macros = os.environ.get("SRAM_MACROS", "fakeram_256x128 fakeram_256x64").split()

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given from here, because the technology file counts them from
# the DEF's folder and a DEF elsewhere would lose its vias.
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", name + ".lef") for name in sram_macros]
lefdef.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# Placement blockages and regions are no mask layers.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.read(getattr(sys.modules[__name__], "def"), options)

# Every placed cell must have a layout, or be an SRAM
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name not in sram_macros]
if empty:
    print("Cells without a layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

top = layout.top_cell()
print("Top cell %s, %d cells, %d instances" % (top.name, layout.cells(), top.child_instances()))
layout.write(gds)
