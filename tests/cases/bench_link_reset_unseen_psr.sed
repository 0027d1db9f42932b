# A link reset in self-refresh raises no link reset event
s/^    assign link_reset_event = link_in_reset && !link_in_reset_seen;$/    assign link_reset_event = link_in_reset \&\& !link_in_reset_seen \&\& (state != SELF_REFRESH);/
