# Picture of the routed chip
import os
import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = [f"{platform}/lef/{name}.lef" for name in
             ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70"] + os.environ["SRAM_MACROS"].split()]

# Read the DEF with every LEF, keeping cell outlines and wires
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(def_file, options)

# Draw the signal layers over the cell and macro outlines, and the top straps faintly
view = pya.LayoutView()
view.show_layout(layout, False)
shown = {"OUTLINE": (0x506080, 1), "Metal2": (0x3060d0, 2), "Metal3": (0x30a060, 2), "Metal4": (0xd08030, 2),
         "Metal5": (0xc03060, 2), "TopMetal2": (0x606060, 3)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name or ""
    base = name.split(".")[0]
    node.visible = base in shown and not name.endswith(("PIN", "LABEL", "OBS", "BLK"))
    if node.visible:
        color, pattern = shown[base]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        node.width = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("guiding-shape-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, int(width), int(width))
print(f"wrote {image_file}")
