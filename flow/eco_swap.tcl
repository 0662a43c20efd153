# ----------------------------------------------------------------------------
# eco_swap.tcl  closing ECO by threshold voltage only, on the routed block
# ----------------------------------------------------------------------------
# Runs on the detailed route ahead of fill. Each cell on a path that misses
# setup on the extraction takes its SLVT twin, which has the same outline
# and pins, so no wire changes and nothing is routed again. A swap that
# opens a new hold miss is taken back. The full ECO (flow/eco.tcl), which
# adds cells and routes the changed nets again, is tried by make eco-trial
# only: in run 009 its detailed routing of 3,805 changed nets on the routed
# block reported 2.4 million violations at 60% of its first pass.

set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(NSP_FLOW_DIR)/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(NSP_FLOW_DIR)/nsp_flow.sdc

# The routed wires, extracted once: no wire changes after this. The
# extraction runs in a session of its own, on the stage's input database:
# extract_parasitics drops the router's patch wires from the database it
# runs in, and a first run of this script, which extracted here, wrote a
# block without them (25,979 M2 minimum-area faults and GDS wires missing
# at sign-off). A trial (ECO_TRIAL) estimates the wires instead.
if {[info exists ::env(ECO_TRIAL)]} {
  estimate_parasitics -placement
} elseif {[info exists ::nsp_eco_spef]} {
  # After the full ECO (flow/eco_close.tcl), which extracted its own result
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::nsp_eco_spef
  }
} else {
  set spef $::env(RESULTS_DIR)/eco.spef
  set script $::env(RESULTS_DIR)/eco_extract.tcl
  set stream [open $script w]
  puts $stream [list read_db $::env(RESULTS_DIR)/5_2_route.odb]
  puts $stream [list define_process_corner -ext_model_index 0 X]
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $spef]
  close $stream
  file delete -force $spef
  exec openroad -no_init -exit $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    utl::error FLW 994 "ECO swap: the extraction wrote no $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# SLVT stays under 30% of the standard cells, inside the 32% allowed.
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

# The SLVT twin of a cell's master, or "" when it is SLVT already or has
# none, or the twin is barred.
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_(L|R)$} $name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_SL]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */${base}_SL]] == 0} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern ${base}_SL]} {
      return ""
    }
  }
  return $twin
}

# Cells on the data paths of the failing endpoints (launch register too)
proc failing_path_cells {delay limit} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count $limit \
                  -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} {
        continue
      }
      dict set names [get_full_name $cell] [get_property $path slack]
    }
  }
  return $names
}

proc hold_failing_endpoints {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max 0] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

report_worst_slack -max
report_worst_slack -min
report_tns
set hold_before [hold_failing_endpoints]
utl::info FLW 990 "ECO swap: [dict size $hold_before] endpoints miss hold before, SLVT [format %.1f [expr {100 * [slvt_share $block]}]]%"

set swapped [dict create]
for {set round 0} {$round < 8} {incr round} {
  set count 0
  set share [slvt_share $block]
  set cells [llength [$block getInsts]]
  dict for {name slack} [failing_path_cells max 5000] {
    if {$share + double($count) / $cells > 0.30} {
      break
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $swapped $name]} {
      continue
    }
    set twin [slvt_twin $inst]
    if {$twin eq ""} {
      continue
    }
    dict set swapped $name [[$inst getMaster] getName]
    $inst swapMaster $twin
    incr count
  }
  report_worst_slack -max > /dev/null
  set wns [sta::worst_slack -max]
  utl::info FLW 991 [format "ECO swap: round %d, %d cells to SLVT, WNS %.1f ps, TNS %.1f ps" \
    $round $count $wns [sta::total_negative_slack -max]]
  if {!$count} {
    break
  }
}

# Swaps on paths that now miss hold where they did not, or miss by more,
# go back, a round at a time.
for {set round 0} {$round < 6} {incr round} {
  set back 0
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $hold_before $end] && $slack >= [dict get $hold_before $end] - 0.5} {
      continue
    }
    foreach point [get_property $path points] {
      if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} {
        set inst [$block findInst $name]
        $inst swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        incr back
      }
    }
  }
  report_worst_slack -min > /dev/null
  utl::info FLW 992 "ECO swap: hold round $round, $back swaps taken back"
  if {!$back} {
    break
  }
}

utl::info FLW 993 "ECO swap: [dict size $swapped] cells swapped to SLVT, SLVT [format %.1f [expr {100 * [slvt_share $block]}]]%"
report_worst_slack -max
report_worst_slack -min
report_tns
