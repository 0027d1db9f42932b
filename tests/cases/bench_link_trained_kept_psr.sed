# STATUS link trained stays set through a link reset in self-refresh
s/^            if (link_in_reset) begin$/            if (link_in_reset \&\& (state != SELF_REFRESH)) begin/
