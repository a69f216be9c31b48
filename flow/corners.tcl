# CORNERS
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIBERTY)
read_liberty -corner slow $::env(SRAM_SLOW_LIBERTY)
read_liberty -corner fast $::env(FAST_LIBERTY)
read_liberty -corner fast $::env(SRAM_FAST_LIBERTY)
