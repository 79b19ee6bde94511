VERSION 5.8 ;
DESIGN notch_box ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
BLOCKAGES 2 ;
END BLOCKAGES
END DESIGN
