# The link reset leaves the encoder stage's valid flag and run tag as they were
/^            code_valid <= 1'b0;$/d
/^            code_tag <= 2'd0;$/d
