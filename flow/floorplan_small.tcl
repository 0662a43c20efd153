# ----------------------------------------------------------------------------
# floorplan_small.tcl  macro and pin placement, derivative outline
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
# Every SRAM stands on a core edge with its pins toward the logic and its
# read data toward the centre band, as in the base outline. In the smaller
# core the channel buffers face each other across one channel in the
# middle of the south edge instead of standing back to back. In run 023
# u_hbuf1 faced east, its write gate's tree crossed both SRAMs (one net
# routed 306.7 um against 137.4 um) and setup was 125.8 ps short at global
# route; in run 024, with both facing west, the worst paths ran from
# u_hbuf0's read registers, west of it, to the lanes (-36.7 ps). Facing
# each other, both sets of registers and the clock root share the channel
# next to the lanes.
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width  [expr {[$sram_master getWidth] / $dbu}]
set sram_height [expr {[$sram_master getHeight] / $dbu}]

set sram_left    $core_left
set sram_right   [expr {$core_right - $sram_width}]
set sram_centre  [expr {$core_middle - $sram_width / 2}]
set sram_bottom  $core_bottom
set sram_top     [expr {$core_top - $sram_height}]

# Channels on the south edge, west to east: 27.01 um for u_cbuf1's pin
# edge, 37.49 um for the pin edges of u_hbuf0 and u_hbuf1 and the clock
# root, and 27.03 um for u_ubuf's. The offsets are whole sites from the core
# edge.
set hbuf0_x [expr {$core_left + 60.264}]
set hbuf1_x [expr {$core_left + 131.004}]

# u_hbuf0 stands 15.12 um (56 rows, a whole number of M4 pitches) above the
# core's south edge, so that the low layers' traffic between the west
# channel and the channel buffers' channel can pass under it as well as
# north of it (run 029: the strip north of it carried the three misses).
set hbuf0_y [expr {$core_bottom + 15.12}]

set sram_plan [list \
  u_cbuf0 $sram_left   $sram_top    MY   \
  u_cbuf1 $sram_left   $sram_bottom R180 \
  u_hbuf0 $hbuf0_x     $hbuf0_y     R180 \
  u_hbuf1 $hbuf1_x     $sram_bottom MX   \
  u_vbuf  $sram_centre $sram_top    MY   \
  u_pbuf  $sram_right  $sram_top    R0   \
  u_ubuf  $sram_right  $sram_bottom MX   ]

place_srams $sram_plan

# ============================================================================
# Pins
# ============================================================================
place_pins $hbuf0_x $hbuf1_x
