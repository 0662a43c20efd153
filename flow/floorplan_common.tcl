# ----------------------------------------------------------------------------
# floorplan_common.tcl  SRAM and pin placement for both outlines
# ----------------------------------------------------------------------------

# ============================================================================
# Macros
# ============================================================================
# The plan lists each SRAM's wrapper, the lower-left corner of its macro in
# um and its orientation.
proc place_srams {plan} {
  set block       [ord::get_db_block]
  set sram_master [[ord::get_db] findMaster fakeram7_64x256]

  set srams {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master} {
      lappend srams $inst
    }
  }
  if {[llength $srams] != 7} {
    utl::error FLW 901 "found [llength $srams] fakeram7_64x256 instances, expected 7"
  }

  foreach {wrapper x y orientation} $plan {
    set found {}
    foreach inst $srams {
      if {[regexp "^${wrapper}\[./\]u_ram\$" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 902 "no single SRAM under $wrapper"
    }
    set name [[lindex $found 0] getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [lindex $found 0] setPlacementStatus FIRM
    utl::info FLW 903 "$name at ($x, $y) $orientation"
  }
}

# ============================================================================
# Pins
# ============================================================================
proc place_edge_pins {names side from to} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set die   [$block getDieArea]
  if {$side in {west east}} {
    set layer M4
    set offset 0.012
    set pitch  0.048
    set size   {0.240 0.024}
  } else {
    set layer M5
    set offset 0.012
    set pitch  0.048
    set size   {0.024 0.240}
  }
  set count [llength $names]
  set step  [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / $dbu}] $along] }
      east  { set location [list [expr {[$die xMax] / $dbu}] $along] }
      south { set location [list $along [expr {[$die yMin] / $dbu}]] }
      north { set location [list $along [expr {[$die yMax] / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Each interface sits on its own edge, in bit order, in the free stretch
# between the macros on that edge. The outlines differ on the south edge
# only, where the stretches end at u_hbuf0 and u_hbuf1 (the x of each
# macro's lower-left corner in um) and clk stands in the middle of the
# channel between them.
proc place_pins {hbuf0_x hbuf1_x} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]

  set core         [$block getCoreArea]
  set core_left    [expr {[$core xMin] / $dbu}]
  set core_right   [expr {[$core xMax] / $dbu}]
  set core_bottom  [expr {[$core yMin] / $dbu}]
  set core_top     [expr {[$core yMax] / $dbu}]
  set core_middle  [expr {($core_left + $core_right) / 2}]

  set sram_master [[ord::get_db] findMaster fakeram7_64x256]
  set sram_width  [expr {[$sram_master getWidth] / $dbu}]
  set sram_height [expr {[$sram_master getHeight] / $dbu}]
  set sram_right  [expr {$core_right - $sram_width}]
  set sram_centre [expr {$core_middle - $sram_width / 2}]

  set keep_clear 4.0

  # stream in, west, between u_cbuf1 and u_cbuf0
  set stream_in [concat [bus s_axis_tdata 128] s_axis_tvalid s_axis_tlast s_axis_tready]
  place_edge_pins $stream_in west \
    [expr {$core_bottom + $sram_height + $keep_clear}] [expr {$core_top - $sram_height - $keep_clear}]

  # stream out, east, between u_ubuf and u_pbuf
  set stream_out [concat [bus m_axis_tdata 128] m_axis_tvalid m_axis_tlast]
  place_edge_pins $stream_out east \
    [expr {$core_bottom + $sram_height + $keep_clear}] [expr {$core_top - $sram_height - $keep_clear}]

  # AXI4-Lite, north, between u_cbuf0 and u_vbuf
  set register_port [concat \
    s_axil_awvalid s_axil_awready [bus s_axil_awaddr 8] \
    s_axil_wvalid s_axil_wready [bus s_axil_wdata 32] [bus s_axil_wstrb 4] \
    s_axil_bvalid s_axil_bready [bus s_axil_bresp 2] \
    s_axil_arvalid s_axil_arready [bus s_axil_araddr 8] \
    s_axil_rvalid s_axil_rready [bus s_axil_rdata 32] [bus s_axil_rresp 2]]
  place_edge_pins $register_port north \
    [expr {$core_left + $sram_width + $keep_clear}] [expr {$sram_centre - $keep_clear}]

  # clock, south, between u_hbuf0 and u_hbuf1
  set clock_x [expr {($hbuf0_x + $sram_width + $hbuf1_x) / 2}]
  place_edge_pins clk south [expr {$clock_x - 0.024}] [expr {$clock_x + 0.024}]

  # resets, register clock, test control and scan inputs, south-west
  set test_port [concat [bus scan_in 16] test_mode scan_en reg_rst_n rst_n reg_clk]
  place_edge_pins $test_port south \
    [expr {$core_left + $sram_width + $keep_clear}] [expr {$hbuf0_x - $keep_clear}]

  # scan outputs, south-east
  place_edge_pins [bus scan_out 16] south \
    [expr {$hbuf1_x + $sram_width + $keep_clear}] [expr {$sram_right - $keep_clear}]
}
