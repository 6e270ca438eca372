# GDS of chest from the final DEF, with the kit's cell layouts merged in
# klayout -zz -rd design_def=DEF -rd output=GDS -rd technology_file=LYT -rd lef_files="A B" -rd gds_files="C D" -r flow/merge_gds.py

import pya

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False

# Standard cells take their drawn layout. The kit's SRAMs come without one and
# stay empty cells, as in the kit's own flow; any other empty cell is a fault.
sram_masters = {"fakeram_256x128", "fakeram7_256x256", "fakeram_256x64"}
cell_layouts = []
for path in gds_files.split():
    cells = pya.Layout()
    cells.read(path)
    cell_layouts.append(cells)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.name not in sram_masters]
if empty:
    raise RuntimeError(f"cells without layout: {', '.join(sorted(empty)[:10])}")
layout.write(output)
print(f"merge_gds: {output}, {layout.cells()} cells under {top.name}")
