# In one cycle the sideband's commit counts as later than input 0's
/            if (commit\[1\]) begin/{n;s/input0_after_sideband <= 1'b1;/input0_after_sideband <= !commit[0];/}
