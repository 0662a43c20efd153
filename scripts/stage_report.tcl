# ----------------------------------------------------------------------------
# stage_report.tcl  register-to-register stage use in lanes and scalar unit
# ----------------------------------------------------------------------------
# A stage is one rank of pipeline registers of a unit, named by its prefix
# (operand_, stage1_, stage2_ ...), and its time is the longest path from a
# launching clock pin, clock-to-output included, into any bit of the rank at
# the slow corner. Exponent and control registers of a rank run beside its
# mantissa or product path and share its stage. A register outside a rank
# (accumulator, register file) is a stage of its own.
# Every stage must use at least 612 ps (65% of 941 ps) and close. A stage
# narrower than 8 bits is taken as pipeline control (valid, slot, select),
# whose short path is expected, and must only close.

source [file dirname [info script]]/load_design.tcl

set minimum 612.0
set data_width 8
set units [expr {[info exists ::env(UNITS)] ? $::env(UNITS) : {*u_lane* *u_scalar*}}]
set sdc   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/nsp_func.sdc"}]

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
set ::env(NSP_FLOW_DIR) [file normalize [file dirname [info script]]/../flow]
source /opt/signoff/sdc.tcl
read_sdc $sdc
source $::env(NSP_FLOW_DIR)/parasitics.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[file extension $::env(DESIGN)] eq ".odb"} {
  estimate_parasitics -placement
}

# ---- Data pins of the unit registers -------------------------------------------
set endpoints {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {![string match */D $name]} {
    continue
  }
  foreach pattern $units {
    if {[string match $pattern $name]} {
      lappend endpoints $pin
      break
    }
  }
}
if {![llength $endpoints]} {
  puts "STAGE FAIL: no registers match $units in $::env(DESIGN)"
  exit 1
}

# ---- Longest path into each register -------------------------------------------
set paths [find_timing_paths -to $endpoints -path_delay max \
  -group_path_count [llength $endpoints] -endpoint_path_count 1 -sort_by_slack]

# The stage time is the data arrival less the late clock arrival at the
# launching register, as /opt/signoff/sdc.tcl measures it once the tree is
# built. With ideal clocks that measure also takes in paths of other clock
# tags, so the latency is zero there. Path objects go stale once other
# timing queries run, so each is read out in one go first.
proc launch_latency {start} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return 0.0
  }
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
      if {[dict size $late]} {
        return [tcl::mathfunc::max {*}[dict values $late]]
      }
    }
  }
  return 0.0
}

set records {}
foreach path $paths {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end_name [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  lappend records [list $start [$path data_arrival_time] [get_property $path slack] $end_name]
}

# Synthesis names some flip-flops after a wire that they drive. In the
# lane, writeback[n].value is stage2_sum and scalar_sources holds stage2_sum
# beside the accumulator.
set aliases {
  {^(.*u_lane\.)writeback\[[0-9]+\]\.value$} {\1stage2}
  {^(.*u_lane\.)scalar_sources$}               {\1stage2}
}

set stages [dict create]
foreach record $records {
  lassign $record start arrival slack end_name
  set start_iterm [sta::sta_to_db_pin $start]
  if {$start_iterm eq "NULL" || ![[[$start_iterm getInst] getMaster] isSequential]} {
    continue
  }
  set time [expr {($arrival - [launch_latency $start]) * 1e12}]
  regsub {/D$} $end_name {} bit
  regsub {\$.*$} $bit {} bit
  regsub {\[[0-9]+\]$} $bit {} register
  regsub {^(.*\.)?(operand|stage[0-9]+)_[^.]*$} $register {\1\2} register
  foreach {pattern rank} $aliases {
    regsub $pattern $register $rank register
  }
  if {![dict exists $stages $register]} {
    dict set stages $register [list 0.0 1e9 {}]
  }
  lassign [dict get $stages $register] longest worst bits
  if {$bit ni $bits} {
    lappend bits $bit
  }
  dict set stages $register [list [expr {max($longest, $time)}] [expr {min($worst, $slack)}] $bits]
}

set rows {}
dict for {register values} $stages {
  lassign $values longest worst bits
  lappend rows [list $register $longest $worst [llength $bits]]
}
set rows [lsort -real -index 1 $rows]

set thin 0
set open 0
puts [format "%-60s %5s %9s %9s" register bits "time ps" "slack ps"]
foreach row $rows {
  lassign $row register longest worst bits
  set mark ""
  if {$bits < $data_width} {
    set mark " control"
  } elseif {$longest < $minimum} {
    set mark " thin"
    incr thin
  }
  if {$worst < 0} {
    append mark " open"
    incr open
  }
  puts [format "%-60s %5d %9.1f %9.1f%s" $register $bits $longest $worst $mark]
}
puts ""
puts "stages [llength $rows], below $minimum ps: $thin, failing setup: $open"

if {![llength $rows]} {
  puts "STAGE FAIL: no register-to-register path found"
  exit 1
}
if {$thin || $open} {
  puts "STAGE FAIL: $thin thin stages, $open stages that do not close"
  exit 1
}
puts "STAGE PASS"
exit 0
