rtl/matrix_booth_recode.sv
rtl/matrix_csa_level.sv
rtl/matrix_channel.sv
rtl/color_matrix.sv
tests/unit/pixel_pipe_matrix_tb.sv
