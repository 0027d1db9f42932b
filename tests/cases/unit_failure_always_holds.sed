# A failed switch holds the panel even when a return was asked for before the switch
s/hold <= !return_kept;/hold <= 1'b1;/
