VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 20 BY 4 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.0 0.5 20.0 0.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.0 2.5 20.0 2.8 ;
    END
  END VSS
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 1.0 0.1 1.1 ;
    END
  END a
END blk
