# GDS merge of the final DEF

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]

# Read the DEF with the kit's layer map and LEFs by absolute path
# The technology file names its LEFs relative to the DEF's folder, and a missing
# LEF only warns, after which the vias drop out of the GDS.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = ["asap7_tech_1x_201209.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lefs += ["fakeram7_64x28.lef"]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
print("gds: reading %s" % def_file)
layout.read(def_file, options)

# Read the cells' layouts
cells = db.Layout()
for vt in ("R", "L", "SL"):
    cells.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

# Replace each cell's LEF view by its layout, keeping it as an instanced cell
# The bank macro has no layout in the kit, so it keeps its LEF view. Vias stay as the DEF made them.
top = layout.top_cell()
replaced = 0
kept = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        continue
    source = cells.cell(cell.name)
    if source is None:
        kept.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print("gds: %d cells from the kit's layouts, LEF view kept for %s" % (replaced, ", ".join(sorted(kept))))
unexpected = [name for name in kept if not name.startswith("fakeram")]
if unexpected:
    sys.exit("gds: no layout for %s" % ", ".join(unexpected))

layout.write(gds_file)
print("gds: wrote %s" % gds_file)
