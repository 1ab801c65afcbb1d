# -----------------------------------------------------------------------------
# kit_changes_over.def    End of the kit_changes bad case, 7.5% resized
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN kit_changes_case ;
UNITS DISTANCES MICRONS 1000 ;
COMPONENTS 40 ;
    - u_case.g00 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_case.g01 NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_case.g02 NOR2x1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_case.g03 AOI21xp5_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_case.g04 OAI21xp5_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_case.g05 BUFx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_case.g06 AND2x2_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - u_case.g07 NOR2xp67_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - u_case.g08 INVx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - u_case.g09 NAND2xp5_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - u_case.g10 NOR2x1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_case.g11 AOI21xp5_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - u_case.g12 OAI21x1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - u_case.g13 BUFx2_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - u_case.g14 AND2x2_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - u_case.g15 OR2x2_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
    - u_case.g16 INVx1_ASAP7_75t_R + PLACED ( 6480 270 ) N ;
    - u_case.g17 NAND2xp5_ASAP7_75t_R + PLACED ( 7560 270 ) N ;
    - u_case.g18 NOR2x1_ASAP7_75t_R + PLACED ( 8640 270 ) N ;
    - u_case.g19 AOI21xp5_ASAP7_75t_R + PLACED ( 9720 270 ) N ;
    - u_case.g20 OAI21xp5_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_case.g21 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_case.g22 AND2x2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_case.g23 OR2x2_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - u_case.g24 INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - u_case.g25 NAND2x1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - u_case.g26 NOR2x1_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
    - u_case.g27 AOI21xp5_ASAP7_75t_R + PLACED ( 7560 540 ) N ;
    - u_case.g28 OAI21xp5_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - u_case.g29 BUFx2_ASAP7_75t_R + PLACED ( 9720 540 ) N ;
    - u_case.g30 AND2x2_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - u_case.g31 OR2x2_ASAP7_75t_R + PLACED ( 1080 810 ) N ;
    - u_case.g32 INVx1_ASAP7_75t_R + PLACED ( 2160 810 ) N ;
    - u_case.g33 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
    - u_case.g34 NOR2x1_ASAP7_75t_R + PLACED ( 4320 810 ) N ;
    - u_case.g35 AOI21xp5_ASAP7_75t_R + PLACED ( 5400 810 ) N ;
    - u_case.g36 OAI21xp5_ASAP7_75t_R + PLACED ( 6480 810 ) N ;
    - u_case.g37 BUFx2_ASAP7_75t_R + PLACED ( 7560 810 ) N ;
    - u_case.g38 AND2x2_ASAP7_75t_R + PLACED ( 8640 810 ) N ;
    - u_case.g39 OR2x2_ASAP7_75t_R + PLACED ( 9720 810 ) N ;
END COMPONENTS
END DESIGN
