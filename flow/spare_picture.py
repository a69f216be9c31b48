import pya

# Layout picture with the spare clusters marked:
# klayout -zz -r flow/spare_picture.py -rd gds_file=... -rd spare_list=... -rd png_file=...
MARK_UM = 14.0

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
mark_layer = layout.layer(pya.LayerInfo(1000, 0, "spare clusters"))

# CLUSTER CENTRES
clusters = {}
with open(spare_list) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) < 4 or not fields[0].startswith("spare_"):
            continue
        cluster = fields[0].split("_")[1]
        x, y = float(fields[-3]), float(fields[-2])
        clusters.setdefault(cluster, []).append((x, y))
if not clusters:
    raise RuntimeError("spare_picture: no spare in " + spare_list)
for points in clusters.values():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    box = pya.DBox(x - MARK_UM, y - MARK_UM, x + MARK_UM, y + MARK_UM)
    top.shapes(mark_layer).insert(box)
print("spare_picture: %d clusters marked" % len(clusters))

# VIEW
# The layout is drawn pale so that the marks stand out.
view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if properties.source_layer == 1000:
        properties.fill_color = 0xff0000
        properties.frame_color = 0x800000
        properties.dither_pattern = 0
        properties.width = 2
    else:
        properties.transparent = True
        properties.dither_pattern = 1
        properties.frame_color = 0xc8c8c8
        properties.fill_color = 0xe0e0e0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(png_file, 1200, 820)
