# Interface record of the test block for flow/handoff/check_interface.py:
# block.lef's pins in the order and form of write_abstract_lef, with the
# obstructions that flow/handoff/lef_cover.py writes for block.lef.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN VDD
    USE POWER ;
    DIRECTION INOUT ;
    PORT
      LAYER M7 ;
        RECT  2 0.5 2.544 4.5 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    DIRECTION INOUT ;
    PORT
      LAYER M7 ;
        RECT  6 0.5 6.544 4.5 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.488 0.084 2.512 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.528 0.084 1.552 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.048 0.084 1.072 ;
    END
  END d[1]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 2.488 10 2.512 ;
    END
  END q
  OBS
    LAYER M1 ;
     RECT  0.0000 0.0000 10.0000 5.0000 ;
    LAYER M4 ;
     RECT  0.0000 0.0000 0.1320 1.0000 ;
     RECT  0.0000 1.1200 0.1320 1.4800 ;
     RECT  0.0000 1.6000 0.1320 2.4400 ;
     RECT  0.0000 2.5600 0.1320 5.0000 ;
     RECT  0.1320 0.0000 9.8680 5.0000 ;
     RECT  9.8680 0.0000 10.0000 2.4400 ;
     RECT  9.8680 2.5600 10.0000 5.0000 ;
    LAYER M7 ;
     RECT  0.0000 0.0000 1.9200 5.0000 ;
     RECT  1.9200 0.0000 2.6240 0.4200 ;
     RECT  1.9200 4.5800 2.6240 5.0000 ;
     RECT  2.6240 0.0000 5.9200 5.0000 ;
     RECT  5.9200 0.0000 6.6240 0.4200 ;
     RECT  5.9200 4.5800 6.6240 5.0000 ;
     RECT  6.6240 0.0000 10.0000 5.0000 ;
  END
END block
END LIBRARY
