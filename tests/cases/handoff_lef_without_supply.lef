# Bad input of make handoff-selftest: the bank's abstract with its clock pin alone and no supply pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tlb_bank
  FOREIGN tlb_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 122.472 BY 135 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.376 44.358 59.4 44.658 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0.54 0.475 122.472 134.483 ;
  END
END tlb_bank

END LIBRARY
