# The write side synchronizes the read side's reset on its own gated clock
/^    far_reset_sync u_wr_far (/,/);/s/(wr_ungated_clk)/(wr_clk)/
