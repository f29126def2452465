VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO siljan_txs
  CLASS BLOCK ;
  SIZE 80 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4.992 0.4 5.024 ;
    END
  END clk
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.992 0.084 25.016 ;
    END
  END pclk
  PIN gnt_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.992 0.084 30.016 ;
    END
  END gnt_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0 4 50 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5 0 7 50 ;
    END
  END VSS
END siljan_txs

END LIBRARY
