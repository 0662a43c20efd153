# ----------------------------------------------------------------------------
# path_skew.tcl  failing setup paths split into launch clock, data and capture
# ----------------------------------------------------------------------------
# Env: DESIGN, SPEF (optional; else the placement estimate), COUNT (paths,
# default 500). For each failing clk-to-clk setup path at the slow corner it
# prints launch and capture clock arrival, data delay and slack, then sums
# how much of the failing slack the clock skew accounts for, by the pair of
# clock groups (the clock gate above each register, or "ungated").

source [file dirname [info script]]/load_design.tcl

set ::clock_tree_built 1
set ::env(NSP_FLOW_DIR) [file normalize [file dirname [info script]]/../flow]
source /opt/signoff/sdc.tcl
read_sdc flow/nsp_func.sdc
source $::env(NSP_FLOW_DIR)/parasitics.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 500}]

# Rising clk arrival at a clock pin, ps, as the sign-off measure counts it.
proc clock_pin_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]
}

proc gate_above {pin_name} {
  set block [ord::get_db_block]
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return "?"
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "ungated"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return "ungated"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "ungated"
}

set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
if {![llength $paths]} {
  puts "PATH SKEW: no failing setup path"
  exit 0
}
set pairs [dict create]
set total_skew 0.0
set rows 0
puts [format "%-52s %-52s %8s %8s %8s %8s" startpoint endpoint "launch" "capture" "data" "slack"]
foreach path $paths {
  set end_pin [$path pin]
  set start_pin [get_property $path startpoint]
  if {$start_pin eq "" || [get_property $start_pin is_port]} {
    continue
  }
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  set slack [expr {[$path slack] * 1e12}]
  # Clock pin arrival of launch and capture registers, late for launch.
  set start_inst [join [lrange [split $start_name /] 0 end-1] /]
  set end_inst [join [lrange [split $end_name /] 0 end-1] /]
  set launch_pin [get_pins -quiet "$start_inst/CLK"]
  set capture_pin [get_pins -quiet "$end_inst/CLK"]
  if {$launch_pin eq "" || $capture_pin eq ""} {
    continue
  }
  set launch [clock_pin_arrival $launch_pin]
  set capture [clock_pin_arrival $capture_pin]
  if {$launch eq "" || $capture eq ""} {
    continue
  }
  set data [expr {[$path data_arrival_time] * 1e12 - $launch}]
  set skew [expr {$launch - $capture}]
  set key "[gate_above $start_name] -> [gate_above $end_name]"
  dict incr pairs $key
  set total_skew [expr {$total_skew + $skew}]
  incr rows
  if {$rows <= 40} {
    puts [format "%-52s %-52s %8.1f %8.1f %8.1f %8.1f" [string range $start_inst 0 51] \
      [string range $end_inst 0 51] $launch $capture $data $slack]
  }
}
puts [format "failing register paths: %d, mean launch less capture %.1f ps" $rows \
  [expr {$rows ? $total_skew / $rows : 0}]]
foreach {key n} [lsort -stride 2 -index 1 -integer -decreasing [dict get $pairs]] {
  puts [format "%5d  %s" $n $key]
}
