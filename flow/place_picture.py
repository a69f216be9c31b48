import pya

# INPUTS
options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cell outlines in grey, SRAM outlines and their Metal4 supply pins, Metal5 stripes and
# TopMetal1 straps, and the block's pins.
colours = {
    "OUTLINE": 0x9a9a9a,
    "Metal4": 0x3f7fbf,
    "Metal5": 0xd08a2a,
    "TopMetal1": 0x7a3fb0,
    "Metal3": 0x2a9a4a,
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = properties.source_name
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 5
        properties.transparent = name != "OUTLINE"
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1200, 820)
