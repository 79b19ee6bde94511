VERSION 5.8 ;
DESIGN notch_box ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + PLACED ( 19556 17000 ) N ;
    - cam_tdata[0] + NET cam_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -144 -12 ) ( 144 12 )
        + PLACED ( 144 5000 ) N ;
    - disp_tvalid + NET disp_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + PLACED ( 25000 14556 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + FIXED ( 10000 10000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 1000 1000 ) ( 3000 3000 ) ;
    - PLACEMENT RECT ( 20000 15000 ) ( 40000 30000 ) ;
END BLOCKAGES
END DESIGN
