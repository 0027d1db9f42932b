# A switch's link resume ends in self-refresh when psr_request is 1, without reaching normal
s/^                                state_next = NORMAL;$/                                state_next = psr_request ? SELF_REFRESH : NORMAL;/
