# GDS stream of the final layout

import os
import re
import sys

import pya


def log(message):
    print(f"Stream: {message}", flush=True)


# The make target passes platform, design, def_file, gds_file and allow_empty with -rd.
platform_dir = os.path.abspath(platform)
lef_dir = os.path.join(platform_dir, "lef")
macro_masters = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"]

# read the technology and its layer map
# The technology file names its LEF files relative to the DEF's folder, and a DEF streamed from
# another folder then loses its signal vias with only a warning. The LEF files are given here in
# full instead.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")
] + [os.path.join(lef_dir, f"{macro}.lef") for macro in macro_masters]
options.lefdef_config.read_lef_with_def = False

# read the routed design
layout = pya.Layout()
log(f"reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"Stream: {def_file} holds no cell {design}")

# empty the cells that the LEF views made
# Vias stay, because KLayout builds them from the LEF and DEF rules and no GDS holds them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# merge the cells' layouts
cell_files = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")]
for path in cell_files:
    log(f"merging {path}")
    layout.read(path)

# copy the design's tree alone
# The cell libraries bring every cell of the kit, so only the cells that the design places go out.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(layout.cell(design))

# check that every placed cell has a layout
# The kit's SRAM macros have none, so they stay as empty cells and the sign-off takes them as black
# boxes drawn by their LEF pins.
allowed = re.compile(allow_empty or "^$")
missing = []
empty_allowed = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    (empty_allowed if allowed.match(cell.name) else missing).append(cell.name)
for name in sorted(empty_allowed):
    log(f"{name} has no layout in the kit and stays empty")
if missing:
    sys.exit(f"Stream: {len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")

orphans = [cell.name for cell in result.each_cell() if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"Stream: {len(orphans)} cells are placed nowhere: {', '.join(sorted(orphans)[:10])}")

# count the pins and labels
pin_shapes = 0
labels = 0
for info in result.layer_infos():
    index = result.layer(info)
    if info.datatype == 251:
        pin_shapes += result_top.shapes(index).size()
    if info.datatype == 2:
        labels += result_top.shapes(index).size()
log(f"{len(list(result.each_cell())) - 1} cells, {pin_shapes} pin shapes and {labels} labels on the top cell")

result.write(gds_file)
log(f"wrote {gds_file}")
