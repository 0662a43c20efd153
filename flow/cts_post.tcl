# ----------------------------------------------------------------------------
# cts_post.tcl  branch balance, SRAM branch, reg_clk balance, timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set ::clock_tree_built 1
source $::env(NSP_FLOW_DIR)/nsp_flow.sdc
estimate_parasitics -placement

# Mean of early and late arrival of a rising clock at a pin, slow corner, ps.
# It uses the measure of /opt/signoff/sdc.tcl, which the SDC has sourced, so
# that the SRAM lead is counted as the mean register arrival is. Timing must
# be up to date (update_arrivals) before the first call after a change.
proc update_arrivals {} {
  report_worst_slack -max > /dev/null
}

proc rising_clock_arrival {pin_name clock} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found $clock slow]} {
    return ""
  }
  return [expr {[dict get $found $clock slow] * 1e12}]
}

proc iterm_path {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ============================================================================
# Gated and ungated branches
# ============================================================================
source $::env(NSP_FLOW_DIR)/clock_balance.tcl

# ============================================================================
# SRAM branch
# ============================================================================
# Each SRAM's clock gate moves beside its clock pin and is fed from the
# ungated clk tree net that makes the pin's clock arrive 40 to 80 ps before
# the mean register arrival. An early macro clock removes most of the hold
# buffering at its inputs.
set register_mean [expr {[mean_clock_arrival clk slow]}]
set sram_target   [expr {$register_mean - 60}]
utl::info FLW 951 [format "clk mean register arrival %.1f ps, SRAM target %.1f ps" $register_mean $sram_target]

set tree_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend frontier [$output getNet]
    }
  }
}

set candidates {}
update_arrivals
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [rising_clock_arrival [iterm_path $iterm] clk]
      if {$arrival ne ""} {
        lassign [$iterm getAvgXY] ok x y
        lappend candidates [list $net $arrival $x $y]
      }
    }
  }
}

# Each gate beside its SRAM's clock pin, just inside the core
set core [$block getCoreArea]
set srams {}
foreach {sram_name gate_name} $::nsp_sram_clocks {
  set pin [[$block findInst $sram_name] findITerm clk]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set gate [$block findInst $gate_name]
  $gate setLocation [expr {int(max([$core xMin], min([$core xMax] - 2000, $pin_x)))}] \
                    [expr {int(max([$core yMin], min([$core yMax] - 2000, $pin_y)))}]
  $gate setPlacementStatus PLACED
  dict set srams $sram_name [dict create gate $gate x $pin_x y $pin_y offset 25.0 tried {} best {}]
}

# The window is 50 to 70 ps, inside the 40 to 80 ps asked for, because
# repair moved the register mean by 6.5 ps in run 004, which took two SRAMs
# past 80 ps.
# Each pass feeds every SRAM still outside the window from the net whose
# arrival, plus the offset that the buffer and wire added last time, comes
# nearest the target, and then times all of them once.
for {set pass 0} {$pass < 10} {incr pass} {
  set open 0
  dict for {sram_name state} $srams {
    set best [dict get $state best]
    if {$best ne "" && [lindex $best 1] >= 50 && [lindex $best 1] <= 70} {
      continue
    }
    set choice ""
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      if {[$net getName] in [dict get $state tried]} {
        continue
      }
      set distance [expr {(abs($x - [dict get $state x]) + abs($y - [dict get $state y])) / $dbu}]
      set cost [expr {abs($arrival + [dict get $state offset] - $sram_target) + 0.2 * $distance}]
      if {$choice eq "" || $cost < [lindex $choice 0]} {
        set choice [list $cost $net $arrival]
      }
    }
    if {$choice eq ""} {
      continue
    }
    lassign $choice cost net net_arrival
    [[dict get $state gate] findITerm CLK] connect $net
    dict set srams $sram_name tried [concat [dict get $state tried] [list [$net getName]]]
    dict set srams $sram_name trial [list $net $net_arrival]
    incr open
  }
  if {!$open} {
    break
  }

  estimate_parasitics -placement
  update_arrivals
  dict for {sram_name state} $srams {
    if {![dict exists $state trial]} {
      continue
    }
    lassign [dict get $state trial] net net_arrival
    set arrival [rising_clock_arrival "$sram_name/clk" clk]
    set lead [expr {$register_mean - $arrival}]
    dict set srams $sram_name offset [expr {$arrival - $net_arrival}]
    set best [dict get $state best]
    if {$best eq "" || abs($lead - 60) < abs([lindex $best 1] - 60)} {
      dict set srams $sram_name best [list $net $lead]
    }
    dict unset srams $sram_name trial
  }
}

dict for {sram_name state} $srams {
  lassign [dict get $state best] net lead
  [[dict get $state gate] findITerm CLK] connect $net
  utl::info FLW 952 [format "%s clock from %s, %.1f ps before the register mean" $sram_name [$net getName] $lead]
}

# ============================================================================
# reg_clk balance
# ============================================================================
# reg_clk has far fewer registers and a shorter tree. Buffers at its root
# bring its mean arrival to within 15 ps of clk.
lassign [[$block findBTerm reg_clk] getFirstPinLocation] ok root_x root_y
set root_x [expr {max([[$block getCoreArea] xMin], $root_x) / $dbu}]
set root_y [expr {max([[$block getCoreArea] yMin], $root_y) / $dbu + 1.0}]

# The first round adds half of the buffers that a guess of 20 ps each asks
# for, and later rounds use the delay per buffer measured so far. A round
# that overshoots takes out again the buffer furthest from the port.
set per_buffer 20.0
set inserted {}
set serial 0
set measured_from ""
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set clk_mean [mean_clock_arrival clk slow]
  set reg_clk_mean [mean_clock_arrival reg_clk slow]
  set gap [expr {$clk_mean - $reg_clk_mean}]
  if {$measured_from ne "" && [llength $inserted] > [lindex $measured_from 1]} {
    set per_buffer [expr {max(5.0, ([lindex $measured_from 0] - $gap) / ([llength $inserted] - [lindex $measured_from 1]))}]
  }
  if {abs($gap) <= 15} {
    break
  }
  if {$gap < 0} {
    if {![llength $inserted]} {
      break
    }
    # The buffer on the port net comes out by hand. insert_buffer may name
    # its instance otherwise than asked, and remove_buffers with a name
    # that matches nothing strips every buffer of the block, the clock tree
    # too (a trial of run 011).
    set port_net [[$block findBTerm reg_clk] getNet]
    set root_buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "BUFx4_ASAP7_75t_L"
          && [string match reg_clk_delay_* [[$iterm getInst] getName]]} {
        set root_buffer [$iterm getInst]
      }
    }
    if {$root_buffer eq ""} {
      utl::error FLW 956 "reg_clk balance: no root delay buffer on the port net to take out"
    }
    set output_net [[$root_buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $root_buffer} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $root_buffer
    foreach iterm $loads {
      $iterm connect $port_net
    }
    odb::dbNet_destroy $output_net
    set inserted [lrange $inserted 1 end]
    continue
  }
  if {$measured_from eq ""} {
    set measured_from [list $gap [llength $inserted]]
    set added [expr {max(1, int($gap / $per_buffer / 2))}]
  } else {
    set added [expr {max(1, int(round($gap / $per_buffer)))}]
  }
  for {set index 0} {$index < $added} {incr index} {
    set name "reg_clk_delay_$serial"
    incr serial
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm reg_clk] getNet] getName] \
      -location [list $root_x $root_y] -buffer_name $name
    lappend inserted $name
  }
}
utl::info FLW 953 [format "reg_clk mean %.1f ps, clk mean %.1f ps, after %d root buffers" \
  $reg_clk_mean $clk_mean [llength $inserted]]

# ============================================================================
# Port registers
# ============================================================================
source $::env(NSP_FLOW_DIR)/port_clock.tcl

# ============================================================================
# Scan chains by leaf
# ============================================================================
source $::env(NSP_FLOW_DIR)/scan_reorder.tcl

# ============================================================================
# Timing repair
# ============================================================================
source $::env(NSP_FLOW_DIR)/nsp_flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
