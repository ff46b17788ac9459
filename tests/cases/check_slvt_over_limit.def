# ==============================================================================
# check_slvt_over_limit.def  Placed bank cells with 44% SLVT
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 1080 ) N ;
    - u_storage.way0_low fakeram7_64x256 + FIXED ( 2000 2000 ) N ;
    - u_lookup.stage_q_0 SDFHx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - u_lookup.stage_q_1 SDFHx1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - _101_ AO21x1_ASAP7_75t_SL + PLACED ( 3456 1080 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3888 1080 ) N ;
    - _103_ INVx1_ASAP7_75t_SL
      + PLACED ( 4320 1080 ) N ;
    - _104_ BUFx2_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - _105_ XOR2xp5_ASAP7_75t_R + PLACED ( 4968 1350 ) FS ;
    - _106_ AND2x2_ASAP7_75t_SL + PLACED ( 5400 1350 ) FS ;
    - _107_ OA21x2_ASAP7_75t_R + PLACED ( 5832 1350 ) FS ;
END COMPONENTS
END DESIGN
