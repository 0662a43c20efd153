# ----------------------------------------------------------------------------
# path_skew.tcl  failing setup paths split into launch clock, data and capture
# ----------------------------------------------------------------------------
# Env: DESIGN, SPEF (optional; else the placement estimate), COUNT (paths,
# default 500). For each failing clk-to-clk setup path at the slow corner it
# prints launch and capture clock arrival, data delay and slack, then sums
# how much of the failing slack the clock skew accounts for, by the pair of
# clock groups (the clock gate above each register, or "ungated").

source [file dirname [info script]]/load_design.tcl
source [file dirname [info script]]/clock_gates.tcl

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

# The clock gate above the register of an STA pin
proc register_gate {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return "?"
  }
  set clock [[$iterm getInst] findITerm CLK]
  if {$clock eq "NULL"} {
    return "?"
  }
  return [gate_above $clock]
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
  set launch [clk_arrival_ps $launch_pin]
  set capture [clk_arrival_ps $capture_pin]
  if {$launch eq "" || $capture eq ""} {
    continue
  }
  set data [expr {[$path data_arrival_time] * 1e12 - $launch}]
  set skew [expr {$launch - $capture}]
  set key "[register_gate $start_pin] -> [register_gate $end_pin]"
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
