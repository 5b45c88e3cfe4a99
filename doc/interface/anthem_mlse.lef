VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO anthem_mlse
  FOREIGN anthem_mlse 0 0 ;
  CLASS BLOCK ;
  SIZE 230.04 BY 116.1 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.032 0.084 58.056 ;
    END
  END clk_core
  PIN e_dec[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.956 58.992 230.04 59.016 ;
    END
  END e_dec[0]
  PIN e_dec[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.956 59.952 230.04 59.976 ;
    END
  END e_dec[1]
  PIN e_sob
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.956 57.072 230.04 57.096 ;
    END
  END e_sob
  PIN e_stat
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.956 56.112 230.04 56.136 ;
    END
  END e_stat
  PIN e_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  229.956 58.032 230.04 58.056 ;
    END
  END e_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.912 0.084 60.936 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.232 0.084 53.256 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.552 0.084 45.576 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.512 0.084 46.536 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.472 0.084 47.496 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.432 0.084 48.456 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.392 0.084 49.416 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.352 0.084 50.376 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.312 0.084 51.336 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.272 0.084 52.296 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.872 0.084 37.896 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.832 0.084 38.856 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.792 0.084 39.816 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.752 0.084 40.776 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.712 0.084 41.736 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.672 0.084 42.696 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.632 0.084 43.656 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.592 0.084 44.616 ;
    END
  END scan_out[7]
  PIN tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.152 0.084 55.176 ;
    END
  END tck
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.192 0.084 54.216 ;
    END
  END test_mode
  PIN w_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.552 0.084 69.576 ;
    END
  END w_cfg
  PIN w_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.872 0.084 61.896 ;
    END
  END w_data[0]
  PIN w_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.832 0.084 62.856 ;
    END
  END w_data[1]
  PIN w_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.792 0.084 63.816 ;
    END
  END w_data[2]
  PIN w_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.752 0.084 64.776 ;
    END
  END w_data[3]
  PIN w_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.712 0.084 65.736 ;
    END
  END w_data[4]
  PIN w_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.672 0.084 66.696 ;
    END
  END w_data[5]
  PIN w_sob
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.592 0.084 68.616 ;
    END
  END w_sob
  PIN w_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.632 0.084 67.656 ;
    END
  END w_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  218.808 1.071 219.352 115.137 ;
        RECT  208.008 1.071 208.552 115.137 ;
        RECT  197.208 1.071 197.752 115.137 ;
        RECT  186.408 1.071 186.952 115.137 ;
        RECT  175.608 1.071 176.152 115.137 ;
        RECT  164.808 1.071 165.352 115.137 ;
        RECT  154.008 1.071 154.552 115.137 ;
        RECT  143.208 1.071 143.752 115.137 ;
        RECT  132.408 1.071 132.952 115.137 ;
        RECT  121.608 1.071 122.152 115.137 ;
        RECT  110.808 1.071 111.352 115.137 ;
        RECT  100.008 1.071 100.552 115.137 ;
        RECT  89.208 1.071 89.752 115.137 ;
        RECT  78.408 1.071 78.952 115.137 ;
        RECT  67.608 1.071 68.152 115.137 ;
        RECT  56.808 1.071 57.352 115.137 ;
        RECT  46.008 1.071 46.552 115.137 ;
        RECT  35.208 1.071 35.752 115.137 ;
        RECT  24.408 1.071 24.952 115.137 ;
        RECT  13.608 1.071 14.152 115.137 ;
        RECT  2.808 1.071 3.352 115.137 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  219.448 1.071 219.992 115.029 ;
        RECT  208.648 1.071 209.192 115.029 ;
        RECT  197.848 1.071 198.392 115.029 ;
        RECT  187.048 1.071 187.592 115.029 ;
        RECT  176.248 1.071 176.792 115.029 ;
        RECT  165.448 1.071 165.992 115.029 ;
        RECT  154.648 1.071 155.192 115.029 ;
        RECT  143.848 1.071 144.392 115.029 ;
        RECT  133.048 1.071 133.592 115.029 ;
        RECT  122.248 1.071 122.792 115.029 ;
        RECT  111.448 1.071 111.992 115.029 ;
        RECT  100.648 1.071 101.192 115.029 ;
        RECT  89.848 1.071 90.392 115.029 ;
        RECT  79.048 1.071 79.592 115.029 ;
        RECT  68.248 1.071 68.792 115.029 ;
        RECT  57.448 1.071 57.992 115.029 ;
        RECT  46.648 1.071 47.192 115.029 ;
        RECT  35.848 1.071 36.392 115.029 ;
        RECT  25.048 1.071 25.592 115.029 ;
        RECT  14.248 1.071 14.792 115.029 ;
        RECT  3.448 1.071 3.992 115.029 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER LVTP ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER RVTN ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER RVTP ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER SLVTN ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER SLVTP ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER M1 ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER M2 ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER M3 ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER M4 ;
     RECT  0.0000 0.0850 0.1320 37.8240 ;
     RECT  0.0000 37.9440 0.1320 38.7840 ;
     RECT  0.0000 38.9040 0.1320 39.7440 ;
     RECT  0.0000 39.8640 0.1320 40.7040 ;
     RECT  0.0000 40.8240 0.1320 41.6640 ;
     RECT  0.0000 41.7840 0.1320 42.6240 ;
     RECT  0.0000 42.7440 0.1320 43.5840 ;
     RECT  0.0000 43.7040 0.1320 44.5440 ;
     RECT  0.0000 44.6640 0.1320 45.5040 ;
     RECT  0.0000 45.6240 0.1320 46.4640 ;
     RECT  0.0000 46.5840 0.1320 47.4240 ;
     RECT  0.0000 47.5440 0.1320 48.3840 ;
     RECT  0.0000 48.5040 0.1320 49.3440 ;
     RECT  0.0000 49.4640 0.1320 50.3040 ;
     RECT  0.0000 50.4240 0.1320 51.2640 ;
     RECT  0.0000 51.3840 0.1320 52.2240 ;
     RECT  0.0000 52.3440 0.1320 53.1840 ;
     RECT  0.0000 53.3040 0.1320 54.1440 ;
     RECT  0.0000 54.2640 0.1320 55.1040 ;
     RECT  0.0000 55.2240 0.1320 57.9840 ;
     RECT  0.0000 58.1040 0.1320 60.8640 ;
     RECT  0.0000 60.9840 0.1320 61.8240 ;
     RECT  0.0000 61.9440 0.1320 62.7840 ;
     RECT  0.0000 62.9040 0.1320 63.7440 ;
     RECT  0.0000 63.8640 0.1320 64.7040 ;
     RECT  0.0000 64.8240 0.1320 65.6640 ;
     RECT  0.0000 65.7840 0.1320 66.6240 ;
     RECT  0.0000 66.7440 0.1320 67.5840 ;
     RECT  0.0000 67.7040 0.1320 68.5440 ;
     RECT  0.0000 68.6640 0.1320 69.5040 ;
     RECT  0.0000 69.6240 0.1320 115.3040 ;
     RECT  0.1320 0.0850 229.9080 115.3040 ;
     RECT  229.9080 0.0850 230.0400 56.0640 ;
     RECT  229.9080 56.1840 230.0400 57.0240 ;
     RECT  229.9080 57.1440 230.0400 57.9840 ;
     RECT  229.9080 58.1040 230.0400 58.9440 ;
     RECT  229.9080 59.0640 230.0400 59.9040 ;
     RECT  229.9080 60.0240 230.0400 115.3040 ;
    LAYER M5 ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER M6 ;
     RECT  0.0000 0.0850 230.0400 115.3040 ;
    LAYER M7 ;
     RECT  0.0000 0.0850 2.7440 115.3040 ;
     RECT  2.7440 0.0850 3.4160 1.0070 ;
     RECT  2.7440 115.2010 3.4160 115.3040 ;
     RECT  3.4160 0.0850 4.0560 1.0070 ;
     RECT  3.4160 115.0930 4.0560 115.3040 ;
     RECT  4.0560 0.0850 13.5440 115.3040 ;
     RECT  13.5440 0.0850 14.2160 1.0070 ;
     RECT  13.5440 115.2010 14.2160 115.3040 ;
     RECT  14.2160 0.0850 14.8560 1.0070 ;
     RECT  14.2160 115.0930 14.8560 115.3040 ;
     RECT  14.8560 0.0850 24.3440 115.3040 ;
     RECT  24.3440 0.0850 25.0160 1.0070 ;
     RECT  24.3440 115.2010 25.0160 115.3040 ;
     RECT  25.0160 0.0850 25.6560 1.0070 ;
     RECT  25.0160 115.0930 25.6560 115.3040 ;
     RECT  25.6560 0.0850 35.1440 115.3040 ;
     RECT  35.1440 0.0850 35.8160 1.0070 ;
     RECT  35.1440 115.2010 35.8160 115.3040 ;
     RECT  35.8160 0.0850 36.4560 1.0070 ;
     RECT  35.8160 115.0930 36.4560 115.3040 ;
     RECT  36.4560 0.0850 45.9440 115.3040 ;
     RECT  45.9440 0.0850 46.6160 1.0070 ;
     RECT  45.9440 115.2010 46.6160 115.3040 ;
     RECT  46.6160 0.0850 47.2560 1.0070 ;
     RECT  46.6160 115.0930 47.2560 115.3040 ;
     RECT  47.2560 0.0850 56.7440 115.3040 ;
     RECT  56.7440 0.0850 57.4160 1.0070 ;
     RECT  56.7440 115.2010 57.4160 115.3040 ;
     RECT  57.4160 0.0850 58.0560 1.0070 ;
     RECT  57.4160 115.0930 58.0560 115.3040 ;
     RECT  58.0560 0.0850 67.5440 115.3040 ;
     RECT  67.5440 0.0850 68.2160 1.0070 ;
     RECT  67.5440 115.2010 68.2160 115.3040 ;
     RECT  68.2160 0.0850 68.8560 1.0070 ;
     RECT  68.2160 115.0930 68.8560 115.3040 ;
     RECT  68.8560 0.0850 78.3440 115.3040 ;
     RECT  78.3440 0.0850 79.0160 1.0070 ;
     RECT  78.3440 115.2010 79.0160 115.3040 ;
     RECT  79.0160 0.0850 79.6560 1.0070 ;
     RECT  79.0160 115.0930 79.6560 115.3040 ;
     RECT  79.6560 0.0850 89.1440 115.3040 ;
     RECT  89.1440 0.0850 89.8160 1.0070 ;
     RECT  89.1440 115.2010 89.8160 115.3040 ;
     RECT  89.8160 0.0850 90.4560 1.0070 ;
     RECT  89.8160 115.0930 90.4560 115.3040 ;
     RECT  90.4560 0.0850 99.9440 115.3040 ;
     RECT  99.9440 0.0850 100.6160 1.0070 ;
     RECT  99.9440 115.2010 100.6160 115.3040 ;
     RECT  100.6160 0.0850 101.2560 1.0070 ;
     RECT  100.6160 115.0930 101.2560 115.3040 ;
     RECT  101.2560 0.0850 110.7440 115.3040 ;
     RECT  110.7440 0.0850 111.4160 1.0070 ;
     RECT  110.7440 115.2010 111.4160 115.3040 ;
     RECT  111.4160 0.0850 112.0560 1.0070 ;
     RECT  111.4160 115.0930 112.0560 115.3040 ;
     RECT  112.0560 0.0850 121.5440 115.3040 ;
     RECT  121.5440 0.0850 122.2160 1.0070 ;
     RECT  121.5440 115.2010 122.2160 115.3040 ;
     RECT  122.2160 0.0850 122.8560 1.0070 ;
     RECT  122.2160 115.0930 122.8560 115.3040 ;
     RECT  122.8560 0.0850 132.3440 115.3040 ;
     RECT  132.3440 0.0850 133.0160 1.0070 ;
     RECT  132.3440 115.2010 133.0160 115.3040 ;
     RECT  133.0160 0.0850 133.6560 1.0070 ;
     RECT  133.0160 115.0930 133.6560 115.3040 ;
     RECT  133.6560 0.0850 143.1440 115.3040 ;
     RECT  143.1440 0.0850 143.8160 1.0070 ;
     RECT  143.1440 115.2010 143.8160 115.3040 ;
     RECT  143.8160 0.0850 144.4560 1.0070 ;
     RECT  143.8160 115.0930 144.4560 115.3040 ;
     RECT  144.4560 0.0850 153.9440 115.3040 ;
     RECT  153.9440 0.0850 154.6160 1.0070 ;
     RECT  153.9440 115.2010 154.6160 115.3040 ;
     RECT  154.6160 0.0850 155.2560 1.0070 ;
     RECT  154.6160 115.0930 155.2560 115.3040 ;
     RECT  155.2560 0.0850 164.7440 115.3040 ;
     RECT  164.7440 0.0850 165.4160 1.0070 ;
     RECT  164.7440 115.2010 165.4160 115.3040 ;
     RECT  165.4160 0.0850 166.0560 1.0070 ;
     RECT  165.4160 115.0930 166.0560 115.3040 ;
     RECT  166.0560 0.0850 175.5440 115.3040 ;
     RECT  175.5440 0.0850 176.2160 1.0070 ;
     RECT  175.5440 115.2010 176.2160 115.3040 ;
     RECT  176.2160 0.0850 176.8560 1.0070 ;
     RECT  176.2160 115.0930 176.8560 115.3040 ;
     RECT  176.8560 0.0850 186.3440 115.3040 ;
     RECT  186.3440 0.0850 187.0160 1.0070 ;
     RECT  186.3440 115.2010 187.0160 115.3040 ;
     RECT  187.0160 0.0850 187.6560 1.0070 ;
     RECT  187.0160 115.0930 187.6560 115.3040 ;
     RECT  187.6560 0.0850 197.1440 115.3040 ;
     RECT  197.1440 0.0850 197.8160 1.0070 ;
     RECT  197.1440 115.2010 197.8160 115.3040 ;
     RECT  197.8160 0.0850 198.4560 1.0070 ;
     RECT  197.8160 115.0930 198.4560 115.3040 ;
     RECT  198.4560 0.0850 207.9440 115.3040 ;
     RECT  207.9440 0.0850 208.6160 1.0070 ;
     RECT  207.9440 115.2010 208.6160 115.3040 ;
     RECT  208.6160 0.0850 209.2560 1.0070 ;
     RECT  208.6160 115.0930 209.2560 115.3040 ;
     RECT  209.2560 0.0850 218.7440 115.3040 ;
     RECT  218.7440 0.0850 219.4160 1.0070 ;
     RECT  218.7440 115.2010 219.4160 115.3040 ;
     RECT  219.4160 0.0850 220.0560 1.0070 ;
     RECT  219.4160 115.0930 220.0560 115.3040 ;
     RECT  220.0560 0.0850 230.0400 115.3040 ;
  END
END anthem_mlse
END LIBRARY
