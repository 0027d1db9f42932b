# Technology, cells and the SRAM at the slow and fast corners
# The SRAM has a typical view only, which serves both corners under the
# constraints' derate.

define_corners slow fast

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

read_liberty -corner slow $::env(CELL_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_CELL_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
