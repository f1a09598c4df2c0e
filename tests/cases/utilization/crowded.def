VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 11340 FS DO 41 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5280 15120 N DO 41 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5280 18900 FS DO 41 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - g_eng\[0\].u_eng.backoff\[0\]$_DFF_PN0_ sg13g2_dfrbp_1 ;
    - g_eng\[0\].u_eng.backoff\[1\]$_DFF_PN0_ sg13g2_dfrbp_1 ;
    - g_eng\[1\].u_eng.backoff\[0\]$_DFF_PN0_ sg13g2_dfrbp_1 ;
    - g_eng\[1\].u_eng.backoff\[1\]$_DFF_PN0_ sg13g2_dfrbp_1 ;
    - u_slot.count\[0\]$_DFF_PN0_ sg13g2_dfrbp_1 ;
    - u_slot.count\[1\]$_DFF_PN0_ sg13g2_dfrbp_1 ;
    - u_slot.u_gate.u_icg sg13g2_slgcp_1 ;
    - u_trunk sg13g2_buf_4 ;
END COMPONENTS
PINS 16 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - count_enable + NET count_enable + DIRECTION INPUT + USE SIGNAL ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL ;
    - d[2] + NET d[2] + DIRECTION INPUT + USE SIGNAL ;
    - d[3] + NET d[3] + DIRECTION INPUT + USE SIGNAL ;
    - d[4] + NET d[4] + DIRECTION INPUT + USE SIGNAL ;
    - d[5] + NET d[5] + DIRECTION INPUT + USE SIGNAL ;
    - q[0] + NET q[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[1] + NET q[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[2] + NET q[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[3] + NET q[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[4] + NET q[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[5] + NET q[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - core_clk ( PIN core_clk ) ( u_trunk A ) ( g_eng\[1\].u_eng.backoff\[1\]$_DFF_PN0_ CLK ) ( g_eng\[1\].u_eng.backoff\[0\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - count_enable ( PIN count_enable ) ( u_slot.u_gate.u_icg GATE ) + USE SIGNAL ;
    - d[0] ( PIN d[0] ) ( u_slot.count\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - d[1] ( PIN d[1] ) ( u_slot.count\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - d[2] ( PIN d[2] ) ( g_eng\[0\].u_eng.backoff\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - d[3] ( PIN d[3] ) ( g_eng\[0\].u_eng.backoff\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - d[4] ( PIN d[4] ) ( g_eng\[1\].u_eng.backoff\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - d[5] ( PIN d[5] ) ( g_eng\[1\].u_eng.backoff\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - gated_clk ( u_slot.u_gate.u_icg GCLK ) ( u_slot.count\[1\]$_DFF_PN0_ CLK ) ( u_slot.count\[0\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - q[0] ( PIN q[0] ) ( u_slot.count\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - q[1] ( PIN q[1] ) ( u_slot.count\[1\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - q[2] ( PIN q[2] ) ( g_eng\[0\].u_eng.backoff\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - q[3] ( PIN q[3] ) ( g_eng\[0\].u_eng.backoff\[1\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - q[4] ( PIN q[4] ) ( g_eng\[1\].u_eng.backoff\[0\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - q[5] ( PIN q[5] ) ( g_eng\[1\].u_eng.backoff\[1\]$_DFF_PN0_ Q ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( u_slot.count\[1\]$_DFF_PN0_ RESET_B ) ( u_slot.count\[0\]$_DFF_PN0_ RESET_B ) ( g_eng\[1\].u_eng.backoff\[1\]$_DFF_PN0_ RESET_B ) ( g_eng\[1\].u_eng.backoff\[0\]$_DFF_PN0_ RESET_B ) ( g_eng\[0\].u_eng.backoff\[1\]$_DFF_PN0_ RESET_B ) ( g_eng\[0\].u_eng.backoff\[0\]$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_slot.u_gate.u_icg SCE ) + USE SIGNAL ;
    - trunk ( u_trunk X ) ( u_slot.u_gate.u_icg CLK ) ( g_eng\[0\].u_eng.backoff\[1\]$_DFF_PN0_ CLK ) ( g_eng\[0\].u_eng.backoff\[0\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
