VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 20000 ) ;
COMPONENTS 6 ;
    - first sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1000 2720 ) N ;
    - second sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20000 2720 ) N ;
    - logic sky130_fd_sc_hd__nand2_1 + PLACED ( 15000 2720 ) N ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 1000 5440 ) FS ;
    - hold2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 6000 5440 ) FS ;
    - fill1 sky130_fd_sc_hd__fill_8 + PLACED ( 30000 2720 ) N ;
END COMPONENTS
END DESIGN
