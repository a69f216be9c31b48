import os
import re
import shutil
import subprocess

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# Read_liberty leaves out the clock gates, so they are modelled here: a latch open while the
# clock is low, and an AND. Liberty flops become nonblocking always blocks, so a clock tree of
# zero-delay buffers can't let a register see its neighbour's new value in the same edge.
CLOCK_GATES = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(CLK or GATE) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def need(tool):
    if shutil.which(tool) is None:
        raise SystemExit(f"{tool} is not installed")


def cell_models(workdir):
    """Verilog models of the kit's cells, from its Liberty; returns the file list."""
    need("yosys")
    cells = os.path.join(workdir, "cells.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; "
                             f"write_verilog -noattr {cells}"], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(cells):
        raise SystemExit("yosys could not write cell models:\n" + result.stderr[-2000:])
    gates = os.path.join(workdir, "clock_gates.v")
    with open(gates, "w") as handle:
        handle.write(CLOCK_GATES)
    for path in SRAM_MODELS:
        if not os.path.isfile(path):
            raise SystemExit(f"no SRAM model at {path}")
    return [cells, gates] + SRAM_MODELS


def top_ports(netlist, top):
    """Port names of the top module, read from its header and declarations."""
    with open(netlist, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"no module {top} in {netlist}")
    ports = {}
    for direction, width, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", match.group(2)):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def simulate(files, top, workdir, timeout):
    need("iverilog")
    need("vvp")
    binary = os.path.join(workdir, "bench.vvp")
    result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", top] + files,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("iverilog failed:\n" + (result.stdout + result.stderr)[-3000:])
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=timeout, cwd=workdir)
    if result.returncode != 0:
        raise SystemExit("vvp failed:\n" + (result.stdout + result.stderr)[-3000:])
    return result.stdout
