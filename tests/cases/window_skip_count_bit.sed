# Inverts bit 2 of the skipped-group count before each increment, so a closed line is measured with the wrong length
s/^                skip_groups <= skip_groups + 12'd1;$/                skip_groups <= (skip_groups ^ 12'h004) + 12'd1;/
