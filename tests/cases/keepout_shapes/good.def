VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW row_0 core_site 0 0 N DO 600 BY 1 STEP 60 0 ;
VIAS 2 ;
    - via12_rail + VIARULE rail12 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18
      + ENCLOSURE 0 0 4 0 + ROWCOL 1 10 ;
    - via23_pad + RECT M2 ( -30 -9 ) ( 30 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -9 -30 ) ( 9 30 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - wide2x
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36 ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_left cell_small + PLACED ( 2000 20000 ) N ;
    - u_edge cell_small + PLACED ( 7460 20000 ) FS ;
    - u_block block_tall + FIXED ( 6500 12500 ) E ;
    - u_top\[0\] cell_small + SOURCE DIST
      + PLACED ( 18000 32000 ) N ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 8000 12 )
        + FIXED ( 0 25000 ) N ;
    - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M2 ( 0 -9 ) ( 200 9 )
      + PLACED ( 40000 22000 ) S ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 8000 12000 ) ( 28000 32000 ) ;
    - LAYER M1 RECT ( 8000 12000 ) ( 28000 32000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 11991 ) ( 40000 11991 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 11991 ) ( 40000 11991 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10000 11991 ) via12_rail
      + RECT M3 ( 28000 0 ) ( 28100 40000 )
      + POLYGON M4 ( 0 0 ) ( 30000 0 ) ( 30000 11000 ) ( 7000 11000 ) ( 7000 34000 ) ( 0 34000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE STRIPE ( 0 32009 ) ( 40000 32009 )
      NEW M3 36 + SHAPE STRIPE ( 7982 2000 ) ( * 38000 )
      + FIXED M4 24 + SHAPE STRIPE ( 2000 32012 ) ( 38000 32012 ) ;
END SPECIALNETS
NETS 4 ;
    - n_west ( u_left A ) ( u_edge A )
      + ROUTED M2 ( 2000 20000 ) ( 7991 20000 )
      NEW M2 ( 2000 20500 ) ( 8000 20500 0 )
      NEW M2 ( 2000 21000 ) via12 ( * 21500 )
      NEW M2 ( 7900 15000 ) ( 7982 * ) RECT ( 9 -9 18 9 ) ;
    - n_jump ( u_block A ) ( u_top\[0\] A ) + USE SIGNAL
      + ROUTED M2 ( 2000 22000 ) ( 7000 22000 ) VIRTUAL ( 29000 22000 ) ( 36000 * ) ;
    - n_wide ( u_left Y ) ( u_edge Y ) + NONDEFAULTRULE wide2x
      + ROUTED M2 ( 10000 32018 ) ( 26000 32018 )
      NEW M3 TAPER ( 28009 5000 ) ( 28009 35000 )
      NEW M2 ( 26000 5000 ) via23_pad ( * 11982 ) ;
    - n_via ( u_top\[0\] Y ) ( PIN out_b )
      + ROUTED M3 ( 30000 33000 ) via34 W ( 36000 * ) ;
END NETS
END DESIGN
