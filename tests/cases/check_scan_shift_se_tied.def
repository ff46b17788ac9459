# ==============================================================================
# check_scan_shift_se_tied.def  Four short chains, one SE tied low
# ==============================================================================
# Chain 2 passes the trace, but its last flop loads D in shift mode.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - chain0_first SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - chain0_last SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - chain1_first SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - chain1_last SDFHx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - chain2_first SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - chain2_last SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - chain3_first SDFHx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - chain3_last SDFHx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( chain0_first CLK ) ( chain0_last CLK ) ( chain1_first CLK ) ( chain1_last CLK ) ( chain2_first CLK ) ( chain2_last CLK ) ( chain3_first CLK ) ( chain3_last CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_first SE ) ( chain0_last SE ) ( chain1_first SE ) ( chain1_last SE ) ( chain2_first SE ) ( chain3_first SE ) ( chain3_last SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) + USE SIGNAL ;
    - chain0_link ( chain0_first QN ) ( chain0_last SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_last QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) + USE SIGNAL ;
    - chain1_link ( chain1_first QN ) ( chain1_last SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_last QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_first SI ) + USE SIGNAL ;
    - chain2_link ( chain2_first QN ) ( chain2_last SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_last QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_first SI ) + USE SIGNAL ;
    - chain3_link ( chain3_first QN ) ( chain3_last SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_last QN ) + USE SIGNAL ;
    - tie_low_net ( tie_low L ) ( chain2_last SE ) + USE SIGNAL ;
END NETS
END DESIGN
