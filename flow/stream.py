import os
import sys

import klayout.db as db

# VARIABLES FROM THE COMMAND LINE
def_file = os.path.abspath(globals()["def_file"])
gds_file = os.path.abspath(globals()["gds_file"])
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef_files = [
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/libs.ref/sg13g2_sram/lef/{sram}.lef",
]
cell_gds = [
    f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/libs.ref/sg13g2_sram/gds/{sram}.gds",
]

# DEF WITH THE KIT'S LAYER MAP
# LEF paths are absolute, so vias defined in the technology LEF are found wherever the DEF lies.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
macros = []
for path in cell_gds:
    macro = db.Layout()
    macro.read(path)
    macros.append(macro)
config.macro_layouts = macros
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CHECKS
# Every master must come from the cell GDS, and the routing must keep its vias.
missing = [cell.name for cell in layout.each_cell()
           if cell.name != top.name and cell.is_empty() and cell.name.startswith(("sg13g2_", sram))]
missing = [name for name in missing if not name.startswith(f"{sram}_BITKIT")]
if missing:
    sys.exit(f"stream: FAIL, no layout for {len(missing)} cells, e.g. {missing[:5]}")

def routed_shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return 0
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells("sg13g2_*")
    shapes.unselect_cells(f"{sram}*")
    return sum(1 for _ in shapes)


counts = {name: routed_shapes(number, 0)
          for name, number in (("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125))}
print("stream: via shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()))
for name in ("Via1", "Via2", "Via3", "Via4"):
    if counts[name] == 0:
        sys.exit(f"stream: FAIL, no {name} shapes in the layout")

pins = {}
for name, number in (("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    index = layout.find_layer(number, 2)
    pins[name] = 0 if index is None else top.shapes(index).size()
print("stream: top-level pin shapes " + ", ".join(f"{name} {count}" for name, count in pins.items()))
if sum(pins.values()) == 0:
    sys.exit("stream: FAIL, no pin shapes on the pin datatype")

top_metal2 = routed_shapes(134, 0) + routed_shapes(134, 2)
print(f"stream: TopMetal2 shapes {top_metal2}")

layout.write(gds_file)
print(f"stream: wrote {gds_file}")
