VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO temp_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN temp_sensor 0 0 ;
  SIZE 160.32 BY 139.86 ;
  SYMMETRY X Y R90 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 67.55 0 67.81 0.6 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 69.47 0 69.73 0.6 ;
    END
  END start
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 71.39 0 71.65 0.6 ;
    END
  END done
  PIN result[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 73.31 0 73.57 0.6 ;
    END
  END result[0]
  PIN result[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 75.23 0 75.49 0.6 ;
    END
  END result[1]
  PIN result[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 77.15 0 77.41 0.6 ;
    END
  END result[2]
  PIN result[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 79.07 0 79.33 0.6 ;
    END
  END result[3]
  PIN result[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 80.99 0 81.25 0.6 ;
    END
  END result[4]
  PIN result[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 82.91 0 83.17 0.6 ;
    END
  END result[5]
  PIN result[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 84.83 0 85.09 0.6 ;
    END
  END result[6]
  PIN result[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 86.75 0 87.01 0.6 ;
    END
  END result[7]
  PIN result[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 88.67 0 88.93 0.6 ;
    END
  END result[8]
  PIN result[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 90.59 0 90.85 0.6 ;
    END
  END result[9]
  PIN avdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 40.32 137.86 60.48 139.86 ;
    END
    PORT
      LAYER Metal5 ;
        RECT 40.32 137.86 60.48 139.86 ;
    END
  END avdd
  PIN avss
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal4 ;
        RECT 99.84 137.86 120 139.86 ;
    END
    PORT
      LAYER Metal5 ;
        RECT 99.84 137.86 120 139.86 ;
    END
  END avss
  OBS
    LAYER Metal1 ;
      RECT 0 0 160.32 139.86 ;
    LAYER Metal2 ;
      RECT 0 0.9 160.32 139.86 ;
      RECT 0 0 67.25 0.9 ;
      RECT 68.11 0 69.17 0.9 ;
      RECT 70.03 0 71.09 0.9 ;
      RECT 71.95 0 73.01 0.9 ;
      RECT 73.87 0 74.93 0.9 ;
      RECT 75.79 0 76.85 0.9 ;
      RECT 77.71 0 78.77 0.9 ;
      RECT 79.63 0 80.69 0.9 ;
      RECT 81.55 0 82.61 0.9 ;
      RECT 83.47 0 84.53 0.9 ;
      RECT 85.39 0 86.45 0.9 ;
      RECT 87.31 0 88.37 0.9 ;
      RECT 89.23 0 90.29 0.9 ;
      RECT 91.15 0 160.32 0.9 ;
    LAYER Metal3 ;
      RECT 0 0 160.32 139.86 ;
    LAYER Metal4 ;
      RECT 0 0 160.32 137.26 ;
      RECT 0 137.26 39.72 139.86 ;
      RECT 61.08 137.26 99.24 139.86 ;
      RECT 120.6 137.26 160.32 139.86 ;
    LAYER Metal5 ;
      RECT 0 0 160.32 137.26 ;
      RECT 0 137.26 39.72 139.86 ;
      RECT 61.08 137.26 99.24 139.86 ;
      RECT 120.6 137.26 160.32 139.86 ;
  END
END temp_sensor

END LIBRARY
