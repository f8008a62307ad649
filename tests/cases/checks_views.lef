VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO falsterbo_lea
  FOREIGN falsterbo_lea 0 0 ;
  ORIGIN 0 0 ;
  SIZE 210.384 BY 144.72 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  20.0 144.6 20.024 144.72 ;
    END
  END clk_core
  PIN lane0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  210.264 120.0 210.384 120.024 ;
    END
  END lane0_data[0]
  PIN down_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  210.264 100.0 210.384 100.024 ;
    END
  END down_tvalid
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.0 0.0 100.024 0.12 ;
    END
  END s_axi_awvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0.0 10.0 210.384 11.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  20.0 0.0 21.6 144.72 ;
    END
  END VSS
END falsterbo_lea

END LIBRARY
