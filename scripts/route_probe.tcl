# ----------------------------------------------------------------------------
# route_probe.tcl  global route of a stage database without repair
# ----------------------------------------------------------------------------
# Routes DESIGN (a placed or clocked .odb) with the flow's layer settings
# and prints the router's own usage table, the wire length of clock and
# signal nets, and a summary of the congestion report: overflow by
# direction and region, and the nets named most often in overflowing gcells.
# With SDC set, it also reads the slow libraries and the constraints,
# routes timing-driven with the propagated tree, and prints the timing on
# the global route's parasitics before any repair.
# It changes nothing in the database and writes nothing but REPORT.
#   DESIGN  the .odb    REPORT  congestion report to write
#   SDC     optional constraints of the stage
#   ARGS    optional further global_route arguments
#   NDR     "drop" takes the non-default rules off the clock nets first

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M5} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

set timing [expr {[info exists ::env(SDC)] && $::env(SDC) ne ""}]
set here [file dirname [file normalize [info script]]]
if {$timing} {
  source $here/load_design.tcl
  set ::env(NSP_FLOW_DIR) [file join $here .. flow]
  source $::env(NSP_FLOW_DIR)/parasitics.tcl
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_db $::env(DESIGN)
}
source [file join $here .. flow route_pre.tcl]
source [file join $here .. flow grt_layers.tcl]

if {[info exists ::env(NDR)] && $::env(NDR) eq "drop"} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "PROBE non-default rule taken off $dropped nets"
}

set report $::env(REPORT)
set extra [expr {[info exists ::env(ARGS)] ? $::env(ARGS) : ""}]
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
  -congestion_report_file $report -verbose {*}$extra

if {$timing} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} -digits 1
  # Rising clock arrival at the clk registers, late, slow corner
  # (the measure of the clock report: mean of early and late arrival)
  if {![namespace exists ::clock_arrival]} {
    source /opt/signoff/sdc.tcl
  }
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found clk]} {
      lappend arrivals [lindex [dict values [dict get $found clk]] 0]
    }
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  puts [format "PROBE clk register arrival: %d pins, min %.1f, mean %.1f, max %.1f ps" [llength $arrivals] \
    [expr {[lindex $arrivals 0] * 1e12}] [expr {$sum / [llength $arrivals] * 1e12}] [expr {[lindex $arrivals end] * 1e12}]]
  foreach name {clk clkbuf_0_clk_regs delaynet_52_clk} {
    set db_net [[ord::get_db_block] findNet $name]
    if {$db_net ne "NULL"} {
      report_net -digits 1 $name
    }
  }
}

# ============================================================================
# Wire length of clock and signal nets
# ============================================================================
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
puts "PROBE clock nets [llength $clock_nets]"

# Routed length against the half perimeter of the pins' box, for the clock
# nets whose route runs furthest beyond it (layer lengths from the router)
set detours {}
foreach net $clock_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]
  # one entry for each layer of the technology, in its order; cut layers
  # hold via counts, which are left out of the length
  set lengths {}
  set routed 0.0
  foreach length [grt::route_layer_lengths $net] layer [[ord::get_db_tech] getLayers] {
    if {$layer ne "" && [$layer getType] eq "ROUTING" && $length ne ""} {
      lappend lengths "[$layer getName]:[format %.0f [expr {$length / $dbu}]]"
      set routed [expr {$routed + $length / $dbu}]
    }
  }
  lappend detours [list [$net getName] [llength $xs] $hpwl $routed [expr {$routed - $hpwl}] $lengths]
}
set detours [lsort -real -decreasing -index 4 $detours]
set excess 0.0
set total 0.0
foreach entry $detours {
  set excess [expr {$excess + [lindex $entry 4]}]
  set total [expr {$total + [lindex $entry 3]}]
}
puts [format "PROBE clock nets routed %.0f um, %.0f um beyond their pins' half perimeters" $total $excess]
puts "PROBE clock nets furthest beyond their half perimeter (pins, hpwl um, routed um, excess um, um by layer):"
foreach entry [lrange $detours 0 24] {
  lassign $entry name pins hpwl routed extra lengths
  puts [format "PROBE   %-52s %5d %8.1f %8.1f %8.1f  %s" $name $pins $hpwl $routed $extra $lengths]
}

# ============================================================================
# Congestion report
# ============================================================================
# FastRoute writes one marker for each overflowing gcell edge: its type
# (horizontal or vertical congestion), the nets through it, capacity, usage
# and overflow, and a box.
# The report of the last round is kept only where overflow is left; else
# the last of the intermediate reports (every fifth round) is read.
if {![file exists $report]} {
  set rounds [lsort -integer [lmap f [glob -nocomplain [file rootname $report]-*[file extension $report]] {
    regsub {.*-(\d+)\.[^.]*$} $f {\1}
  }]]
  if {![llength $rounds]} {
    puts "PROBE congestion report: none written, the first route had no overflow"
    exit 0
  }
  set report "[file rootname $report]-[lindex $rounds end][file extension $report]"
  puts "PROBE no overflow at the end; reading the intermediate report $report"
}
set stream [open $report]
set markers {}
set current {}
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set current [dict create type $type nets {} overflow 0 usage 0 capacity 0]
  } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> net]} {
        lappend nets $net
      }
    }
    dict set current nets $nets
  } elseif {[regexp {capacity:\s*(\d+)\s+usage:\s*(\d+)\s+overflow:\s*(-?\d+)} $line -> capacity usage overflow]} {
    dict set current capacity $capacity
    dict set current usage $usage
    dict set current overflow $overflow
  } elseif {[regexp {^bbox = \( *([-0-9.e]+), *([-0-9.e]+) *\) - \( *([-0-9.e]+), *([-0-9.e]+) *\)} $line -> x0 y0 x1 y1]} {
    dict set current box [list $x0 $y0 $x1 $y1]
    lappend markers $current
  } elseif {$line ne "" && ![regexp {^(comment|congestion information|layer)} $line]} {
    if {![dict exists $current type]} {
      error "route_probe: unparsed line in $report: $line"
    }
  }
}
close $stream
puts "PROBE overflow markers [llength $markers] in $report"

# Overflow by type and by a 5 x 5 grid over the die
set die [$block getDieArea]
set width  [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set by_type {}
set by_region {}
set by_net {}
foreach marker $markers {
  dict incr by_type [dict get $marker type] [dict get $marker overflow]
  lassign [dict get $marker box] x0 y0 x1 y1
  set column [expr {min(4, int(5 * ($x0 + $x1) / 2 / $width))}]
  set row    [expr {min(4, int(5 * ($y0 + $y1) / 2 / $height))}]
  dict incr by_region "$row,$column" [dict get $marker overflow]
  foreach net [dict get $marker nets] {
    dict incr by_net $net
  }
}
dict for {type overflow} $by_type {
  puts [format "PROBE %-24s overflow %d" $type $overflow]
}
puts "PROBE overflow by region, north row first, west column first:"
for {set row 4} {$row >= 0} {incr row -1} {
  set cells {}
  for {set column 0} {$column < 5} {incr column} {
    lappend cells [format %6d [expr {[dict exists $by_region "$row,$column"] ? [dict get $by_region "$row,$column"] : 0}]]
  }
  puts "PROBE   [join $cells]"
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $by_net]
puts "PROBE nets named most often in overflowing gcells:"
foreach {net count} [lrange $ranked 0 39] {
  set db_net [$block findNet $net]
  set kind [expr {$db_net eq "NULL" ? "?" : [$db_net getSigType]}]
  puts [format "PROBE   %5d  %-6s %s" $count $kind $net]
}
set worst [lrange [lsort -integer -decreasing -index 1 [lmap m $markers {list [dict get $m box] [dict get $m overflow] [dict get $m usage] [dict get $m capacity] [dict get $m type]}]] 0 19]
puts "PROBE worst gcell edges (box um, overflow, usage, capacity, type):"
foreach entry $worst {
  puts "PROBE   $entry"
}
