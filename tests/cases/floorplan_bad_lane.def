# ==============================================================================
# floorplan_bad_lane.def
# Lane placement that breaks the floorplan targets
# ==============================================================================

# The rate memory faces the die edge and a row runs into its keep-out, a
# port stands on the outer edge, a supply pin is on Metal5 and a port on
# TopMetal1, the DOUT registers lie far from their pins, the cells are far
# too few and no chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sched_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1450080 343980 ) ;
ROW ROW_0 CoreSite 960 120960 N DO 2500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 150000 FS DO 2095 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_backlog_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 17360 203230 ) N ;
    - u_credit_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 730160 203230 ) N ;
    - u_rate_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1016580 3780 ) N ;
    - u_rate_ram.rdata[0]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 100000 150000 ) N ;
    - u_backlog_ram.a_rdata[0]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 300000 180000 ) N ;
    - cfg_valid_register sg13g2_dfrbpq_1 + PLACED ( 20000 10000 ) N ;
    - req_valid_register sg13g2_dfrbpq_1 + PLACED ( 800000 300000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1000 -160000 ) ( 1000 160000 )
        + FIXED ( 500000 170000 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 20160 360 ) N ;
    - req_valid + NET req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 800160 343620 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -800 -800 ) ( 800 800 )
        + PLACED ( 400000 800 ) N ;
END PINS
NETS 5 ;
    - cfg_valid ( PIN cfg_valid ) ( cfg_valid_register D ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( req_valid_register Q ) + USE SIGNAL ;
    - rpt_valid ( PIN rpt_valid ) + USE SIGNAL ;
    - rate_dout0 ( u_rate_ram.u_macro A_DOUT[0] ) ( u_rate_ram.rdata[0]$_DFF_P_ D ) + USE SIGNAL ;
    - backlog_dout0 ( u_backlog_ram.u_macro A_DOUT[0] ) ( u_backlog_ram.a_rdata[0]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
