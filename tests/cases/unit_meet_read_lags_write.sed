# A read of IRQ_ENABLE answers from a copy two cycles behind the register
s/ADDR_IRQ_ENABLE\[5:0\]: read_data = {24'd0, irq_enable};/ADDR_IRQ_ENABLE[5:0]: read_data = {24'd0, irq_enable_late[1]};/
/^    assign irq = /i\
    logic [7:0] irq_enable_late [2];\
\
    always_ff @(posedge clk) begin\
        irq_enable_late[0] <= irq_enable;\
        irq_enable_late[1] <= irq_enable_late[0];\
    end\

