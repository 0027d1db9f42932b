rtl/psr_sequencer.sv
tests/unit/ctrl_sequencer_tb.sv
