# GDS of noise_cut_met from its final DEF: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
import glob
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]

# Layer map and reader settings of the platform
technology = pya.Technology.technology_from_xml(open(f"{platform}/KLayout/asap7.lyt").read())
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, which loses every via when the
# DEF lies elsewhere, so the LEF files are given here by their full paths.
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef",
                    *sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")),
                    f"{platform}/lef/fakeram_256x64.lef"]

# Cells as instances of the kit's layouts
# Every macro is looked up in the kit's GDS files. The SRAM has none there, so it stays an
# empty cell, a black box that keeps its place and name.
cell_libraries = []
for path in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
    library = pya.Layout()
    library.read(path)
    cell_libraries.append(library)
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = cell_libraries

# Placement blockages and regions are no mask layers.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)

top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"gds: {len(top_cells)} top cells in {def_file}: {[cell.name for cell in top_cells]}")
top = top_cells[0]

# Black boxes
black_boxes = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        cell.ghost_cell = False
        black_boxes.append(cell.name)
unknown = [name for name in black_boxes if name != "fakeram_256x64"]
if unknown:
    sys.exit(f"gds: cells without a layout in the kit: {', '.join(sorted(unknown))}")

layout.write(gds_file)

instances = sum(1 for _ in top.each_inst())
print(f"{gds_file}: top cell {top.name}, {instances} instances, {layout.cells()} cells, "
      f"black boxes: {', '.join(black_boxes) or 'none'}")
