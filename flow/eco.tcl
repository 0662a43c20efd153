# ----------------------------------------------------------------------------
# eco.tcl  closing ECO on the routed block, before fill
# ----------------------------------------------------------------------------
# Runs on the detailed route. It brings the stream port registers back to
# the clk mean, repairs what setup and hold the extraction shows, and
# routes the changed nets again.

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

source $::env(NSP_FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
source $::env(NSP_FLOW_DIR)/nsp_flow.sdc

# A database with detailed wires is extracted; a global route alone, as in a
# trial of this script, is estimated.
define_process_corner -ext_model_index 0 X

proc update_parasitics {} {
  if {[info exists ::env(ECO_TRIAL)]} {
    estimate_parasitics -placement
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco.spef
    read_spef $::env(RESULTS_DIR)/eco.spef
  }
  report_worst_slack -max > /dev/null
}

proc clock_arrival_ps {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [expr {[dict get $found clk slow] * 1e12}]
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ============================================================================
# Late port registers
# ============================================================================
# The stream input registers sit behind their own clock gate. In run 005
# the clock-tree stage took that gate for an early port register and put
# three delay buffers in front of it, so that its 128 registers came out
# 65 ps after the clk mean, beyond sign-off's port window. The gate's clock
# input moves to the tree net that brings them back to the mean, and the
# delay buffers left without loads are taken out. Clock gates are not port
# registers here.
proc port_register_pins {ports direction} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  set clock_pins {}
  foreach path $paths {
    set end [expr {$direction eq "in" ? "endpoint" : "startpoint"}]
    set cell [get_cells -of_objects [get_property $path $end]]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend clock_pins $pin
      }
    }
  }
  return [lsort -unique $clock_pins]
}

# The clock gate above a register's clock pin, through tree buffers.
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Tree nets of clk and the arrival at each driver.
proc clk_tree_candidates {block} {
  set candidates {}
  set frontier [list [[$block findBTerm clk] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set arrival [clock_arrival_ps [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
        if {$arrival ne ""} {
          lassign [$iterm getAvgXY] ok x y
          lappend candidates [list $net $arrival $x $y]
        }
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $candidates
}

# Cells as routed, so that only new and resized ones move later
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

update_parasitics
source $::env(NSP_FLOW_DIR)/route_pre.tcl
global_route -start_incremental
set port_pins [port_register_pins [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*]}] in]
set touched_nets {}
for {set round 0} {$round < 4} {incr round} {
  set register_mean [mean_clock_arrival clk slow]
  set gates [dict create]
  foreach pin $port_pins {
    set arrival [clock_arrival_ps $pin]
    if {$arrival eq "" || $arrival <= $register_mean + 25.0} {
      continue
    }
    set gate [clock_gate_above [sta::sta_to_db_pin $pin]]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $arrival
    }
  }
  if {![dict size $gates]} {
    break
  }
  set candidates [clk_tree_candidates $block]
  dict for {gate_name arrivals} $gates {
    set gate [$block findInst $gate_name]
    set clock_input [$gate findITerm CLK]
    set late [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $register_mean}]
    set input_arrival [clock_arrival_ps [iterm_pin $clock_input]]
    set target [expr {$input_arrival - $late}]
    lassign [$clock_input getAvgXY] ok gate_x gate_y
    set choice ""
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      if {$net eq [$clock_input getNet]} {
        continue
      }
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
      set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
      if {$choice eq "" || $cost < [lindex $choice 0]} {
        set choice [list $cost $net $arrival]
      }
    }
    if {$choice eq ""} {
      continue
    }
    lassign $choice cost net arrival
    set old_net [$clock_input getNet]
    $clock_input disconnect
    $clock_input connect $net
    lappend touched_nets $net

    # Buffers that fed only the gate
    while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set input_net [[$driver findITerm A] getNet]
      utl::info FLW 974 "[$driver getName] left without loads, removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $input_net
    }
    lappend touched_nets $old_net
    utl::info FLW 971 [format "%s: registers %.1f ps late, clock input moved to %s at %.1f ps (target %.1f)" \
      $gate_name $late [$net getName] $arrival $target]
  }
  update_parasitics
}

# A register that the move left early gets a delay buffer on its own clock
# net, one a round, as in the clock-tree stage.
set serial 0
for {set round 0} {$round < 6} {incr round} {
  set register_mean [mean_clock_arrival clk slow]
  set early [dict create]
  foreach pin $port_pins {
    set arrival [clock_arrival_ps $pin]
    if {$arrival ne "" && $arrival < $register_mean - 25.0} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {![dict size $early]} {
    break
  }
  dict for {net_name pins} $early {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x / $dbu}]
      set sum_y [expr {$sum_y + $y / $dbu}]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] \
      -buffer_name "eco_clock_delay_$serial" -net_name "eco_clock_delay_net_$serial"
    set old_net [$block findNet [string map {\\ {}} $net_name]]
    if {$old_net ne "NULL"} {
      lappend touched_nets $old_net
    }
    incr serial
  }
  update_parasitics
}
utl::info FLW 973 "ECO: $serial clock delay buffers for early port registers"

# ============================================================================
# Setup and hold on the extraction
# ============================================================================
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 4 -verbose

set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
}
# A reach of 100 um, as at global route (flow/grt_pre.tcl)
detailed_placement -max_displacement {100 100}
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_connect
utl::info FLW 972 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength [lsort -unique $touched_nets]] nets to route again"

# ============================================================================
# Route the changed nets
# ============================================================================
if {[info exists ::env(ECO_TRIAL)]} {
  global_route -end_incremental
  report_tns
  report_wns
  return
}

foreach net [lsort -unique $touched_nets] {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
# Rerouted nets can break antenna rules again: one round of diodes, as the
# detailed-route stage does.
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
update_parasitics
report_tns
report_wns
report_worst_slack -min
