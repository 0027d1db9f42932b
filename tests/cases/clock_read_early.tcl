# Faulty trees for the clock check: every SRAM read clock taken from the
# clock pin, ahead of its capture registers, and the pipe gate's enable flop
# clocked with the leaves instead of with its gate

set case_block [ord::get_db_block]
set case_root [[$case_block findBTerm core_clk] getNet]
foreach sram [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
    set pin [[sta::sta_to_db_inst $sram] findITerm clk1]
    $pin disconnect
    $pin connect $case_root
}

set case_flop [sta::sta_to_db_inst [lindex [get_cells u_gate_pipe.enable_q*] 0]]
set case_leaf [[[sta::sta_to_db_inst [lindex [get_cells -filter "ref_name =~ *__sdfxtp_*" u_matrix.*] 0]] findITerm CLK] getNet]
set case_pin [$case_flop findITerm CLK]
$case_pin disconnect
$case_pin connect $case_leaf
