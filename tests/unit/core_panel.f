rtl/panel_timing.sv
tests/unit/core_panel_tb.sv
