# A link reset in self-refresh starts link resume, as it does in normal
s/^                end else if (resume_ready) begin$/                end else if (resume_ready || link_in_reset) begin/
