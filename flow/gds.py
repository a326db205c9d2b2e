# GDS of the final layout: its DEF with the kit's layouts of the cells and SRAMs, for klayout -zz
# Variables (-rd): def_file, gds_file, technology, layer_map, lef_files, cell_files, top
import sys

import pya

cell_layouts = []
for path in cell_files.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.map_file = layer_map
options.lefdef_config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
cell = layout.cell(top)
if cell is None:
    raise SystemExit(f"gds: no cell {top} in {def_file}")

# A placed cell that kept only its abstract has no layout of the kit, and the decks would miss it. The
# kit's SRAM layouts hold a few empty cells of their own, so only the placed masters are judged.
used = [layout.cell(index) for index in cell.each_child_cell()]
empty = sorted(other.name for other in used if other.is_empty())
if empty:
    print(f"gds: placed cells without a layout: {' '.join(empty[:10])}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: {top} with {len(used)} cells written to {gds_file}")
