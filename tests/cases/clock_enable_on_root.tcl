# Faulty tree for the clock check: the pipe gate's enable flop clocked
# straight from its gate's clock net at the root, without its delay line

set case_gate [sta::sta_to_db_inst [get_cells u_gate_pipe.u_gate.u_cell]]
set case_flop [sta::sta_to_db_inst [lindex [get_cells u_gate_pipe.enable_q*] 0]]
set case_pin [$case_flop findITerm CLK]
$case_pin disconnect
$case_pin connect [[$case_gate findITerm CLK] getNet]
