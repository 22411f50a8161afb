VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER note STRING ;
END PROPERTYDEFINITIONS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.040 ;
  WIDTH 0.018 ;
  PROPERTY note "WIDTH 0.5 ; # not a width" ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.040 ;
  WIDTH 0.018 ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.040 ;
  WIDTH 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
  WIDTH 0.018 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.050 ;
  WIDTH 0.024 ;
END M4

VIA via12 DEFAULT
  LAYER M1 ;
    RECT -0.010 -0.012 0.010 0.012 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.016 -0.010 0.016 0.010 ;
END via12

VIA via34
  VIARULE gen34 ;
  CUTSIZE 0.018 0.018 ;
  LAYERS M3 V3 M4 ;
  CUTSPACING 0.036 0.036 ;
  ENCLOSURE 0.002 0.010 0.010 0.002 ;
END via34

SITE core_site
  CLASS CORE ;
  SIZE 0.060 BY 0.270 ;
END core_site

MACRO cell_small
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.540 BY 0.270 ;
  SYMMETRY X Y ;
  SITE core_site ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.100 0.050 0.120 0.200 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.400 0.050 0.420 0.200 ;
    END
  END Y
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 0.540 0.020 ;
  END
END cell_small

MACRO block_tall
  CLASS BLOCK ;
  FOREIGN block_tall 0 0 ;
  SIZE 2.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.400 0.024 0.424 ;
    END
  END A
END block_tall

END LIBRARY
