# ============================================================================
# tile_row_wide_channel.def
# Tile row with one 12 um channel
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rast ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 529536 197640 ) ;

COMPONENTS 9 ;
- u_tile_0 rast_tile + FIXED ( 10800 43200 ) N ;
- u_tile_1 rast_tile + FIXED ( 74304 43200 ) N ;
- u_tile_2 rast_tile + FIXED ( 137808 43200 ) N ;
- u_tile_3 rast_tile + FIXED ( 201312 43200 ) N ;
- u_tile_4 rast_tile + FIXED ( 270768 43200 ) N ;
- u_tile_5 rast_tile + FIXED ( 334272 43200 ) N ;
- u_tile_6 rast_tile + FIXED ( 397776 43200 ) N ;
- u_tile_7 rast_tile + FIXED ( 461280 43200 ) N ;
- u_stall_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 11070 ) N ;
END COMPONENTS

END DESIGN
