VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_L

MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
END FILLER_ASAP7_75t_L

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.270 BY 0.270 ;
END BUFx2_ASAP7_75t_L

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_SL

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
END SDFHx1_ASAP7_75t_R

MACRO sram_small
  CLASS BLOCK ;
  SIZE 1.080 BY 0.540 ;
END sram_small

END LIBRARY
