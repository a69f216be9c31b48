yosys -import

set top $::env(TOP)
set out $::env(FLOW_DIR)
set liberty $::env(SLOW_LIBERTY)

# LIBRARIES
# The kit's cells and the SRAM stand as black boxes while the RTL is elaborated.
read_liberty -lib $liberty
read_liberty -lib $::env(SRAM_SLOW_LIBERTY)

set dont_use {}
set handle [open $::env(CELLS_DIR)/dont_use.txt]
foreach cell [split [read $handle] "\n"] {
    if {$cell ne ""} { lappend dont_use -dont_use $cell }
}
close $handle

# ELABORATION
read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# KEPT REGISTERS
# A corner-111 select has the next state of the mirrored corner-000 select, and the lowest colour
# bits equal those of the colour terms. Merged, each pair leaves one RTL register that the rtl
# check cannot pair, and all that reads it rests on random runs. Keep them apart until mapping.
yosys proc
setattr -set keep 1 w:s6_vertex_select w:s3_upper_color %u w:s3_upper_light %u w:s3_upper_heavy %u %ci1 t:\$aldff t:\$adff %u t:\$dff %u %i

# HIERARCHY
# Units keep their boundary: each one is registered at its ports, so flattening them buys no
# logic depth, and ABC then maps one unit at a time. The SRAM wrappers keep the macro names
# that the floorplan places. Helpers below a unit (carry-save levels, interpolators, address
# generation, synchronizers, clock gate wrappers) are flattened into it so that ABC can
# restructure the datapath across them.
set units [split [string trim [tee -q -s result.string select -list-mod $top/* %M]] "\n"]
foreach module $units {
    setattr -mod -set keep_hierarchy 1 $module
}
setattr -mod -set keep_hierarchy 1 renderer_sram*

# GENERIC SYNTHESIS
# Adders map to Kogge-Stone prefix trees. With the default ripple carry, the gain filter's
# divider step came out 2.8 ns over the core period at the slow corner before placement.
# State machines keep their encoding, so that every RTL register has a partner in the netlist.
synth -top $top -flatten -nofsm -run :fine
synth -top $top -nofsm -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# GENERIC GATES
# Synth's own ABC pass maps to generic gates for area, and in the gain filter and the regenerator's
# node datapath it turned the prefix adders into ripple chains of over 40 gates (ambient filter,
# node products), which the Liberty mapping below kept and the approved list has no faster size
# for. Those cells, the node datapath's found by their source file, go to the Liberty mapping
# straight from the prefix trees. Every other cell keeps the pass, because it saves area there and
# the fixed outline leaves 0.4 points of utilization (14% more cells without it everywhere).
select -set arithmetic renderer_gain_filter* renderer_regenerator*/a:src=*renderer_node_datapath.sv* %u
abc @arithmetic %n
opt -fast

# Constant bits of the kept flops still go.
setattr -unset keep t:*DFF*
opt_dff
opt_clean

# REGISTER NAMES
# Each flop takes the name of the bit it drives, so that equivalence matches it with the RTL.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*_ t:\$_*SR*_
opt_clean -purge

# MAPPING
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle

# ABC maps for delay without its buffering pass. The buffers left in the netlist (those that
# insbuf puts on feed-through ports) come out at the floorplan, where repair_design sizes the
# nets by location.
set script $out/abc.script
set handle [open $script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle
abc -liberty $liberty {*}$dont_use -constr $constraints -script $script -D $::env(CLOCK_PERIOD_PS)

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_2 A X
check -assert -mapped

# REPORTS AND NETLIST
tee -o $out/synth_stat.txt stat -top $top -liberty $liberty -liberty $::env(SRAM_SLOW_LIBERTY)
tee -q -o $out/synth_stat.json stat -json -top $top -liberty $liberty -liberty $::env(SRAM_SLOW_LIBERTY)
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
