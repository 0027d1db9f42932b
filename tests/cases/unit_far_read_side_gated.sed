# The read side synchronizes the write side's reset on its own gated clock
/^    far_reset_sync u_rd_far (/,/);/s/(rd_ungated_clk)/(rd_clk)/
