# A link reset in self-refresh starts link resume, as it does in normal
s/^                end else if (!psr_request \&\& !hold) begin$/                end else if ((!psr_request \&\& !hold) || link_in_reset) begin/
