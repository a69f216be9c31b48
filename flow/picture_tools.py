import re

import pya


def fail(script, message):
    raise RuntimeError(script + ": " + message)


def macro_label(script, name):
    match = re.search(r"u_(lattice|glyph)(\d+)/", name)
    if not match:
        fail(script, "no label for macro " + name)
    return ("L" if match.group(1) == "lattice" else "G") + match.group(2)


# LEF CELLS
# Pin shapes are kept for the blocks only, the first rectangle of each pin.
def read_cells(script, lef_files):
    sizes = {}
    macro_classes = {}
    pin_boxes = {}
    for path in lef_files.split():
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[0] == "CLASS" and pin is None:
                    macro_classes[macro] = fields[1]
                elif macro and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                elif pin and fields[0] == "RECT" and macro_classes.get(macro) == "BLOCK":
                    pin_boxes.setdefault((macro, pin), [float(value) for value in fields[1:5]])
                elif fields[0] == "END" and pin and fields[1:] == [pin]:
                    pin = None
                elif fields[0] == "END" and fields[1:] == [macro]:
                    macro = None
    if not sizes:
        fail(script, "no cell size in " + lef_files)
    return sizes, macro_classes, pin_boxes


# DEF SECTIONS
def statements(handle, section):
    tokens = []
    for line in handle:
        fields = line.split()
        if fields[:2] == ["END", section]:
            return
        for field in fields:
            if field == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(field)


# Each reader is handed the open file at its section's first line. Reading stops once every
# section named has been read, so the rest of the file is never scanned.
def read_def(script, def_file, readers):
    design = None
    units_per_um = None
    die = None
    unread = set(readers)
    with open(def_file) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["DESIGN"]:
                design = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units_per_um = int(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                die = [int(value) for value in fields if re.fullmatch(r"-?\d+", value)]
            elif fields[:1] and fields[0] in unread:
                unread.discard(fields[0])
                readers[fields[0]](handle)
                if not unread:
                    break
    if design is None or units_per_um is None or die is None or len(die) != 4:
        fail(script, "no design, units or die area in " + def_file)
    return design, units_per_um, die


# DRAWING
# Coordinates are in database units, and any fraction is cut off.
text_generator = pya.TextGenerator.default_generator()


class Drawing:
    def __init__(self, cell, units_per_um):
        self.layout = pya.Layout()
        self.layout.dbu = 1.0 / units_per_um
        self.top = self.layout.create_cell(cell)
        self.layer_numbers = {}
        self.view = None

    def layer(self, name):
        if name not in self.layer_numbers:
            self.layer_numbers[name] = self.layout.layer(pya.LayerInfo(len(self.layer_numbers) + 1, 0, name))
        return self.layer_numbers[name]

    def insert(self, name, shape):
        self.top.shapes(self.layer(name)).insert(shape)

    def box(self, name, x0, y0, x1, y1):
        self.insert(name, pya.Box(int(x0), int(y0), int(x1), int(y1)))

    def ring(self, name, x0, y0, x1, y1, width):
        outer = pya.Region(pya.Box(int(x0), int(y0), int(x1), int(y1)))
        self.insert(name, outer - outer.sized(-int(width)))

    def big_text(self, name, string, x, y, height_um):
        scale = height_um / (text_generator.dheight() - text_generator.dline_width())
        region = text_generator.text(string, self.layout.dbu, scale)
        centre = region.bbox().center()
        region.move(int(x) - centre.x, int(y) - centre.y)
        self.insert(name, region)

    # Small text uses the view's own bitmap font, which keeps its pixel size at any zoom. Its
    # alignment is set only when asked, because klayout holds no alignment apart from left.
    def small_text(self, string, x, y, align=None):
        label = pya.Text(string, pya.Trans(pya.Point(int(x), int(y))))
        label.valign = pya.Text.VAlignCenter
        if align is not None:
            label.halign = align
        self.insert("text", label)

    # VIEW
    def start_view(self, text_colour):
        self.view = pya.LayoutView()
        self.view.show_layout(self.layout, False)
        self.view.max_hier()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-visible", "true")
        self.view.set_config("text-color", "#%06x" % text_colour)
        self.view.set_config("text-lazy-rendering", "false")
        self.view.set_config("apply-text-trans", "false")

    def show(self, name, colour, frame=None, width=1):
        if name not in self.layer_numbers:
            return
        properties = pya.LayerPropertiesNode()
        info = self.layout.get_info(self.layer_numbers[name])
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = 0
        properties.width = width
        self.view.insert_layer(self.view.end_layers(), properties)

    def save(self, png_file, width_px, extent):
        height_px = int(round(width_px * extent.height() / extent.width()))
        self.view.save_image_with_options(png_file, width_px, height_px, 0, 1, 0, extent, False)
        return height_px
