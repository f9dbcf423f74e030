# hillas_tile_pins_bad.def
# Tile pins for the pin table: east_out_core sits two Metal3 tracks above
# the west_in_core pin that it must meet.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hillas_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 700000 ) ;
TRACKS X 480 DO 1249 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 1665 STEP 420 LAYER Metal3 ;
PINS 2 ;
    - west_in_core + NET west_in_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 300 300300 ) N ;
    - east_out_core + NET east_out_core + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 599700 301140 ) N ;
END PINS
NETS 2 ;
    - west_in_core ( PIN west_in_core ) ;
    - east_out_core ( PIN east_out_core ) ;
END NETS
END DESIGN
