# GDS stream of the final layout
import os
import sys
import pya

platform = os.environ["PLATFORM_DIR"]
macros = os.environ["SRAM_MACROS"].split()

# Load the platform's technology, with every LEF by its full path. The .lyt names its LEFs relative to the
# folder of the DEF, and a DEF read from elsewhere loses its vias with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/{name}.lef" for name in
                                   ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70"] + macros]
options.lefdef_config.map_file = f"{platform}/sg13g2.map"

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
print(f"stream: read {def_file}")

# Empty every cell the DEF made from its LEF view, keeping the vias and the top
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Put in the layouts of the cells, pads, bond pads and macros
for gds in [f"{platform}/gds/{name}.gds" for name in ["sg13g2_stdcell", "sg13g2_io", "bondpad_70x70"] + macros]:
    layout.read(gds)
    print(f"stream: merged {gds}")

# Keep the top cell's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Every cell must have a layout, except the kit's empty placeholders inside the SRAM views
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_")]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in empty:
    print(f"stream: cell {name} has no layout")
for name in orphans:
    print(f"stream: cell {name} is not used")
if empty or orphans:
    sys.exit(1)

result.write(out_file)
print(f"stream: wrote {out_file} with {result.cells()} cells")
