# hillas_tile_bad.def
# Hand-written broken tile layout for the floorplan check: the outline is off
# the plan, clk sits on the west edge, east_out_core misses the y of
# west_in_core, a signal pin lies on Metal5 and no cell or scan chain exists.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hillas_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 700000 ) ;
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 300 350000 ) N ;
    - west_in_core + NET west_in_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 300 300020 ) N ;
    - east_out_core + NET east_out_core + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 599700 301280 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -100 -300 ) ( 100 300 ) + PLACED ( 200160 300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 201120 300 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ;
    - west_in_core ( PIN west_in_core ) ;
    - east_out_core ( PIN east_out_core ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
