# abstract of run e2 cut to one pin: its obstructions stop 1.06 to 1.08 um short of three edges
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cce_engine
  FOREIGN cce_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 80.946 BY 162 ;
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  80.706 73.2 80.946 73.224 ;
    END
  END bist_done
  OBS
    LAYER LVTN ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER LVTP ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER RVTN ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER RVTP ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER SLVTN ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER SLVTP ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER M1 ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER M2 ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER M3 ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER M4 ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER M5 ;
     RECT  1.08 1.057 80.946 160.943 ;
    LAYER M6 ;
     RECT  1.08 1.057 80.946 160.943 ;
  END
END cce_engine
END LIBRARY
