import pya

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cells and macros as outlines and the ports, without the power grid, so that the floorplan reads.
colours = {"OUTLINE": 0x404040, "Metal2": 0xcd5c5c, "Metal3": 0x3cb371}
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    base = name.split(".")[0]
    if base not in colours:
        continue
    if base != "OUTLINE" and "PIN" not in name:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}" if not info.name else info.name
    node.source_layer_index = index
    node.fill_color = colours[base]
    node.frame_color = colours[base]
    node.dither_pattern = 1 if base == "OUTLINE" else 5
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(out, int(width), int(int(width) * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width()))
