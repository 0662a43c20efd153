# ----------------------------------------------------------------------------
# check_constraints.tcl  one SDC read against a placed design
# ----------------------------------------------------------------------------
# Fails on a name in the SDC that matches nothing and, unless the mode is
# shift, on any unconstrained endpoint or unclocked register.

source [file dirname [info script]]/load_design.tcl

set sdc  $::env(SDC)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::env(NSP_FLOW_DIR) [file normalize [file dirname [info script]]/../flow]
source $::env(NSP_FLOW_DIR)/parasitics.tcl

# Every pattern of every query in the SDC must find something.
set ::unmatched {}
proc check_patterns {query arguments} {
  if {"-of_objects" in $arguments || ![llength $arguments]} {
    return
  }
  set flags [lrange $arguments 0 end-1]
  foreach pattern [lindex $arguments end] {
    if {![llength [::nsp_$query {*}$flags -quiet $pattern]]} {
      lappend ::unmatched "$query $pattern"
    }
  }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::nsp_$query
  proc $query {args} "
    check_patterns $query \$args
    return \[::nsp_$query {*}\$args\]
  "
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::nsp_$query $query
}

set failures 0
puts "constraints $sdc, mode $mode"
foreach query $::unmatched {
  puts "  FAIL matches nothing: $query"
  incr failures
}

# In shift, the clock gates' test enable is held at 1, and OpenSTA passes no
# edge through such a gate, so registers behind gates show as unclocked.
set checks {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {$mode eq "shift"} {
  set checks {-multiple_clock -loops -generated_clocks}
  puts "  note: unclocked registers and unconstrained endpoints are not judged in shift"
}
set report [file tempfile temporary]
close $report
check_setup -verbose {*}$checks > $temporary
set file [open $temporary]
set text [string trim [read $file]]
close $file
file delete $temporary
if {$text ne ""} {
  set lines [split $text \n]
  foreach line [lrange $lines 0 29] {
    puts "  $line"
  }
  if {[llength $lines] > 30} {
    puts "  ... [expr {[llength $lines] - 30}] more lines"
  }
  puts "  FAIL check_setup reports problems"
  incr failures
}

if {$failures} {
  puts "CONSTRAINTS FAIL: $sdc"
  exit 1
}
puts "CONSTRAINTS PASS: $sdc"
exit 0
