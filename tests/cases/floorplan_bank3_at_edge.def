VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kalij_bridge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3892000 2780000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 8416 BY 1 STEP 460 0 ;
ROW ROW_1013 unithd 10120 2766240 FS DO 8416 BY 1 STEP 460 0 ;
COMPONENTS 13 ;
    - u_fifo.g_bank\[3\].g_col\[0\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1200000 2352580 ) FS ;
    - u_fifo.g_bank\[3\].g_col\[1\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1943100 2352580 ) FS ;
    - u_fifo.g_bank\[3\].g_col\[2\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2686200 2352580 ) FS ;
    - u_fifo.g_bank\[2\].g_col\[0\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1200000 1806040 ) N ;
    - u_fifo.g_bank\[2\].g_col\[1\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1943100 1806040 ) N ;
    - u_fifo.g_bank\[2\].g_col\[2\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2686200 1806040 ) N ;
    - u_fifo.g_bank\[1\].g_col\[0\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1200000 1319500 ) N ;
    - u_fifo.g_bank\[1\].g_col\[1\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1943100 1319500 ) N ;
    - u_fifo.g_bank\[1\].g_col\[2\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2686200 1319500 ) N ;
    - u_fifo.g_bank\[0\].g_col\[0\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1200000 772960 ) N ;
    - u_fifo.g_bank\[0\].g_col\[1\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1943100 772960 ) N ;
    - u_fifo.g_bank\[0\].g_col\[2\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2686200 772960 ) N ;
    - u_panel.line\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 3500000 1000000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 1946000 0 ) N ;
    - hdmi0_ch0_data[0] + NET hdmi0_ch0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -500 ) ( 140 500 )
        + PLACED ( 0 1000000 ) N ;
    - hdmi0_ch0_data[1] + NET hdmi0_ch0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -500 ) ( 140 500 )
        + PLACED ( 0 1008000 ) N ;
    - edp_lane0_data[0] + NET edp_lane0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -500 ) ( 140 500 )
        + PLACED ( 3892000 1200000 ) N ;
    - sb_irq + NET sb_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 300000 2780000 ) N ;
    - hdmi1_ch0_data[0] + NET hdmi1_ch0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + PLACED ( 500000 2780000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 10880 ) ( 3881880 10880 )
      NEW met4 1600 + SHAPE STRIPE ( 23690 10880 ) ( 23690 2769120 )
      NEW met5 1600 + SHAPE STRIPE ( 0 24480 ) ( 3892000 24480 ) ;
END SPECIALNETS
END DESIGN
