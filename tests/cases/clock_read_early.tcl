# Faulty trees for the clock check: every SRAM read clock taken from the
# clock pin, ahead of its capture registers

set case_block [ord::get_db_block]
set case_root [[$case_block findBTerm core_clk] getNet]
foreach sram [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
    set pin [[sta::sta_to_db_inst $sram] findITerm clk1]
    $pin disconnect
    $pin connect $case_root
}
