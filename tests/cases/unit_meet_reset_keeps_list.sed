# A receive reset of input 0 leaves its list
s/ || (source_in_reset\[0\] && !committed\[1\])//
