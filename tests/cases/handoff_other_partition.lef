# ============================================================================
# handoff_other_partition.lef : partition abstract at the planned outline
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fea_lane
  CLASS BLOCK ;
  FOREIGN fea_lane 0 0 ;
  SIZE 80 BY 108 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 40.0 0 40.024 0.084 ;
    END
  END core_clk
END fea_lane

END LIBRARY
