# Chip power grid as GDS, for a check of the grid before placement
#
# Streams a DEF of the chip (the power grid stage's, for example) with the kit's pad and bond pad layouts, which
# carry TopMetal2. Standard cells, SRAMs and partitions are left empty: they hold no TopMetal2.

import os
import sys

import pya

lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
pad_libraries = [os.path.join(platform, "gds", name) for name in ("sg13g2_io.gds", "bondpad_70x70.gds")]

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell("cbg_chip").cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in pad_libraries:
    if not os.path.exists(path):
        sys.exit(f"ERROR: {path} is missing")
    layout.read(path)

grid = pya.Layout()
grid.dbu = layout.dbu
grid.create_cell("cbg_chip").copy_tree(layout.cell("cbg_chip"))
grid.write(out_file)
print(f"grid gds: wrote {out_file} from {def_file}")
