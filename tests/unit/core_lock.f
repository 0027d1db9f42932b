rtl/panel_timing.sv
rtl/phase_compare.sv
rtl/phase_lock.sv
tests/unit/core_lock_tb.sv
