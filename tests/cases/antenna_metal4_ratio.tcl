read_db $::env(INPUT)
set rule [[[ord::get_db_tech] findLayer Metal4] getDefaultAntennaRule]
$rule setCAR $::env(RATIO)
if {[info exists ::env(DIFF_RATIO)]} { $rule setDiffCAR $::env(DIFF_RATIO) }
puts "antenna_metal4_ratio: [check_antennas] nets over the ratio"
write_db $::env(OUTPUT)
