# ----------------------------------------------------------------------------
# clock_groups.tcl  clk register arrival by clock gate
# ----------------------------------------------------------------------------
# Env: DESIGN, SPEF (optional; else the placement estimate), CSV (optional).
# Groups the clk registers by the clock gate above them (or none) and prints
# each group's arrival at the slow corner, latest mean first.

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
report_worst_slack -max > /dev/null

set groups [dict create]
set all {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  set arrival [clk_arrival_ps $pin]
  if {$arrival eq ""} {
    continue
  }
  dict lappend groups [gate_above $clock] $arrival
  lappend all $arrival
}
if {![llength $all]} {
  puts "CLOCK GROUPS FAIL: no clk register arrival found"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

set rows {}
dict for {gate times} $groups {
  set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $gate [llength $times] [tcl::mathfunc::min {*}$times] $group_mean [tcl::mathfunc::max {*}$times]]
}
set rows [lsort -real -decreasing -index 3 $rows]
puts [format "clk registers %d, mean %.1f ps, %d groups" [llength $all] $mean [llength $rows]]
puts [format "%-64s %6s %8s %8s %8s %8s" gate regs "min ps" "mean ps" "max ps" "mean-all"]
foreach row $rows {
  lassign $row gate count low group_mean high
  puts [format "%-64s %6d %8.1f %8.1f %8.1f %+8.1f" $gate $count $low $group_mean $high [expr {$group_mean - $mean}]]
}
if {[info exists ::env(CSV)]} {
  set stream [open $::env(CSV) w]
  puts $stream "gate,registers,min_ps,mean_ps,max_ps"
  foreach row $rows {
    puts $stream [join $row ,]
  }
  close $stream
}
