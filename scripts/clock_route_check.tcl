# ----------------------------------------------------------------------------
# clock_route_check.tcl  clock nets against their Steiner length
# ----------------------------------------------------------------------------
# Env: DESIGN (a global-routed .odb), RATIO (default 2.0), SLACK_UM (default
# 20). A clock net fails when its global route runs longer than RATIO times
# its Steiner length plus SLACK_UM.

source [file dirname [info script]]/load_design.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set ratio [expr {[info exists ::env(RATIO)] ? $::env(RATIO) : 2.0}]
set slack [expr {[info exists ::env(SLACK_UM)] ? $::env(SLACK_UM) : 20.0}]

# Steiner length, read back through a wire of 1 fF/um
set_wire_rc -signal -resistance 0 -capacitance 1
set_wire_rc -clock  -resistance 0 -capacitance 1
estimate_parasitics -placement
set scene [sta::cmd_scene]

# A guide is a run of gcells on one layer; its length is the long side less
# one gcell, so that a via stack or a single-gcell guide counts nothing.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "CLOCK ROUTE FAIL: $::env(DESIGN) has no gcell grid (not global-routed)"
  exit 1
}
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]

set checked 0
set failed {}
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  set routed 0.0
  foreach guide $guides {
    set box [$guide getBox]
    set run [expr {max([$box dx], [$box dy]) - $gcell}]
    if {$run > 0} {
      set routed [expr {$routed + $run / $dbu}]
    }
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    puts "CLOCK ROUTE FAIL: clock net [$net getName] is not in the timing network"
    exit 1
  }
  set steiner [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  incr checked
  lappend rows [list [$net getName] $steiner $routed]
  if {$routed > $ratio * $steiner + $slack} {
    lappend failed [list [$net getName] $steiner $routed]
  }
}

if {!$checked} {
  puts "CLOCK ROUTE FAIL: no clock net with a global route in $::env(DESIGN)"
  exit 1
}
puts [format "%-40s %12s %12s %7s" net "Steiner um" "routed um" ratio]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 9] {
  lassign $row name steiner routed
  puts [format "%-40s %12.1f %12.1f %7.2f" $name $steiner $routed [expr {$routed / max($steiner, 1.0)}]]
}
puts "$checked clock nets, [llength $failed] routed longer than $ratio times their Steiner length plus $slack um"
foreach row [lsort -real -decreasing -index 2 $failed] {
  lassign $row name steiner routed
  puts [format "CLOCK ROUTE FAIL: %s routed %.1f um against %.1f um Steiner" $name $routed $steiner]
}
if {[llength $failed]} {
  exit 1
}
puts "CLOCK ROUTE PASS"
