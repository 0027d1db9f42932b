# Technology, cells and the SRAM

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
