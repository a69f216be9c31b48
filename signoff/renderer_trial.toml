include = "signoff/renderer.limits.toml"
design = "$trial/design.json"
patience = 4

# The trial's folder. The bench check of the trial change runs on a mutant copy with
# -D trial=build/trial-mutant (make trial-mutant).
[vars]
trial = "build/trial"

# The metal-only ECO trial: the patched copy of the sources under build/trial/src, synthesized
# alone, and the change made on the released layout with spare cells and metal.
[files]
synth = "build/trial/flow/synth.v"
odb = "build/trial/flow/final.odb"
gds = "build/trial/flow/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "a metal-only change: spare cells are reconnected and routed, and no cell is added, removed, moved or resized"

[decks]
extra_rules = false

# CORNERS
# The installed kit's cell Liberty (revision 0.1.4), the files that the Makefile and the cell list read.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# SYNTHESIS
# The layout netlist has no flop of its own for these RTL registers, as in release 1.2. The Booth
# signs and row-2 bit 7 merge into flops with the same next state, whose instances pair with other
# RTL registers, and the other product bits are constant. What they feed rests on random runs.
[[retimed]]
registers = [
  "u_color_mapper.g_channel[0].u_interpolator.booth_negative[0]",
  "u_color_mapper.g_channel[0].u_interpolator.booth_negative[6]",
  "u_color_mapper.g_channel[0].u_interpolator.booth_negative[12]",
  "u_color_mapper.g_channel[1].u_interpolator.s8_rows[47]",
  "u_color_mapper.g_channel[2].u_interpolator.s8_rows[47]"
]
reason = "merged by synthesis: the digit-0 Booth signs into s7_booth_two, and row-2 bit 7 of the G and B products into R's"

[[retimed]]
registers = [
  "u_color_mapper.g_channel[*].u_interpolator.s8_rows[1]",
  "u_color_mapper.g_channel[*].u_interpolator.s8_rows[2]",
  "u_color_mapper.g_channel[*].u_interpolator.s8_rows[3]",
  "u_color_mapper.g_channel[*].u_interpolator.s8_rows[4]",
  "u_color_mapper.g_channel[*].u_interpolator.s8_rows[51]"
]
reason = "constant in every state, so synthesis leaves no flop for them"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.front_req_reg", "u_reg_bridge.bridge_ack_reg"]
reason = "request and acknowledge levels of the four-phase register port, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reg_front.u_core_reset_sync.first_stage_reg"]
reason = "the core reset enters the reg_clk side through a two-flop synchronizer as a synchronous clear of its handshake"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_bridge.u_port_reset_sync.first_stage_reg"]
reason = "the register-port reset enters the core through a two-flop synchronizer as a synchronous clear of its handshake"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.first_stage_reg", "u_port_reset.second_stage_reg"]
reason = "register-port reset synchronizer, asynchronous assertion and release after two reg_clk edges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage_reg", "u_core_reset.second_stage_reg"]
reason = "core reset synchronizer, asynchronous assertion and release after two clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.front_write_reg", "u_reg_front.front_addr[*]_reg", "u_reg_front.front_wdata[*]_reg"]
to = ["u_reg_bridge.access_write_reg", "u_reg_bridge.access_addr[*]_reg", "u_reg_bridge.access_wdata[*]_reg"]
reason = "held request words, stable while the request is high and loaded in the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bridge_rdata[*]_reg"]
to = ["u_reg_front.reg_rdata[*]_reg"]
reason = "held read data, stable while the acknowledge is high and loaded on the reg_clk side when the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reg_front.reg_ack_reg"]
reason = "reg_ack's output flop samples the raw core reset so that reg_ack falls at the first reg_clk edge of a core reset and cannot rise before the synchronizer has seen it; only the host reads this flop"
