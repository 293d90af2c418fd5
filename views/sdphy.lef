VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sdphy
  CLASS BLOCK ;
  FOREIGN sdphy 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 20.000 ;
  SYMMETRY X Y ;
  PIN tx_dat_oe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.208 19.808 14.232 20.000 ;
    END
  END tx_dat_oe
  PIN tx_dat[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.168 19.808 15.192 20.000 ;
    END
  END tx_dat[3]
  PIN tx_dat[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.128 19.808 16.152 20.000 ;
    END
  END tx_dat[2]
  PIN tx_dat[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.088 19.808 17.112 20.000 ;
    END
  END tx_dat[1]
  PIN tx_dat[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.048 19.808 18.072 20.000 ;
    END
  END tx_dat[0]
  PIN tx_cmd_oe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.008 19.808 19.032 20.000 ;
    END
  END tx_cmd_oe
  PIN tx_cmd
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.968 19.808 19.992 20.000 ;
    END
  END tx_cmd
  PIN sd_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.928 19.808 20.952 20.000 ;
    END
  END sd_clk
  PIN rx_cmd
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.888 19.808 21.912 20.000 ;
    END
  END rx_cmd
  PIN rx_dat[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.848 19.808 22.872 20.000 ;
    END
  END rx_dat[0]
  PIN rx_dat[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.808 19.808 23.832 20.000 ;
    END
  END rx_dat[1]
  PIN rx_dat[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.768 19.808 24.792 20.000 ;
    END
  END rx_dat[2]
  PIN rx_dat[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.728 19.808 25.752 20.000 ;
    END
  END rx_dat[3]
  PIN pad_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.968 0.000 13.992 0.192 ;
    END
  END pad_clk
  PIN pad_cmd
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.368 0.000 16.392 0.192 ;
    END
  END pad_cmd
  PIN pad_dat[0]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.768 0.000 18.792 0.192 ;
    END
  END pad_dat[0]
  PIN pad_dat[1]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.168 0.000 21.192 0.192 ;
    END
  END pad_dat[1]
  PIN pad_dat[2]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.568 0.000 23.592 0.192 ;
    END
  END pad_dat[2]
  PIN pad_dat[3]
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.968 0.000 25.992 0.192 ;
    END
  END pad_dat[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.488 40.000 6.512 ;
        RECT 0.000 11.488 40.000 12.512 ;
        RECT 0.000 17.488 40.000 18.512 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.488 40.000 3.512 ;
        RECT 0.000 8.488 40.000 9.512 ;
        RECT 0.000 14.488 40.000 15.512 ;
    END
  END VSS
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 19.000 2.000 21.000 18.000 ;
    END
  END VDDA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 20.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 20.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 20.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 20.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 20.000 ;
  END
END sdphy

END LIBRARY
