# ----------------------------------------------------------------------------
# relocate_across.tcl  two registers across the SRAM from their leaf
# ----------------------------------------------------------------------------
# Lower-left corners in um. The SRAM covers 80.0 to 113.25 by 20.0 to 66.8.
# east_reg_0 and east_reg_1 stand east of it and their leaf (the west one)
# west of it, so both are handed to the east leaf. That leaf's own
# registers stand north-west of the SRAM, so its sinks' centre then lies
# west of the SRAM while the leaf stays east of it.

set relocate_places {
  u_ram              80.000  20.000
  clkbuf_0_clk       60.000  10.000
  clkbuf_1_0__f_clk  70.000  45.000
  west_reg_0         64.000  40.000
  west_reg_1         64.000  43.000
  west_reg_2         64.000  46.000
  west_reg_3         64.000  49.000
  east_reg_0        118.000  52.000
  east_reg_1        118.000  55.000
  clkbuf_1_1__f_clk 116.000  62.000
  north_reg_0        18.000  69.500
  north_reg_1        20.000  72.000
  north_reg_2        22.000  70.500
}
