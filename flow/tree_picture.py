import os
import sys

import pya

# Put the script's folder on the module path, since klayout -r leaves it off, and write no
# bytecode cache, so that a run leaves nothing in flow/.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
import picture_tools

# Clock tree picture of the final DEF with the register and cell lists of flow/tree_report.tcl:
# klayout -zz -r flow/tree_picture.py -rd def_file=... -rd lef_files="..." -rd registers=... -rd cells=...
#     -rd png_file=... -rd title=...
WIDTH_PX = 1000
MARGIN_PX = 14
REGISTER_PX = 2.2
LEVEL_PX = 2.0
GATE_PX = 4.5
SRAM_PX = 6.5
ECO_PX = 5.5
LINE_PX = 1.6
LABEL_UM = 60.0
BAR_PX = (320, 14)
LEGEND_PX = 12
CHAR_PX = 8
COLOUR_STEPS = 64
TICK_NS = 0.1
TICK_GAP_PX = 48

MACRO_COLOUR = 0xf3f5f8
MACRO_FRAME = 0xa9b4c2
MACRO_TEXT = 0xc4ccd6
LEVEL_COLOUR = 0x666666
GATE_COLOUR = 0x000000
SRAM_COLOUR = 0xd000d0
ECO_COLOUR = 0xff8c00
TEXT_COLOUR = 0x000000

# Early to late, blue through grey at the median to red.
EARLY_COLOURS = [0x1030c8, 0x6f94dc, 0xc4c4c4]
LATE_COLOURS = [0xc4c4c4, 0xf09030, 0xc80000]
# Colours saturate outside the middle 98% of the registers, so that a few outliers do not
# wash out the groups.
SATURATE_FRACTION = 0.01

REGISTER_COLUMNS = ["register", "x_um", "y_um", "arrival_ns", "slew_ns", "domain", "level", "net", "driver"]
CELL_COLUMNS = ["cell", "master", "x_um", "y_um", "kind", "input_ns", "level", "input_net", "output_net"]
KINDS = ("gate", "level", "leaf", "sram_branch", "eco_buffer")
CLOCK_PORT = "clk"

# DEF orientations as klayout transformations, before the shift to the placed corner.
ORIENTATIONS = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FW": pya.Trans.M45, "FS": pya.Trans.M0, "FE": pya.Trans.M135}


def fail(message):
    picture_tools.fail("tree_picture", message)


# TABLES
def read_table(path, columns, numbers):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            fail("%s has no column %s" % (path, ", ".join(missing)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s line %d has %d fields, not %d" % (path, number, len(fields), len(header)))
            row = dict(zip(header, fields))
            for column in numbers:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    fail("%s line %d: %s is not a number" % (path, number, column))
            rows.append(row)
    if not rows:
        fail("no rows in " + path)
    return rows


registers = read_table(registers, REGISTER_COLUMNS, ["x_um", "y_um", "arrival_ns"])
cells = read_table(cells, CELL_COLUMNS, ["x_um", "y_um", "input_ns"])
unknown_kinds = sorted(set(row["kind"] for row in cells) - set(KINDS))
if unknown_kinds:
    fail("unknown cell kind %s in the cell list" % ", ".join(unknown_kinds))

# CELL SIZES AND MACRO PINS
sizes, macro_classes, pin_boxes = picture_tools.read_cells("tree_picture", lef_files)

# DEF SECTIONS
# The die, the macros and the ports are read, then only the SRAM clock nets in the routing.
sram_nets = set(row["output_net"] for row in cells if row["kind"] == "sram_branch")
macros = {}
ports = set()
net_pins = {}


def read_macros(handle):
    for tokens in picture_tools.statements(handle, "COMPONENTS"):
        if tokens[0] != "-" or macro_classes.get(tokens[2]) != "BLOCK":
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED"):
                macros[tokens[1]] = (tokens[2], int(tokens[index + 2]), int(tokens[index + 3]),
                                     tokens[index + 5])
                break
        else:
            fail("macro %s is not placed in %s" % (tokens[1], def_file))


def read_ports(handle):
    for tokens in picture_tools.statements(handle, "PINS"):
        if tokens[0] == "-":
            ports.add(tokens[1])


# A net's connections come before its first "+" and may span lines.
def read_sram_nets(handle):
    name = None
    for line in handle:
        if line.startswith("END NETS"):
            break
        fields = line.split()
        if fields[:1] == ["-"]:
            name = fields[1] if fields[1] in sram_nets else None
            if name:
                net_pins[name] = []
                fields = fields[2:]
        if name:
            for index, token in enumerate(fields):
                if token.startswith("+") or token == ";":
                    name = None
                    break
                if token == "(":
                    net_pins[name].append((fields[index + 1], fields[index + 2]))
        if len(net_pins) == len(sram_nets) and name is None:
            break


design, units_per_um, die = picture_tools.read_def("tree_picture", def_file, {
    "COMPONENTS": read_macros, "PINS": read_ports, "NETS": read_sram_nets})
if not macros:
    fail("no macro in " + def_file)
if not ports:
    fail("no port in " + def_file)
labels = dict((name, picture_tools.macro_label("tree_picture", name)) for name in macros)
if len(set(labels.values())) != len(labels):
    fail("two macros with one label in " + def_file)
die_x0, die_y0, die_x1, die_y1 = die
um = units_per_um


def macro_transform(name):
    master, x, y, orient = macros[name]
    if orient not in ORIENTATIONS:
        fail("orientation %s of %s" % (orient, name))
    width, height = sizes[master]
    turn = pya.DTrans(ORIENTATIONS[orient], 0, 0)
    corner = turn * pya.DBox(0, 0, width, height)
    return pya.DTrans(x / um - corner.left, y / um - corner.bottom) * turn


# CLOCK TREE CELLS
# The cell list holds every clock tree, so each cell is followed up to its port and only the
# clk tree is drawn. A chain that ends on a net that is not a port means a cell is missing.
drivers = {row["output_net"]: row for row in cells}
roots = {}
for row in cells:
    net = row["input_net"]
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net = drivers[net]["input_net"]
    if net not in ports:
        fail("cell %s is on net %s, which is not driven by a listed cell nor a port" % (row["cell"], net))
    roots[row["cell"]] = net
tree_cells = [row for row in cells if roots[row["cell"]] == CLOCK_PORT]
other_trees = sorted(set(roots.values()) - set([CLOCK_PORT]))
if not tree_cells:
    fail("no cell of the %s tree in the cell list" % CLOCK_PORT)
by_kind = dict((kind, [row for row in tree_cells if row["kind"] == kind]) for kind in KINDS)

sram_links = []
for row in by_kind["sram_branch"]:
    pins = [(inst, pin) for inst, pin in net_pins.get(row["output_net"], []) if inst in macros]
    if len(pins) != 1:
        fail("SRAM branch %s drives %d macro pins on %s" % (row["cell"], len(pins), row["output_net"]))
    inst, pin = pins[0]
    if (macros[inst][0], pin) not in pin_boxes:
        fail("no shape for pin %s of %s in %s" % (pin, macros[inst][0], lef_files))
    pin_centre = macro_transform(inst) * pya.DBox(*pin_boxes[(macros[inst][0], pin)]).center()
    sram_links.append((row, inst, pin_centre))

# LAYOUT
drawing = picture_tools.Drawing("tree", um)


def dbu(value_um):
    return int(round(value_um * um))


margin = MARGIN_PX * (die_x1 - die_x0) / um / (WIDTH_PX - 2 * MARGIN_PX)
left = die_x0 / um - margin
right = die_x1 / um + margin
um_per_px = (right - left) / WIDTH_PX


def px(value):
    return value * um_per_px


def square(name, x, y, half):
    drawing.insert(name, pya.Box(dbu(x - half), dbu(y - half), dbu(x + half), dbu(y + half)))


def diamond(name, x, y, half):
    points = [(x - half, y), (x, y + half), (x + half, y), (x, y - half)]
    drawing.insert(name, pya.Polygon([pya.Point(dbu(a), dbu(b)) for a, b in points]))


def triangle(name, x, y, half):
    points = [(x - half, y - half * 0.8), (x, y + half), (x + half, y - half * 0.8)]
    drawing.insert(name, pya.Polygon([pya.Point(dbu(a), dbu(b)) for a, b in points]))


def dot(name, x, y, radius):
    circle = pya.Box(dbu(x - radius), dbu(y - radius), dbu(x + radius), dbu(y + radius))
    drawing.insert(name, pya.Polygon.ellipse(circle, 16))


def small_text(string, x, y, align=pya.Text.HAlignLeft):
    drawing.small_text(string, dbu(x), dbu(y), align)


# MACROS
for name in sorted(macros):
    box = macro_transform(name) * pya.DBox(0, 0, *sizes[macros[name][0]])
    drawing.box("macro", dbu(box.left), dbu(box.bottom), dbu(box.right), dbu(box.top))
    drawing.big_text("macro label", labels[name], dbu(box.center().x), dbu(box.center().y), LABEL_UM)
drawing.ring("die", die_x0, die_y0, die_x1, die_y1, dbu(px(1.5)))

# REGISTERS BY ARRIVAL
arrivals = [row["arrival_ns"] for row in registers]
early = min(arrivals)
late = max(arrivals)
if late <= early:
    fail("all %d registers arrive at %.4f ns" % (len(registers), early))

ordered = sorted(arrivals)
median = ordered[len(ordered) // 2]
low = ordered[int(SATURATE_FRACTION * len(ordered))]
high = ordered[int((1 - SATURATE_FRACTION) * len(ordered))]
if not low < median < high:
    fail("no spread round the median %.4f ns" % median)


def blend(colours, fraction):
    fraction = min(1.0, max(0.0, fraction)) * (len(colours) - 1)
    index = min(len(colours) - 2, int(fraction))
    part = fraction - index
    channels = [int(round(((colours[index] >> shift) & 255) * (1 - part) + ((colours[index + 1] >> shift) & 255) * part))
                for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def colour_position(arrival):
    if arrival <= median:
        return max(-1.0, (arrival - median) / (median - low))
    return min(1.0, (arrival - median) / (high - median))


def colour_of(arrival):
    position = colour_position(arrival)
    if position <= 0:
        return blend(EARLY_COLOURS, 1 + position)
    return blend(LATE_COLOURS, position)


def step_of(arrival):
    return min(COLOUR_STEPS - 1, int((arrival - early) / (late - early) * COLOUR_STEPS))


def step_arrival(step):
    return early + (late - early) * (step + 0.5) / COLOUR_STEPS


# Registers far from the median are drawn last, so that early and late groups stay visible.
for row in sorted(registers, key=lambda row: abs(colour_position(row["arrival_ns"]))):
    dot("arrival %d" % step_of(row["arrival_ns"]), row["x_um"], row["y_um"], px(REGISTER_PX))

# TREE CELLS
for row, inst, pin_centre in sram_links:
    drawing.insert("sram line", pya.Path([pya.Point(dbu(row["x_um"]), dbu(row["y_um"])),
                                          pya.Point(dbu(pin_centre.x), dbu(pin_centre.y))], dbu(px(LINE_PX))))
    dot("sram line", pin_centre.x, pin_centre.y, px(2.5))
for row in by_kind["level"]:
    square("level", row["x_um"], row["y_um"], px(LEVEL_PX))
for row in by_kind["gate"]:
    diamond("gate", row["x_um"], row["y_um"], px(GATE_PX))
for row in by_kind["sram_branch"]:
    triangle("sram", row["x_um"], row["y_um"], px(SRAM_PX))
for row in by_kind["eco_buffer"]:
    square("eco", row["x_um"], row["y_um"], px(ECO_PX) * 0.8)

# TITLE
title_y = die_y1 / um + px(MARGIN_PX + 8)
small_text("%s   %s tree at slow, %d registers, %d tree cells" % (title, CLOCK_PORT, len(registers),
           len(tree_cells)), die_x0 / um, title_y)

# COLOUR BAR
bar_x0 = die_x0 / um
bar_top = die_y0 / um - px(MARGIN_PX + 20)
bar_width = px(BAR_PX[0])
bar_height = px(BAR_PX[1])
for step in range(COLOUR_STEPS):
    x0 = bar_x0 + bar_width * step / COLOUR_STEPS
    x1 = bar_x0 + bar_width * (step + 1) / COLOUR_STEPS
    drawing.insert("arrival %d" % step, pya.Box(dbu(x0), dbu(bar_top - bar_height), dbu(x1), dbu(bar_top)))
small_text("clock arrival at slow, ns, median %.3f" % median, bar_x0, bar_top + px(10))


def bar_x(arrival):
    return bar_x0 + bar_width * (arrival - early) / (late - early)


# The end ticks are the data's extremes, and an inner tick too close to them loses its label.
ticks = [(early, "%.3f" % early, pya.Text.HAlignLeft)]
tick = (int(early / TICK_NS) + 1) * TICK_NS
while tick < late:
    if min(bar_x(tick) - bar_x(early), bar_x(late) - bar_x(tick)) > px(TICK_GAP_PX):
        ticks.append((tick, "%.1f" % tick, pya.Text.HAlignCenter))
    tick += TICK_NS
ticks.append((late, "%.3f" % late, pya.Text.HAlignRight))
for arrival, label, align in ticks:
    x = bar_x(arrival)
    drawing.insert("tick", pya.Box(dbu(x - px(0.5)), dbu(bar_top - bar_height - px(4)), dbu(x + px(0.5)),
                                   dbu(bar_top - bar_height)))
    small_text(label, x, bar_top - bar_height - px(12), align)
small_text("colours saturate outside %.3f to %.3f" % (low, high), bar_x0, bar_top - bar_height - px(28))

# LEGEND
entries = [
    ("register", "clk register by arrival  %d" % len(registers)),
    ("gate", "clock gate  %d" % len(by_kind["gate"])),
    ("level", "tree level buffer  %d" % len(by_kind["level"])),
    ("sram", "SRAM branch buffer to A_CLK  %d" % len(by_kind["sram_branch"])),
    ("eco", "ECO clock buffer  %d" % len(by_kind["eco_buffer"])),
    ("none", "leaf buffers not drawn  %d" % len(by_kind["leaf"])),
]
swatch = px(LEGEND_PX)
pitch = swatch * 1.5
columns = [entries[:3], entries[3:]]
widths = [swatch * 1.8 + max(len(label) for _, label in column) * px(CHAR_PX) for column in columns]
x = die_x1 / um - sum(widths) - swatch * 2
if x < bar_x0 + bar_width + swatch * 2:
    fail("legend overlaps the colour bar")
legend_top = bar_top + px(10)
for column, width in zip(columns, widths):
    for row_index, (name, label) in enumerate(column):
        y = legend_top - row_index * pitch
        centre = x + swatch / 2
        if name == "register":
            for offset, step in ((-1, 0), (0, step_of(median)), (1, COLOUR_STEPS - 1)):
                dot("arrival %d" % step, centre + offset * px(REGISTER_PX * 2.6), y, px(REGISTER_PX))
        elif name == "gate":
            diamond(name, centre, y, px(GATE_PX))
        elif name == "level":
            square(name, centre, y, px(LEVEL_PX))
        elif name == "sram":
            triangle(name, centre, y, px(SRAM_PX))
        elif name == "eco":
            square(name, centre, y, px(ECO_PX) * 0.8)
        small_text(label, x + swatch * 1.8, y)
    x += width + swatch * 2
bottom = min(bar_top - bar_height - px(40), legend_top - 2 * pitch - px(MARGIN_PX))
extent = pya.DBox(left, bottom, right, title_y + px(MARGIN_PX))

# VIEW
drawing.start_view(TEXT_COLOUR)

# Layers listed last are drawn on top.
drawing.show("macro", MACRO_COLOUR, frame=MACRO_FRAME)
drawing.show("macro label", MACRO_TEXT)
drawing.show("die", 0x000000)
drawing.show("sram line", SRAM_COLOUR)
for step in range(COLOUR_STEPS):
    drawing.show("arrival %d" % step, colour_of(step_arrival(step)))
drawing.show("level", LEVEL_COLOUR)
drawing.show("gate", GATE_COLOUR, frame=0xffffff)
drawing.show("sram", SRAM_COLOUR, frame=0x000000, width=2)
drawing.show("eco", ECO_COLOUR, frame=0x000000, width=2)
drawing.show("tick", TEXT_COLOUR)
# The text layer's own colour is the background, so that only the text, not its origin mark, is seen.
drawing.show("text", 0xffffff)

height_px = drawing.save(png_file, WIDTH_PX, extent)
print("tree_picture: %d registers, arrival %.3f to %.3f ns at slow, %d gates, %d level, %d leaf, %d SRAM branch, "
      "%d ECO buffers, %d cells of the %s trees left out, %d x %d px"
      % (len(registers), early, late, len(by_kind["gate"]), len(by_kind["level"]), len(by_kind["leaf"]),
         len(by_kind["sram_branch"]), len(by_kind["eco_buffer"]), len(cells) - len(tree_cells),
         ", ".join(other_trees) or "other", WIDTH_PX, height_px))
