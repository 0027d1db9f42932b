# Takes every island character with no TERC4 code on channels 1 and 2 as guard band, so a packet whose first character has none there ends its island uncounted
s/^        assign guard_next\[lane\] = (|is_guard) | trailing_guard\[lane\];$/        assign guard_next[lane] = (|is_guard) | ((kind[1][lane] != KIND_TERC4) \& (kind[2][lane] != KIND_TERC4));/
