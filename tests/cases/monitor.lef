# Process and thermal monitor stand-in
# The project's own stand-in for the chip's monitor, drawn for the monitor trial on the block's keep-out.
# Its signal pins sit on M4 near its north edge, and its M4 supply rails run under the block's M5 straps.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO monitor_standin
  CLASS BLOCK ;
  FOREIGN monitor_standin 0 0 ;
  ORIGIN 0 0 ;
  SIZE 17.28 BY 17.28 ;
  SYMMETRY X Y ;
  PIN mon_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.4 14.4 8.88 14.424 ;
    END
  END mon_clk
  PIN mon_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.4 14.688 12.88 14.712 ;
    END
  END mon_rst_n
  PIN mon_cmd
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.4 14.976 8.88 15 ;
    END
  END mon_cmd
  PIN mon_data
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.4 15.264 12.88 15.288 ;
    END
  END mon_data
  PIN mon_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.4 15.552 8.88 15.576 ;
    END
  END mon_valid
  PIN mon_alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.4 15.84 12.88 15.864 ;
    END
  END mon_alarm
  PIN mon_spare[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.4 16.128 8.88 16.152 ;
    END
  END mon_spare[0]
  PIN mon_spare[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.4 16.416 12.88 16.44 ;
    END
  END mon_spare[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT  0 0.528 17.28 0.648 ;
        RECT  0 8.592 17.28 8.712 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT  0 0.816 17.28 0.936 ;
        RECT  0 8.88 17.28 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 17.28 17.28 ;
    LAYER M2 ;
      RECT  0 0 17.28 17.28 ;
    LAYER M3 ;
      RECT  0 0 17.28 17.28 ;
  END
END monitor_standin

END LIBRARY
