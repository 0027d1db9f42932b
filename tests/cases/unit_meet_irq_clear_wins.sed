# A clear of an IRQ_STATUS bit wins over its event in the same cycle
s/irq_status <= (irq_status & ~irq_clear) | irq_set;/irq_status <= (irq_status | irq_set) \& ~irq_clear;/
