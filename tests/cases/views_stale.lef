# -----------------------------------------------------------------------------
# views_stale.lef    Abstract with one pin off its placed position
# -----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO views_stale
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 5.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.024 0.070 1.056 ;
    END
  END clk
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 9.930 1.280 10.000 1.312 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4.200 0.000 5.800 5.000 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 5.000 ;
  END
END views_stale

END LIBRARY
