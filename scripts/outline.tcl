# ----------------------------------------------------------------------------
# outline.tcl  core and die from the synthesized netlist
# ----------------------------------------------------------------------------
# Core area is the cell area, with flip-flops at the size of their scan
# twins, plus the macros, at 54% utilization, 3:2 west-east by north-south.
# The height is a row count of 4 modulo 8, which keeps the M4 pins of
# macros flush with the north edge on track, and the die adds 1.08 um.

source [file dirname [info script]]/load_design.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]
      && ![string match *sync_stage* [$inst getName]] && ![string match *reset_sync* [$inst getName]]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$scan getWidth] * [$scan getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}

set core_area [expr {($cell_area + $macro_area) / 0.54}]
set rows [expr {int(round(sqrt($core_area / 1.5) / 0.27))}]
set rows [expr {$rows - (($rows - 4) % 8 + 8) % 8}]
if {abs(($rows + 8) * 0.27 - sqrt($core_area / 1.5)) < abs($rows * 0.27 - sqrt($core_area / 1.5))} {
  incr rows 8
}
set height [expr {$rows * 0.27}]
set sites  [expr {int(round(1.5 * $height / 0.054))}]
set width  [expr {$sites * 0.054}]
set margin 1.08

puts [format "cells           %8d, of them %d flip-flops at scan size" $cells $flops]
puts [format "cell area       %10.1f um2" $cell_area]
puts [format "macro area      %10.1f um2" $macro_area]
puts [format "core at 54%%     %10.1f um2" $core_area]
puts [format "core            %.3f x %.3f um (%d rows, %d sites), %.1f%% utilization" \
  $width $height $rows $sites [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "DIE_AREA  = 0 0 %.2f %.2f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
exit 0
