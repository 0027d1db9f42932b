# Only a switch request ends the hold after a failed switch, also when a return was waiting as the switch started
s/end else if (switch_request || psr_request) begin/end else if (switch_request) begin/
s/hold <= !return_kept;/hold <= 1'b1;/
