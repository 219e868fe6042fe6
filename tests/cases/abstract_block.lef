VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 100 ;
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT  59.2 2.6 60.8 97.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  50 18.8 70 22 ;
        RECT  50 59.6 70 62.8 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT  61.8 2.6 63.4 97.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  50 39.2 70 42.4 ;
        RECT  50 80 70 83.2 ;
    END
  END VPWR
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  99.91 0 100.19 1 ;
    END
  END data_in
  OBS
    LAYER li1 ;
     RECT  0 0 200 100 ;
    LAYER met1 ;
     RECT  0 0 200 100 ;
    LAYER met2 ;
     RECT  0 0 200 100 ;
    LAYER met3 ;
     RECT  0 0 200 100 ;
    LAYER met4 ;
     RECT  0 0 200 100 ;
  END
END small_block
END LIBRARY
