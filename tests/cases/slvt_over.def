VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 16 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 900 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 900 270 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 1200 0 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_SL + PLACED ( 200 0 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_SL + PLACED ( 200 270 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 400 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 400 270 ) FS ;
    - u_nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 600 0 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 600 270 ) FS ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 200 540 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 200 810 ) FS ;
END COMPONENTS
END DESIGN
