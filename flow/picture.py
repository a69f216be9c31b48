import pya

# Layout picture of a GDS: klayout -zz -r flow/picture.py -rd gds_file=... -rd png_file=...
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
if "box" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in box.split()]))
view.save_image(png_file, 1200, 820)
