# deliberate bad input: every rising-edge reset scan flop of drive 1 turns into
# the falling-edge kind, so falling-edge flops stand behind rising-edge ones
s/ sky130_fd_sc_hd__sdfrtp_1 / sky130_fd_sc_hd__sdfrtn_1 /
