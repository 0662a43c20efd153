# ----------------------------------------------------------------------------
# vt_report.tcl  threshold-voltage mix of the standard cells
# ----------------------------------------------------------------------------
# Taps, fill and decap cells are not counted. SLVT may be at most 32% of
# the cells.

source [file dirname [info script]]/load_design.tcl

set limit 32.0

set counts [dict create L 0 SL 0 R 0]
set areas  [dict create L 0.0 SL 0.0 R 0.0]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {!$total} {
  puts "VT FAIL: no standard cells in $::env(DESIGN)"
  exit 1
}

puts "flavour     cells   share     area um2"
foreach {flavour label} {L LVT SL SLVT R RVT} {
  puts [format "%-7s  %8d  %5.1f%%  %11.1f" $label [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour]]
}
puts [format "%-7s  %8d" total $total]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "VT FAIL: SLVT is %.1f%% of cells, above %.0f%%" $share $limit]
  exit 1
}
puts [format "VT PASS: SLVT is %.1f%% of cells" $share]
exit 0
