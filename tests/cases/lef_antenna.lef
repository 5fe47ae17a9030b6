# three signal pins and a supply pin of the routed zs_part's abstract, for make lef-antenna-bad
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO zs_part
  FOREIGN zs_part 0 0 ;
  CLASS BLOCK ;
  SIZE 1190 BY 922.32 ;
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  724.22 0 724.42 0.72 ;
    END
  END cfg_wdata[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  691.58 0 691.78 0.72 ;
    END
  END clk
  PIN stream_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  688.7 0 688.9 0.72 ;
    END
  END stream_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1137.8 3.56 1141.8 918.76 ;
        RECT  1037.8 3.56 1041.8 918.76 ;
        RECT  987.8 3.56 991.8 918.76 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0.815 0 1185.12 922.32 ;
    LAYER Metal2 ;
     RECT  0.815 0 1185.12 922.32 ;
    LAYER Metal3 ;
     RECT  0.815 0 1185.12 922.32 ;
    LAYER Metal4 ;
     RECT  0.815 0 1185.12 922.32 ;
    LAYER Metal5 ;
     RECT  0.815 0 1185.12 922.32 ;
    LAYER TopMetal1 ;
     RECT  0.815 0 1185.12 922.32 ;
  END
END zs_part
END LIBRARY
