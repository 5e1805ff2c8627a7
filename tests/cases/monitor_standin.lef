# ==============================================================================
# monitor_standin.lef : stand-in monitor for the reserved corner trial
# ==============================================================================
#
# A test input, not a design: a 25 x 25 um block with the outline of the
# process and temperature monitor, two signal pins on M4 in its middle and
# obstructions on M1 to M3 that keep 0.1 um from its edges, written only to
# try placing and routing a cell in the block's reserved corner.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sft_monitor_standin
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 25 BY 25 ;
  SYMMETRY X Y ;
  PIN sense
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.2 16.476 12.8 16.524 ;
    END
  END sense
  PIN ctrl
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.2 8.476 12.8 8.524 ;
    END
  END ctrl
  OBS
    LAYER M1 ;
      RECT  0.1 0.1 24.9 24.9 ;
    LAYER M2 ;
      RECT  0.1 0.1 24.9 24.9 ;
    LAYER M3 ;
      RECT  0.1 0.1 24.9 24.9 ;
  END
END sft_monitor_standin

END LIBRARY
