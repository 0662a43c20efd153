# floorplan_bad.def  outline with one macro turned, one pin on the wrong edge
# and one signal wire on M8
# Bad input for scripts/check_floorplan.tcl: it must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 227340 152280 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4170 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 150930 FS DO 4170 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_cbuf0.u_ram fakeram7_64x256 + FIXED ( 1080 104400 ) FN ;
- u_cbuf1.u_ram fakeram7_64x256 + FIXED ( 1080 1080 ) S ;
- u_hbuf0.u_ram fakeram7_64x256 + FIXED ( 80420 1080 ) FS ;
- u_hbuf1.u_ram fakeram7_64x256 + FIXED ( 113670 1080 ) S ;
- u_vbuf.u_ram fakeram7_64x256 + FIXED ( 97045 104400 ) N ;
- u_pbuf.u_ram fakeram7_64x256 + FIXED ( 193010 104400 ) N ;
- u_ubuf.u_ram fakeram7_64x256 + FIXED ( 193010 1080 ) FS ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 113676 0 ) N ;
- s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 227340 76140 ) W ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ;
- s_axis_tdata[0] ( PIN s_axis_tdata[0] )
  + ROUTED M8 ( 200000 76140 ) ( 227340 * ) ;
END NETS
END DESIGN
