rtl/source_select.sv
rtl/chroma_upsampler.sv
rtl/matrix_booth_recode.sv
rtl/matrix_csa_level.sv
rtl/matrix_channel.sv
rtl/color_matrix.sv
rtl/dither.sv
rtl/word_packer.sv
tests/unit/pixel_pipe_tb.sv
