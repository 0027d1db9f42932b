# Bit 8 of Vheight at 0 in the link side's copy of the main stream attributes
s/\.msa        (msa_link),/.msa        ({msa_link[191:121], 1'b0, msa_link[119:0]}),/
