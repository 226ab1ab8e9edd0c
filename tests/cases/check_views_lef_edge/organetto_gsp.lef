VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO organetto_gsp
  FOREIGN organetto_gsp 0 0 ;
  CLASS BLOCK ;
  SIZE 341.28 BY 172.8 ;
  PIN cfg_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.008 172.716 250.032 172.8 ;
    END
  END cfg_awvalid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.016 172.716 170.04 172.8 ;
    END
  END core_clk
  PIN l2_arvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.024 172.716 150.048 172.8 ;
    END
  END l2_arvalid
  PIN ld_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.024 0 150.048 0.084 ;
    END
  END ld_valid
  PIN pt_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.004 0.084 80.028 ;
    END
  END pt_in_valid
  PIN pt_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.012 0.084 90.036 ;
    END
  END pt_out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  13.84 0 15.44 172.8 ;
        RECT  21.84 0 23.44 172.8 ;
        RECT  63.84 0 65.44 172.8 ;
        RECT  71.84 0 73.44 172.8 ;
        RECT  113.84 0 115.44 172.8 ;
        RECT  121.84 0 123.44 172.8 ;
        RECT  163.84 0 165.44 172.8 ;
        RECT  171.84 0 173.44 172.8 ;
        RECT  213.84 0 215.44 172.8 ;
        RECT  221.84 0 223.44 172.8 ;
        RECT  263.84 0 265.44 172.8 ;
        RECT  271.84 0 273.44 172.8 ;
        RECT  313.84 0 315.44 172.8 ;
        RECT  321.84 0 323.44 172.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  17.84 0 19.44 172.8 ;
        RECT  25.84 0 27.44 172.8 ;
        RECT  67.84 0 69.44 172.8 ;
        RECT  75.84 0 77.44 172.8 ;
        RECT  117.84 0 119.44 172.8 ;
        RECT  125.84 0 127.44 172.8 ;
        RECT  167.84 0 169.44 172.8 ;
        RECT  175.84 0 177.44 172.8 ;
        RECT  217.84 0 219.44 172.8 ;
        RECT  225.84 0 227.44 172.8 ;
        RECT  267.84 0 269.44 172.8 ;
        RECT  275.84 0 277.44 172.8 ;
        RECT  317.84 0 319.44 172.8 ;
        RECT  325.84 0 327.44 172.8 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 341.28 172.8 ;
    LAYER M2 ;
     RECT  0 0 341.28 172.8 ;
    LAYER M3 ;
     RECT  0 0 341.28 172.8 ;
    LAYER M4 ;
     RECT  0 0 341.28 172.8 ;
    LAYER M5 ;
     RECT  0 0 341.28 172.8 ;
    LAYER M6 ;
     RECT  0 0 341.28 172.8 ;
    LAYER M7 ;
     RECT  0 0 341.28 172.8 ;
    LAYER M8 ;
     RECT  0 0 341.28 172.8 ;
    LAYER M9 ;
     RECT  0 0 341.28 172.8 ;
  END
END organetto_gsp
END LIBRARY
