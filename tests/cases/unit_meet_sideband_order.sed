# Input 1 wins over the sideband for IRQ_ENABLE
s/            if (enable_write\[0\]) begin/            if (enable_write[0] \&\& !enable_write[2]) begin/
