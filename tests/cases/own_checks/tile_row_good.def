# ============================================================================
# tile_row_good.def
# Eight tiles in one row, 6 um channels
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rast ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 523584 197640 ) ;

COMPONENTS 9 ;
- u_tile_0 rast_tile + FIXED ( 10800 43200 ) N ;
- u_tile_1 rast_tile + FIXED ( 74304 43200 ) N ;
- u_tile_2 rast_tile + FIXED ( 137808 43200 ) N ;
- u_tile_3 rast_tile + FIXED ( 201312 43200 ) N ;
- u_tile_4 rast_tile + FIXED ( 264816 43200 ) N ;
- u_tile_5 rast_tile + FIXED ( 328320 43200 ) N ;
- u_tile_6 rast_tile + FIXED ( 391824 43200 ) N ;
- u_tile_7 rast_tile + FIXED ( 455328 43200 ) N ;
- u_stall_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 11070 ) N ;
END COMPONENTS

END DESIGN
