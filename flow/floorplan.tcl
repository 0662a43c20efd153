# ----------------------------------------------------------------------------
# floorplan.tcl  macro and pin placement
# ----------------------------------------------------------------------------

source $::env(NSP_FLOW_DIR)/floorplan_common.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set core         [$block getCoreArea]
set core_left    [expr {[$core xMin] / $dbu}]
set core_right   [expr {[$core xMax] / $dbu}]
set core_bottom  [expr {[$core yMin] / $dbu}]
set core_top     [expr {[$core yMax] / $dbu}]
set core_middle  [expr {($core_left + $core_right) / 2}]

# ============================================================================
# Macros
# ============================================================================
# Every SRAM stands on a core edge with its pins toward the logic. In R0 the
# pins are on the west edge and the read data in the lowest 12.3 um, so the
# orientations below turn the pin edge inward and the read data toward the
# centre band. u_hbuf0 and u_hbuf1 stand back to back on the centre line.
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width  [expr {[$sram_master getWidth] / $dbu}]
set sram_height [expr {[$sram_master getHeight] / $dbu}]

set sram_left   $core_left
set sram_right  [expr {$core_right - $sram_width}]
set sram_west   [expr {$core_middle - $sram_width}]
set sram_centre [expr {$core_middle - $sram_width / 2}]
set sram_bottom $core_bottom
set sram_top    [expr {$core_top - $sram_height}]

set sram_plan [list \
  u_cbuf0 $sram_left    $sram_top    MY   \
  u_cbuf1 $sram_left    $sram_bottom R180 \
  u_hbuf0 $sram_west    $sram_bottom MX   \
  u_hbuf1 $core_middle  $sram_bottom R180 \
  u_vbuf  $sram_centre  $sram_top    MY   \
  u_pbuf  $sram_right   $sram_top    R0   \
  u_ubuf  $sram_right   $sram_bottom MX   ]

place_srams $sram_plan

# ============================================================================
# Pins
# ============================================================================
# u_hbuf0 and u_hbuf1 stand back to back, so clk is placed on the line
# between them.
place_pins $sram_west $core_middle
