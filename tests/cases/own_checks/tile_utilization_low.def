# ============================================================================
# tile_utilization_low.def
# Two-row tile core at 57% utilization
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rast_tile ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 7560 2700 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 14 ;
- TAP_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
- TAP_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 6372 1080 ) N ;
- TAP_1_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
- TAP_1_1 TAPCELL_ASAP7_75t_L + FIXED ( 6372 1350 ) FS ;
- u_cell_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
- u_cell_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1080 ) N ;
- u_cell_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1080 ) N ;
- u_cell_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 1080 ) N ;
- u_cell_4 NAND2x1_ASAP7_75t_SL + PLACED ( 5508 1080 ) N ;
- u_cell_5 NAND2x1_ASAP7_75t_SL + PLACED ( 5832 1080 ) N ;
- u_cell_6 NAND2x1_ASAP7_75t_SL + PLACED ( 1188 1350 ) FS ;
- u_cell_7 NAND2x1_ASAP7_75t_SL + PLACED ( 1512 1350 ) FS ;
- u_cell_8 NAND2x1_ASAP7_75t_SL + PLACED ( 1836 1350 ) FS ;
- u_cell_9 INVx2_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
END COMPONENTS

END DESIGN
