# ============================================================================
# rast_tile_abstract.lef
# Sample tile outline for the tile row cases
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rast_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 57.456 BY 143.640 ;
END rast_tile

END LIBRARY
