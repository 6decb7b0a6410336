# Layout picture
import os
import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = [f"{platform}/lef/{name}.lef" for name in
             ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70"] + os.environ["SRAM_MACROS"].split()]

# Read the DEF with every LEF, keeping cell outlines
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(def_file, options)

# Draw outlines and the upper metals only, so that the floorplan and the grid stay readable
view = pya.LayoutView()
view.show_layout(layout, False)
shown = {"OUTLINE": 0x6070a0, "Metal5": 0xc09020, "TopMetal1": 0x20a040, "TopMetal2": 0xc03030}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index())
    name = info.name or ""
    base = name.split(".")[0]
    node.visible = base in shown and not name.endswith(("PIN", "LABEL", "OBS"))
    if node.visible:
        node.fill_color = shown[base]
        node.frame_color = shown[base]
        node.dither_pattern = 2 if base == "OUTLINE" else 5
        node.width = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
if "box" in globals():
    left, bottom, right, top = (float(value) for value in box.split())
    view.zoom_box(pya.DBox(left, bottom, right, top))
else:
    view.zoom_fit()
view.save_image(image_file, int(width), int(width))
print(f"wrote {image_file}")
