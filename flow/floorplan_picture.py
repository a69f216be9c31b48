import os
import re
import sys

import pya

# Put the script's folder on the module path, since klayout -r leaves it off, and write no
# bytecode cache, so that a run leaves nothing in flow/.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
import picture_tools

# Floorplan picture of the final DEF, units by colour:
# klayout -zz -r flow/floorplan_picture.py -rd def_file=... -rd lef_files="..." -rd png_file=...
WIDTH_PX = 1000
PIN_DEPTH_UM = 22.0
PIN_WIDTH_UM = 8.0
SPARE_MARGIN_UM = 5.0
SPARE_LINE_UM = 4.0
DIE_LINE_UM = 2.0
LABEL_UM = 46.0
TITLE_PX = 8
LEGEND_PX = 11
CHAR_PX = 8

# Units in data-flow order, then the register port and the side paths.
UNIT_COLOURS = [
    ("u_pixel_input", 0xd62728),
    ("u_compositor", 0xff7f0e),
    ("u_color_mapper", 0x2ca02c),
    ("u_dither", 0xf2d000),
    ("u_output_fifo", 0x17becf),
    ("u_power_estimator", 0x8c564b),
    ("u_gain_filter", 0xe377c2),
    ("u_regenerator", 0x9467bd),
    ("u_registers", 0x1f5fb4),
    ("u_reg_bridge", 0x0b1f5c),
    ("u_reg_front", 0x7fb3e8),
]
EXTRA_UNIT_COLOURS = [0x6b8e23, 0xb8860b, 0x800000, 0x4b0082, 0x008080, 0xff1493]
OTHER_COLOUR = 0xb4b4b4
MACRO_COLOUR = 0xdfe6ee
SPARE_COLOUR = 0x000000
TEXT_COLOUR = 0x000000

# Units this small cannot be seen at the die's scale and go with the top-level cells.
MIN_UNIT_CELLS = 50

PIN_GROUPS = [
    ("in", "in_* pixel input", 0xc00000),
    ("out", "out_* pixel output", 0x007a00),
    ("sensor", "sensor_* ambient, temperature", 0xd000d0),
    ("reg", "reg_* register port", 0x0000c0),
    ("scan", "scan_*, test_mode", 0x8a6d00),
    ("clock", "clk, reg_clk, rst_n, reg_rst_n", 0x000000),
    ("other", "other pins", 0x707070),
]


def pin_group(name):
    if name in ("clk", "reg_clk", "rst_n", "reg_rst_n"):
        return "clock"
    if name.startswith("scan_") or name == "test_mode":
        return "scan"
    for prefix in ("in", "out", "sensor", "reg"):
        if name.startswith(prefix + "_"):
            return prefix
    return "other"


# CELL SIZES
sizes, macro_classes, _ = picture_tools.read_cells("floorplan_picture", lef_files)

# DEF SECTIONS
# Only the die, the components and the pins are read.
components = []
pins = []


def read_components(handle):
    for tokens in picture_tools.statements(handle, "COMPONENTS"):
        if tokens[0] != "-":
            continue
        name, master = tokens[1], tokens[2]
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED"):
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                components.append((name, master, x, y, tokens[index + 5]))
                break


def read_pins(handle):
    for tokens in picture_tools.statements(handle, "PINS"):
        if tokens[0] != "-" or "POWER" in tokens or "GROUND" in tokens:
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED"):
                pins.append((tokens[1], int(tokens[index + 2]), int(tokens[index + 3])))
                break


design, units_per_um, die = picture_tools.read_def("floorplan_picture", def_file,
                                                   {"COMPONENTS": read_components, "PINS": read_pins})
if not components or not pins:
    raise RuntimeError("floorplan_picture: no placed components or pins in " + def_file)
die_x0, die_y0, die_x1, die_y1 = die
um = units_per_um

# LAYOUT
drawing = picture_tools.Drawing("floorplan", um)


# CELLS BY UNIT
def unit_of(name):
    match = re.match(r"((?:[^/\\]|\\.)*)/", name)
    return match.group(1) if match and match.group(1).startswith("u_") else None


cell_counts = {}
macros = []
spare_boxes = {}
placed_cells = []
for name, master, x, y, orient in components:
    if master not in sizes:
        raise RuntimeError("floorplan_picture: no size for %s (%s)" % (master, name))
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cell_box = (x, y, x + width * um, y + height * um)
    if macro_classes.get(master) == "BLOCK":
        macros.append((name, cell_box))
        continue
    spare = re.match(r"spare_([^_]+)_", name)
    if spare:
        spare_boxes.setdefault(spare.group(1), []).append(cell_box)
    unit = unit_of(name)
    placed_cells.append((unit, cell_box))
    cell_counts[unit] = cell_counts.get(unit, 0) + 1

colours = dict(UNIT_COLOURS)
extra_colours = list(EXTRA_UNIT_COLOURS)
legend_units = [unit for unit, _ in UNIT_COLOURS if cell_counts.get(unit, 0) >= MIN_UNIT_CELLS]
for unit in sorted(unit for unit in cell_counts if unit and unit not in colours):
    if cell_counts[unit] >= MIN_UNIT_CELLS:
        if not extra_colours:
            raise RuntimeError("floorplan_picture: no colour left for " + unit)
        colours[unit] = extra_colours.pop(0)
        legend_units.append(unit)
other_count = 0
for unit, cell_box in placed_cells:
    if unit in legend_units:
        drawing.box("unit " + unit, *cell_box)
    else:
        drawing.box("other", *cell_box)
        other_count += 1
if not legend_units:
    raise RuntimeError("floorplan_picture: no unit cells in " + def_file)

# MACROS
if not macros:
    raise RuntimeError("floorplan_picture: no macro in " + def_file)
for name, (x0, y0, x1, y1) in macros:
    drawing.box("macro", x0, y0, x1, y1)
    label = picture_tools.macro_label("floorplan_picture", name)
    drawing.big_text("macro label", label, (x0 + x1) / 2, (y0 + y1) / 2, LABEL_UM)

# SPARE CLUSTERS
if not spare_boxes:
    raise RuntimeError("floorplan_picture: no spare_* cell in " + def_file)
margin = SPARE_MARGIN_UM * um
for boxes in spare_boxes.values():
    drawing.ring("spare", min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
                 max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin, SPARE_LINE_UM * um)

# PINS
# Each pin is drawn as a short bar outside the die edge nearest to it, so a bus reads as one bar.
depth = PIN_DEPTH_UM * um
half = PIN_WIDTH_UM * um / 2
pin_counts = {}
for name, x, y in pins:
    group = pin_group(name)
    pin_counts[group] = pin_counts.get(group, 0) + 1
    edge = min((x - die_x0, "west"), (die_x1 - x, "east"), (y - die_y0, "south"), (die_y1 - y, "north"))[1]
    if edge == "west":
        drawing.box("pin " + group, die_x0 - depth, y - half, die_x0, y + half)
    elif edge == "east":
        drawing.box("pin " + group, die_x1, y - half, die_x1 + depth, y + half)
    elif edge == "south":
        drawing.box("pin " + group, x - half, die_y0 - depth, x + half, die_y0)
    else:
        drawing.box("pin " + group, x - half, die_y1, x + half, die_y1 + depth)
drawing.ring("die", die_x0, die_y0, die_x1, die_y1, DIE_LINE_UM * um)

# TITLE
gap = 2 * depth
left = die_x0 - gap
right = die_x1 + gap
um_per_px = (right - left) / um / WIDTH_PX
title_y = die_y1 + gap + TITLE_PX * um_per_px * um
title = "%s floorplan, die %.0f x %.0f um" % (design, (die_x1 - die_x0) / um, (die_y1 - die_y0) / um)
drawing.small_text(title, die_x0, title_y)

# LEGEND
# Units in two columns under the die, then the macros and spares, then the pins.
unit_entries = [("unit " + unit, "%s  %d" % (unit, cell_counts[unit])) for unit in legend_units]
unit_entries.append(("other", "clock tree, top level  %d" % other_count))
half_units = (len(unit_entries) + 1) // 2
columns = [
    unit_entries[:half_units],
    unit_entries[half_units:],
    [("macro", "SRAM L0..L7, G0, G1"), ("spare", "spare clusters  %d" % len(spare_boxes))],
    [("pin " + group, label) for group, label, _ in PIN_GROUPS if group in pin_counts],
]
swatch = LEGEND_PX * um_per_px * um
pitch = swatch * 1.7
char = CHAR_PX * um_per_px * um
widths = [swatch * 2.2 + max(len(label) for _, label in column) * char for column in columns]
spacing = (die_x1 - die_x0 - sum(widths)) / (len(columns) - 1)
if spacing < swatch:
    raise RuntimeError("floorplan_picture: legend wider than the die")
legend_y = die_y0 - gap - swatch
x = die_x0
for column, width in zip(columns, widths):
    for row, (name, label) in enumerate(column):
        y = legend_y - row * pitch
        if name == "spare":
            drawing.ring(name, x, y, x + swatch * 1.6, y + swatch, SPARE_LINE_UM * um)
        else:
            drawing.box(name, x, y, x + swatch * 1.6, y + swatch)
        drawing.small_text(label, x + swatch * 2.2, y + swatch / 2)
    x += width + spacing
bottom = legend_y - (max(len(column) for column in columns) - 1) * pitch - gap
extent = pya.DBox(left / um, bottom / um, right / um, (title_y + gap) / um)

# VIEW
drawing.start_view(TEXT_COLOUR)

# Layers listed last are drawn on top.
drawing.show("die", 0x000000)
drawing.show("other", OTHER_COLOUR)
for unit in legend_units:
    drawing.show("unit " + unit, colours[unit])
drawing.show("macro", MACRO_COLOUR, frame=0x405060)
drawing.show("spare", SPARE_COLOUR)
for group, _, colour in PIN_GROUPS:
    drawing.show("pin " + group, colour)
drawing.show("macro label", TEXT_COLOUR)
# The text layer's own colour is the background, so that only the text, not its origin mark, is seen.
drawing.show("text", 0xffffff)

height_px = drawing.save(png_file, WIDTH_PX, extent)
print("floorplan_picture: %d unit cells, %d other cells, %d macros, %d spare clusters, %d pins, %d x %d px"
      % (len(placed_cells) - other_count, other_count, len(macros), len(spare_boxes), len(pins),
         WIDTH_PX, height_px))
