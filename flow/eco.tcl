# ----------------------------------------------------------------------------
# eco.tcl  closing ECO on the routed block, before fill
# ----------------------------------------------------------------------------
# Runs on the detailed route. It brings the stream port registers back to
# the clk mean, repairs what setup and hold the extraction shows, and
# routes the changed nets again. Hold is then repaired once more on the
# extraction of that routed result, and its new cells routed (at most two
# rounds, and a third for signal slew alone).

set block [ord::get_db_block]

# ECO_STEPS names the steps to run, in this order: balance (groups of
# registers below one clock gate or leaf buffer, and the SRAMs, to the clk
# mean; not run by default, see below), repeat (a repeater on clock nets
# with a slow far end), regclk (reg_clk's root chain), sram (SRAM clock
# lead), sinks (flip-flops on branch nets of the tree to a leaf), clock
# (port registers to the clk mean), design (slew and
# capacitance), setup, hold, reset (shift-mode reset hold) and ports (input
# port buffers). The flow sets its steps in config.mk (section ECO); the
# list below serves a trial without it. Nets that detailed routing left
# with a violation are routed again in every run. A first try on a routed
# block takes a few steps, so that few nets change.
set ::eco_steps {clock design setup hold reset ports}
if {[info exists ::env(ECO_STEPS)]} {
  set ::eco_steps $::env(ECO_STEPS)
}
proc eco_step {name} {
  return [expr {$name in $::eco_steps}]
}
utl::info FLW 970 "ECO steps: $::eco_steps"
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

source $::env(NSP_FLOW_DIR)/parasitics.tcl
# The fill stage does not set the flow's barred cells; repair here keeps
# to the same cells as the stages before it.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(NSP_FLOW_DIR)/nsp_flow.sdc

# A database with detailed wires is extracted; a global route alone, as in a
# trial of this script, is estimated.

# The routed wires are extracted at the start and again after the changed
# nets are routed. In between, a changed net has no wires, so extracting
# again would only repeat the same figures: the timing is brought up to
# date, and new nets count as unrouted.
proc update_parasitics {{extract 0}} {
  if {[info exists ::env(ECO_TRIAL)]} {
    estimate_parasitics -placement
  } elseif {$extract} {
    # In a session of its own, on a copy of the database as it stands,
    # because extract_parasitics drops the router's patch wires from the
    # database it runs in.
    set copy $::env(RESULTS_DIR)/eco_extract.odb
    write_db $copy
    set script $::env(RESULTS_DIR)/eco_extract.tcl
    set stream [open $script w]
    puts $stream [list read_db $copy]
    puts $stream [list define_process_corner -ext_model_index 0 X]
    puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    puts $stream [list write_spef $::env(RESULTS_DIR)/eco.spef]
    close $stream
    file delete -force $::env(RESULTS_DIR)/eco.spef
    exec openroad -no_init -exit $script >@ stdout 2>@ stderr
    # One read for each corner. With a single read the fast corner's hold
    # differs from sign-off's.
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
    }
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
# The stream input registers sit behind their own clock gate. The
# clock-tree stage can take that gate for an early port register and delay
# it, which puts its 128 registers beyond sign-off's port window. The gate's
# clock input moves to the tree net that brings them back to the mean, and
# the delay buffers left without loads are taken out. Clock gates are not
# port registers here.
# Pins and nets are ordered by name, not by handle. Tcl's handles name
# addresses, which differ from one session to the next, and an order by
# handle gives the delay buffers other names and the routing and final
# slack other results on the same database.
proc pins_by_name {pins} {
  set by_name [dict create]
  foreach pin $pins {
    dict set by_name [get_full_name $pin] $pin
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}
proc nets_by_name {nets} {
  set by_name [dict create]
  foreach net $nets {
    dict set by_name [$net getName] $net
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

# On the output side every register in the ports' fanin counts, not only
# the start of each port's worst path, because a register behind another
# register's worse path is still held to the port window.
proc port_register_pins {ports direction} {
  if {$direction eq "in"} {
    set ends {}
    foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
  } else {
    set ends [get_fanin -to $ports -startpoints_only -flat]
  }
  set clock_pins {}
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend clock_pins $pin
      }
    }
  }
  return [pins_by_name $clock_pins]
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

# Cells as routed: footprint and connections. A cell whose master changed
# only in its threshold voltage (the suffix _L, _SL or _R) keeps its pins
# where they were, so only new cells, cells of another size and cells whose
# pins changed nets move later and have their nets routed again.
proc cell_state {inst} {
  set state [list [regsub {_(L|SL|R)$} [[$inst getMaster] getName] {}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

update_parasitics 1
source $::env(NSP_FLOW_DIR)/route_pre.tcl
global_route -start_incremental
# Port registers of clk
# Every port with a budget counts, the reset ports among them, because a
# late reset synchronizer costs shift-mode hold from rst_n. scan_en and
# test_mode are left out, since the flow's constraints leave them free and
# they would bring in every scan flip-flop.
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend budget_inputs $port
  }
}
set port_pins [pins_by_name [concat \
  [port_register_pins $budget_inputs in] \
  [port_register_pins [all_outputs] out]]]
utl::info FLW 982 "ECO: [llength $port_pins] port registers of clk"
# Nets to route again, by name: a repair may remove a net that was listed.
set ::touched_nets {}
proc touch {args} {
  foreach net $args {
    if {$net ne "NULL"} {
      lappend ::touched_nets [$net getName]
    }
  }
}

# The tree net whose driver arrival comes nearest the target, counting
# 0.2 ps for each um from the pin; the net the pin is on, and nets beyond
# reach (um), are left out.
proc nearest_tree_net {candidates current target iterm dbu {reach 1e9}} {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set choice ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {$net eq $current} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$choice eq "" || $cost < [lindex $choice 0]} {
      set choice [list $cost $net $arrival]
    }
  }
  return $choice
}

# Buffers left without loads by a move, up the tree
proc remove_unloaded_buffers {net} {
  set removed {}
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    utl::info FLW 974 "[$driver getName] left without loads, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
  return $net
}

# A clock input to another tree net, and the buffers that it leaves
# without loads out
proc move_clock_input {input net} {
  set old_net [$input getNet]
  $input disconnect
  $input connect $net
  touch $net [remove_unloaded_buffers $old_net]
}

# ============================================================================
# Clock groups to the clk mean
# ============================================================================
# The tree builder balances gated branches coarsely. The registers below
# one clock gate lie within a few ps, but the groups' means can lie tens of
# ps before or after the clk mean. Each group is brought toward the mean at
# one pin: a gate's clock input, or for ungated registers the input of the
# leaf buffer that drives them. A late group's pin moves to the tree net
# that arrives as much earlier; an early group's pin gets delay buffers.
# SRAM clock gates then move to the tree net that gives them 60 ps of lead
# on the new mean.
# The step is not in the flow's steps and is unproven on the routed block.
# A target net must arrive earlier than the pin it takes, which rules out a
# loop of moves.
proc leaf_driver {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

proc register_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]
        || [string match fakeram* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set gate [clock_gate_above $clock]
    if {$gate ne ""} {
      dict lappend groups [list gate [$gate getName]] $clock
      continue
    }
    set driver [leaf_driver $clock]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      dict lappend groups [list leaf [$driver getName]] $clock
    }
  }
  return $groups
}

proc group_arrival {clocks} {
  set sum 0.0
  set count 0
  foreach clock $clocks {
    set arrival [clock_arrival_ps [iterm_pin $clock]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set balance_window 20.0
set delay_per_buffer 22.0
set balance_moves 0
set balance_delays 0
set balance_loads [dict create]
set balance_emptied {}
if {[eco_step balance]} {
  set register_mean [mean_clock_arrival clk slow]
  set candidates [clk_tree_candidates $block]
  dict for {key clocks} [register_groups $block] {
    lassign $key kind name
    set arrival [group_arrival $clocks]
    if {$arrival eq "" || abs($arrival - $register_mean) <= $balance_window} {
      continue
    }
    set inst [$block findInst $name]
    set pin [$inst findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
    set offset [expr {$arrival - $register_mean}]
    if {$offset > 0} {
      set pin_arrival [clock_arrival_ps [iterm_pin $pin]]
      if {$pin_arrival eq ""} {
        continue
      }
      # Within 80 um of the pin, and two new loads a net at most, so that
      # no tree net takes a crowd of far branches that its wire estimate
      # does not know.
      lassign [$pin getAvgXY] ok pin_x pin_y
      set near {}
      foreach candidate $candidates {
        lassign $candidate candidate_net candidate_arrival x y
        if {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu <= 80.0
            && $candidate_arrival < $pin_arrival - 5.0
            && !([dict exists $balance_loads [$candidate_net getName]]
                 && [dict get $balance_loads [$candidate_net getName]] >= 2)} {
          lappend near $candidate
        }
      }
      set choice [nearest_tree_net $near [$pin getNet] [expr {$pin_arrival - $offset}] $pin $dbu]
      if {$choice eq ""} {
        continue
      }
      lassign $choice cost net net_arrival
      # A net below the group itself would close a loop.
      set output [[$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]] getNet]
      if {$net eq $output || [lsearch -exact [lmap clock $clocks {$clock getNet}] $net] >= 0} {
        continue
      }
      set old_net [$pin getNet]
      $pin disconnect
      $pin connect $net
      touch $net $old_net
      lappend balance_emptied [$old_net getName]
      dict incr balance_loads [$net getName]
      incr balance_moves
      utl::info FLW 960 [format "ECO: %s %s, %d registers %+.1f ps, clock moved to %s at %.1f ps" \
        $kind $name [llength $clocks] $offset [$net getName] $net_arrival]
    } else {
      set count [expr {max(1, int(round(-$offset / $delay_per_buffer)))}]
      lassign [$pin getAvgXY] ok x y
      touch [$pin getNet]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [iterm_pin $pin]] \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
          -buffer_name "eco_group_delay_$balance_delays" -net_name "eco_group_delay_net_$balance_delays"
        incr balance_delays
      }
      utl::info FLW 961 [format "ECO: %s %s, %d registers %+.1f ps, %d delay buffers" \
        $kind $name [llength $clocks] $offset $count]
    }
  }
  # Buffers left without loads go once every move is made, because taking
  # one out destroys a net that the candidate list still holds, and
  # connecting to that net crashes the session.
  foreach net_name [lsort -unique $balance_emptied] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      touch [remove_unloaded_buffers $net]
    }
  }
  update_parasitics

  # SRAM clock gates (flow/cts_post.tcl) to 60 ps of lead
  set sram_emptied {}
  set register_mean [mean_clock_arrival clk slow]
  set candidates [clk_tree_candidates $block]
  foreach inst [$block getInsts] {
    if {![string match *u_ram_gate.u_cell [$inst getName]]} {
      continue
    }
    set input [$inst findITerm CLK]
    set sram_clock ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        set sram_clock $iterm
      }
    }
    if {$sram_clock eq ""} {
      continue
    }
    set lead [expr {$register_mean - [clock_arrival_ps [iterm_pin $sram_clock]]}]
    if {abs($lead - 60.0) <= 15.0} {
      continue
    }
    set input_arrival [clock_arrival_ps [iterm_pin $input]]
    set choice [nearest_tree_net $candidates [$input getNet] [expr {$input_arrival + $lead - 60.0}] $input $dbu]
    if {$choice eq ""} {
      continue
    }
    lassign $choice cost net net_arrival
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    touch $net $old_net
    lappend sram_emptied [$old_net getName]
    incr balance_moves
    utl::info FLW 962 [format "ECO: %s lead %.1f ps, input moved to %s at %.1f ps" [$inst getName] $lead [$net getName] $net_arrival]
  }
  foreach net_name [lsort -unique $sram_emptied] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      touch [remove_unloaded_buffers $net]
    }
  }
  update_parasitics
}
if {[eco_step balance]} {
  set register_mean [mean_clock_arrival clk slow]
  set means {}
  dict for {key clocks} [register_groups $block] {
    set arrival [group_arrival $clocks]
    if {$arrival ne ""} {
      lappend means $arrival
    }
  }
  utl::info FLW 964 [format "ECO: clock group means %.1f to %.1f ps on a clk mean of %.1f ps (new wires unrouted)" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $register_mean]
}
utl::info FLW 963 "ECO: clock groups, $balance_moves moves and $balance_delays delay buffers"

# The nearest point to (x, y), in um, that lies 1 um or more outside every
# SRAM and inside the core: the point itself, or one on the edge of the
# union of the SRAMs' outlines, searched on a grid of 1 um steps.
proc free_point {block x y dbu} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / $dbu - 1.0}] [expr {[$box yMin] / $dbu - 1.0}] \
                          [expr {[$box xMax] / $dbu + 1.0}] [expr {[$box yMax] / $dbu + 1.0}]]
    }
  }
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / $dbu}]
  set cy0 [expr {[$core yMin] / $dbu}]
  set cx1 [expr {[$core xMax] / $dbu}]
  set cy1 [expr {[$core yMax] / $dbu}]
  for {set radius 0} {$radius <= 100} {incr radius} {
    set best ""
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1} {
          continue
        }
        set inside 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          return [list $px $py]
        }
      }
    }
  }
  return [list $x $y]
}

# A net's driver and its loads, each with its worst slew (ps, both edges,
# every corner loaded).
proc net_load_slews {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set pin [iterm_pin $iterm]
    set slew 0.0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
    lappend loads [list $iterm $slew]
  }
  return [list $driver $loads]
}
# repair_timing -hold puts its buffers at the driver, and one whose loads
# stand far away drives the long wire with its own small output. Moving it
# toward its loads hangs the wire on the driver instead, and crowds the
# moved buffers beside the SRAMs, where the router's detours add slew. A
# new hold buffer therefore stays where repair put it, and one that drives
# more than 40 um to its farthest load becomes a BUFx4. Cells that are not
# in names count as new.
proc size_far_hold_buffers {block names dbu} {
  set sized 0
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]] || ![string match hold* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {![llength $loads] || ![regexp {^BUFx(\d+)_} [[$inst getMaster] getName] -> own_drive] || $own_drive >= 4} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set own [pins_reach $loads $inst_x $inst_y $dbu]
    if {$own <= 40.0} {
      continue
    }
    set master [[ord::get_db] findMaster [regsub {^BUFx\d+} [[$inst getMaster] getName] BUFx4]]
    if {$master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    touch [$output getNet]
    utl::info FLW 1037 [format "ECO: %s drives %.1f um, now %s" [$inst getName] $own [$master getName]]
    incr sized
  }
  return $sized
}

# The farthest of some pins from a point (database units), in um
proc pins_reach {iterms x y dbu} {
  set far 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set far [expr {max($far, (abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu))}]
  }
  return $far
}

# The mean location of some pins, in database units.
proc iterm_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ============================================================================
# Clock nets with a slow far end
# ============================================================================
# A clock net whose driver and loads lie on opposite sides of the SRAMs can
# be routed round them at over twice its Steiner length. Its far loads then
# see slew over the limit and arrive well after the rest of their group.
# The step (repeat) gives each clock net's loads whose slew on the extraction
# exceeds ECO_REPEAT_SLEW (ps) a buffer of the tree's own size, halfway
# between the driver and their centroid, so that each wire is about half as
# long and the far loads come back toward their group.
set repeat_slew [expr {[info exists ::env(ECO_REPEAT_SLEW)] ? $::env(ECO_REPEAT_SLEW) : 250.0}]
set repeaters 0
if {[eco_step repeat]} {
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [$net isSpecial]} {
      continue
    }
    lassign [net_load_slews $net] driver loads
    set far {}
    foreach load $loads {
      lassign $load iterm slew
      if {$slew > $repeat_slew} {
        lappend far $iterm
        utl::info FLW 995 [format "ECO: %s slew %.1f ps on %s" [get_full_name [iterm_pin $iterm]] $slew [$net getName]]
      }
    }
    if {$driver eq "" || ![llength $far] || [llength $far] == [llength [$net getITerms]] - 1} {
      if {[llength $far]} {
        utl::warn FLW 996 "ECO: every load of [$net getName] is slow; no repeater"
      }
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    lassign [iterm_centroid $far] far_x far_y
    set x [expr {($driver_x + $far_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $far_y) / 2.0 / $dbu}]
    # A point on an SRAM goes to the nearest point 1 um outside every SRAM,
    # because some SRAMs abut.
    lassign [free_point $block $x $y $dbu] x y
    set load_count [expr {[llength [$net getITerms]] - 1}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap iterm $far {iterm_pin $iterm}] \
      -location [list $x $y] \
      -buffer_name "eco_clock_repeater_$repeaters" -net_name "eco_clock_repeater_net_$repeaters"
    touch $net
    utl::info FLW 997 [format "ECO: %s, %d of %d loads behind a repeater at (%.1f, %.1f)" \
      [$net getName] [llength $far] $load_count $x $y]
    incr repeaters
  }
  if {$repeaters} {
    update_parasitics
  }
}
utl::info FLW 998 "ECO: $repeaters clock repeaters"

# ============================================================================
# Signal nets with a slow far end
# ============================================================================
# On a wide signal net such as a scan enable, the resistance of the wires
# on the lower layers makes the slew, not the driver, and the far loads can
# exceed the 320 ps limit at any corner with a strong driver.
# repair_design does not see it here, because it reads wire-load models on
# the routed database (EST-0027). The step (split) takes each
# signal net that has a load over ECO_SPLIT_SLEW (ps, on the extraction,
# at the ECO's corners) and puts its slow loads (over three quarters of
# that figure) behind a buffer between their centroid and the driver (see
# below); more than 24 slow loads are split across the wider side of their
# extent into two groups, each with its own buffer. The routed rounds at the
# end split nets in the same way at ECO_ROUTED_SLEW.
set split_slew [expr {[info exists ::env(ECO_SPLIT_SLEW)] ? $::env(ECO_SPLIT_SLEW) : 280.0}]
set ::split_offset 10.0
set ::split_obstructed [expr {[info exists ::env(ECO_SPLIT_OBSTRUCTED_SLEW)] ? $::env(ECO_SPLIT_OBSTRUCTED_SLEW) : 304.0}]
set ::splits 0

# Signal nets with a driving cell and a load over threshold (ps), then the
# worst load slew of any signal net and its pin
proc slow_signal_nets {block threshold} {
  set slow_nets {}
  set worst_slew 0.0
  set worst_iterm ""
  foreach net [nets_by_name [$block getNets]] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    lassign [net_load_slews $net] driver loads
    set worst 0.0
    foreach load $loads {
      lassign $load iterm slew
      set worst [expr {max($worst, $slew)}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_iterm $iterm
      }
    }
    if {$driver ne "" && $worst > $threshold} {
      lappend slow_nets [list $net $driver $loads $worst]
    }
  }
  set worst_pin [expr {$worst_iterm eq "" ? "none" : [get_full_name [iterm_pin $worst_iterm]]}]
  return [list $slow_nets $worst_slew $worst_pin]
}

# The slow loads of each net behind buffers, logged as split_id (a buffer)
# or skip_id (a macro holds the point). Returns the count of buffers.
proc split_slow_nets {block slow_nets threshold dbu split_id skip_id} {
  set added 0
  foreach entry $slow_nets {
    lassign $entry net driver loads worst
    set far {}
    foreach load $loads {
      lassign $load iterm slew
      if {$slew > 0.75 * $threshold} {
        lappend far $iterm
      }
    }
    set far [lsort -command {apply {{a b} {string compare [get_full_name [iterm_pin $a]] [get_full_name [iterm_pin $b]]}}} $far]
    set load_count [llength $loads]
    # Groups of slow loads: one, or two split at the median across the
    # wider side of their extent.
    set groups [list $far]
    if {[llength $far] > 24} {
      set xs {}
      set ys {}
      foreach iterm $far {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
      }
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set ordered [lsort -real -index 1 [lmap iterm $far {
        set xy [$iterm getAvgXY]
        list $iterm [lindex $xy $axis] [get_full_name [iterm_pin $iterm]]
      }]]
      set half [expr {[llength $ordered] / 2}]
      set groups [list [lmap item [lrange $ordered 0 [expr {$half - 1}]] {lindex $item 0}] \
                       [lmap item [lrange $ordered $half end] {lindex $item 0}]]
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    foreach group $groups {
      lassign [iterm_centroid $group] x y
      set x [expr {$x / $dbu}]
      set y [expr {$y / $dbu}]
      # From the centroid toward the driver: halfway for a group whose
      # extent (half-perimeter) is small against its distance from the
      # driver, so that the wire is cut in two; at the centroid for a group
      # as wide as that distance or wider.
      set extent 0.0
      if {[llength $group] > 1} {
        set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
        set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      }
      set distance [expr {abs($driver_x / $dbu - $x) + abs($driver_y / $dbu - $y)}]
      set toward [expr {$distance > 0.0 ? 0.5 * max(0.0, 1.0 - $extent / $distance) : 0.0}]
      set x [expr {$x + $toward * ($driver_x / $dbu - $x)}]
      set y [expr {$y + $toward * ($driver_y / $dbu - $y)}]
      # Where an SRAM holds that point, the buffer goes to the nearest free
      # point on its edge, and whether that cuts the routed wire depends on
      # the way round. A buffer on the SRAM's far edge can read more slew
      # at its own input than it saves, so a net takes such a buffer only
      # when it reads ECO_SPLIT_OBSTRUCTED_SLEW or more.
      lassign [free_point $block $x $y $dbu] free_x free_y
      if {abs($free_x - $x) + abs($free_y - $y) > $::split_offset && $worst < $::split_obstructed} {
        utl::info FLW $skip_id [format "ECO: %s worst load slew %.1f ps, a macro holds the point (%.1f, %.1f); not split" \
          [$net getName] $worst $x $y]
        continue
      }
      set x $free_x
      set y $free_y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap iterm $group {iterm_pin $iterm}] \
        -location [list $x $y] \
        -buffer_name "eco_split_$::splits" -net_name "eco_split_net_$::splits"
      utl::info FLW $split_id [format "ECO: %s worst load slew %.1f ps, %d of %d loads behind eco_split_%d at (%.1f, %.1f)" \
        [$net getName] $worst [llength $group] $load_count $::splits $x $y]
      incr ::splits
      incr added
    }
    touch $net
  }
  return $added
}

if {[eco_step split]} {
  set slow_nets [lindex [slow_signal_nets $block $split_slew] 0]
  if {[split_slow_nets $block $slow_nets $split_slew $dbu 1030 1034]} {
    update_parasitics
  }
}
utl::info FLW 1031 "ECO: $::splits signal net buffers"

# ============================================================================
# reg_clk's root chain
# ============================================================================
# The tree stage brings reg_clk's mean within 15 ps of clk's on the
# estimate with BUFx4 delay buffers at its root (flow/cts_post.tcl). The
# extraction puts the clk mean earlier than the estimate does, which can
# leave reg_clk's registers more than the limit of 30 ps after it. The
# step (regclk) takes the chain's first buffer out, one a round, while the
# gap exceeds 15 ps, and stops before it would turn past -15 ps.
set regclk_removed 0
for {set round 0} {$round < 6} {incr round} {
  if {![eco_step regclk]} {
    break
  }
  set gap [expr {[mean_clock_arrival reg_clk slow] - [mean_clock_arrival clk slow]}]
  utl::info FLW 1003 [format "ECO: reg_clk mean %+.1f ps from the clk mean" $gap]
  set port_net [[$block findBTerm reg_clk] getNet]
  set root_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match reg_clk_delay_* [[$iterm getInst] getName]]} {
      set root_buffer [$iterm getInst]
    }
  }
  if {$root_buffer eq ""} {
    break
  }
  set output_net [[$root_buffer findITerm Y] getNet]
  set output_pin [get_pins "[$root_buffer getName]/Y"]
  set arrivals {}
  foreach pin [list $output_pin [get_pins "[$root_buffer getName]/A"]] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found reg_clk slow]} {
      utl::error FLW 1008 "ECO: no reg_clk arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {[dict get $found reg_clk slow] * 1e12}]
  }
  set step [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
  if {$gap <= 15.0 || $gap - $step < -15.0} {
    break
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $root_buffer} {
      lappend loads $iterm
    }
  }
  utl::info FLW 1004 [format "ECO: %s out (%.1f ps)" [$root_buffer getName] $step]
  odb::dbInst_destroy $root_buffer
  odb::dbNet_destroy $output_net
  foreach iterm $loads {
    $iterm connect $port_net
  }
  touch $port_net
  incr regclk_removed
  update_parasitics
}
utl::info FLW 1005 "ECO: $regclk_removed reg_clk root buffers taken out"

# ============================================================================
# SRAM clock lead
# ============================================================================
# The tree stage sets each SRAM's clock 50 to 70 ps ahead of the clk mean
# on the estimate (flow/cts_post.tcl), and on the extraction the lead can
# fall outside the window of 40 to 80 ps. The step (sram) delays each SRAM
# that leads by more than 75 ps with BUFx4 buffers at its clock gate's
# input, one a round, toward 60 ps. An SRAM that leads by less than 45 ps
# has the clock input of its clock gate moved to the tree net that arrives
# earlier by the lead that it lacks to 60 ps, as the port step moves a late
# gate, if that net arrives earlier than the gate's own.
# On the first pass the step leaves alone an SRAM whose clock gate's input
# net has no wires yet (a repeater's new net, for example), because an
# unrouted net's lead can move by tens of ps once routed. Such an SRAM,
# and any other, is judged again on the extraction of the routed result
# (sram_round below, after routing).
set ::sram_delays 0
set ::sram_moves 0
set ::sram_removed 0
set ::sram_reach 40.0
set ::sram_taken {}
set ::sram_deferred {}
# One round over the SRAMs: a lead under $low gets an earlier clock (the
# step's own delay buffer at the gate taken out, or the gate's input moved
# to an earlier tree net within 40 um), one over $high a delay buffer. With
# $routed 0, SRAMs whose gate input net has no wires are left out. Returns
# the changed instances' count.
proc sram_round {low high routed} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set register_mean [mean_clock_arrival clk slow]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm clk]
    set clock_pin [iterm_pin $clock_iterm]
    set lead [expr {$register_mean - [clock_arrival_ps $clock_pin]}]
    utl::info FLW 1006 [format "ECO: %s clock lead %.1f ps" [$inst getName] $lead]
    if {$lead >= $low && $lead <= $high} {
      continue
    }

    # The gate's input moves or is delayed, never that of a delay buffer
    # below the gate, because that buffer fed from the tree would bypass
    # the gate.
    set gate [clock_gate_above $clock_iterm]
    if {$gate eq "" || [llength [[[$gate findITerm GCLK] getNet] getITerms]] != 2} {
      utl::warn FLW 1023 "ECO: [$inst getName] has no clock gate of its own, lead left as it is"
      continue
    }
    set input [$gate findITerm CLK]
    # Deferred on the first pass: an input net without wires that is not
    # the step's own delay buffer's (that buffer stands at the gate, so its
    # net is short); once deferred, always on that pass.
    if {!$routed} {
      if {[$inst getName] in $::sram_deferred} {
        continue
      }
      set input_net [$input getNet]
      if {[$input_net getWire] eq "NULL" && ![string match eco_sram_delay_net_* [$input_net getName]]} {
        utl::info FLW 1032 "ECO: [$inst getName] clock gate input net [$input_net getName] has no wires yet, judged after routing"
        lappend ::sram_deferred [$inst getName]
        continue
      }
    }
    if {$lead < $low} {
      # The step's own delay buffer in front of the gate comes out first.
      set input_net [$input getNet]
      set delay [leaf_driver $input]
      if {$delay ne "" && [string match eco_sram_delay_* [$delay getName]]} {
        set upstream [[$delay findITerm A] getNet]
        $input disconnect
        $input connect $upstream
        touch $upstream
        utl::info FLW 1033 [format "ECO: %s lead %.1f ps, delay buffer %s taken out" \
          [$inst getName] $lead [$delay getName]]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $input_net
        incr ::sram_removed
        incr added
        continue
      }
      # Only a tree net that drives from within 40 um of the gate, and that
      # takes no other SRAM gate. The moved pin has no wire until the
      # router runs, so a far net looks as early as a near one, and two
      # gates far apart could take one net and both lead too little once
      # routed.
      lassign [$input getAvgXY] ok gate_x gate_y
      set near {}
      foreach candidate [clk_tree_candidates $block] {
        lassign $candidate candidate_net candidate_arrival x y
        if {(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu <= $::sram_reach
            && [lsearch -exact $::sram_taken [$candidate_net getName]] < 0} {
          lappend near $candidate
        }
      }
      set input_arrival [clock_arrival_ps [iterm_pin $input]]
      set choice [nearest_tree_net $near [$input getNet] [expr {$input_arrival + $lead - 60.0}] $input $dbu]
      if {$choice eq "" || [lindex $choice 2] >= $input_arrival} {
        utl::warn FLW 1023 "ECO: [$inst getName] finds no earlier tree net within 40 um, lead left as it is"
        continue
      }
      lassign $choice cost net net_arrival
      move_clock_input $input $net
      lappend ::sram_taken [$net getName]
      utl::info FLW 1022 [format "ECO: %s lead %.1f ps, clock gate input moved from %.1f ps to %s at %.1f ps" \
        [$inst getName] $lead $input_arrival [$net getName] $net_arrival]
      incr ::sram_moves
      incr added
      continue
    }

    # A delay buffer at the gate's clock input, where it drives one pin,
    # gives a step of about 15 ps at SS. One at the SRAM's 25 fF clock pin
    # gives about 38 ps and overshoots the window.
    lassign [$input getAvgXY] ok x y
    lassign [free_point $block [expr {$x / $dbu}] [expr {$y / $dbu}] $dbu] x y
    touch [$input getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [iterm_pin $input]] -location [list $x $y] \
      -buffer_name "eco_sram_delay_$::sram_delays" -net_name "eco_sram_delay_net_$::sram_delays"
    incr ::sram_delays
    incr added
  }
  return $added
}
for {set round 0} {$round < 4} {incr round} {
  if {![eco_step sram] || ![sram_round 45.0 75.0 0]} {
    break
  }
  update_parasitics
}
utl::info FLW 1007 "ECO: $::sram_delays SRAM clock delay buffers, $::sram_moves SRAM clock gate inputs moved"

# Port registers that arrive more than threshold ps after the register
# mean: those below a clock gate by gate (a list of arrivals), the others by
# register.
proc late_port_registers {port_pins register_mean threshold} {
  set gates [dict create]
  set ungated [dict create]
  foreach pin $port_pins {
    set arrival [clock_arrival_ps $pin]
    if {$arrival eq "" || $arrival <= $register_mean + $threshold} {
      continue
    }
    set gate [clock_gate_above [sta::sta_to_db_pin $pin]]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $arrival
    } else {
      dict set ungated [[[sta::sta_to_db_pin $pin] getInst] getName] $arrival
    }
  }
  return [list $gates $ungated]
}

# A late register outside any clock gate. Each move is timed before its
# wire is routed, so a register moved to a far leaf net routes with clock
# slew over the 60 ps limit and ends up late again, and a move between
# near leaf nets that arrive together gains nothing. The register's clock
# pin therefore moves to a tree net within 20 um only if that arrives
# 10 ps or more before its own driver; else its leaf buffer's input
# moves to the tree net within 80 um whose arrival comes nearest the
# input's arrival less the lateness, again only 10 ps or more earlier. A
# strong tree buffer then drives the longer wire, and the register keeps
# its short one. A leaf moves once a call, for its latest register.
proc late_register_moves {block ungated register_mean candidates dbu} {
  set moves 0
  set leaves [dict create]
  dict for {inst_name arrival} $ungated {
    set clock_input [[$block findInst $inst_name] findITerm CLK]
    set old_net [$clock_input getNet]
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::info FLW 1038 "ECO: $inst_name late, its clock net has no driving cell; not moved"
      continue
    }
    set driver_arrival [clock_arrival_ps [iterm_pin $driver]]
    if {$driver_arrival eq ""} {
      continue
    }
    set late [expr {$arrival - $register_mean}]
    set target [expr {$driver_arrival - $late}]
    set choice [nearest_tree_net $candidates $old_net $target $clock_input $dbu 20.0]
    if {$choice ne "" && [lindex $choice 2] <= $driver_arrival - 10.0} {
      lassign $choice cost net net_arrival
      move_clock_input $clock_input $net
      utl::info FLW 983 [format "%s: %.1f ps late, clock moved to %s at %.1f ps (target %.1f)" \
        $inst_name $late [$net getName] $net_arrival $target]
      incr moves
      continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      utl::info FLW 1038 [format "ECO: %s %.1f ps late below %s, no earlier net within 20 um; not moved" \
        $inst_name $late [$leaf getName]]
      continue
    }
    if {![dict exists $leaves [$leaf getName]] || $late > [lindex [dict get $leaves [$leaf getName]] 0]} {
      dict set leaves [$leaf getName] [list $late $inst_name]
    }
  }
  dict for {leaf_name entry} $leaves {
    lassign $entry late inst_name
    set leaf_input [[$block findInst $leaf_name] findITerm A]
    set input_arrival [clock_arrival_ps [iterm_pin $leaf_input]]
    if {$input_arrival eq ""} {
      continue
    }
    set target [expr {$input_arrival - $late}]
    set choice [nearest_tree_net $candidates [$leaf_input getNet] $target $leaf_input $dbu 80.0]
    if {$choice eq "" || [lindex $choice 2] > $input_arrival - 10.0} {
      utl::info FLW 1038 [format "ECO: %s %.1f ps late, no tree net within 80 um of %s arrives earlier; not moved" \
        $inst_name $late $leaf_name]
      continue
    }
    lassign $choice cost net net_arrival
    move_clock_input $leaf_input $net
    utl::info FLW 1040 [format "ECO: %s %.1f ps late, input of %s moved to %s at %.1f ps (input at %.1f, target %.1f)" \
      $inst_name $late $leaf_name [$net getName] $net_arrival $input_arrival $target]
    incr moves
  }
  return $moves
}

# ============================================================================
# Flip-flops on branch nets of the tree
# ============================================================================
# The tree builder can leave a flip-flop on a branch net, beside the leaf
# buffers that the net drives, where the long branch wire can give its pin
# clock slew over the 60 ps limit at TT. The step (sinks) moves each such
# flip-flop's clock pin to the leaf net whose buffer, among those that the
# branch net drives, stands nearest. It then sits one buffer level lower,
# as the flip-flops around it do.
set sink_moves 0
if {[eco_step sinks]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaves {}
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkbuf_* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lassign [$output getAvgXY] ok x y
          lappend leaves [list [$output getNet] $x $y]
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && \
                [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      }
    }
    if {![llength $leaves] || ![llength $flops]} {
      continue
    }
    foreach iterm $flops {
      lassign [$iterm getAvgXY] ok pin_x pin_y
      set choice ""
      foreach leaf $leaves {
        lassign $leaf leaf_net x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {$choice eq "" || $distance < [lindex $choice 0]} {
          set choice [list $distance $leaf_net]
        }
      }
      lassign $choice distance leaf_net
      $iterm disconnect
      $iterm connect $leaf_net
      touch $net $leaf_net
      incr sink_moves
      utl::info FLW 1024 [format "ECO: %s on branch net %s, clock moved to %s (buffer %.1f um away)" \
        [[$iterm getInst] getName] [$net getName] [$leaf_net getName] $distance]
    }
  }
  if {$sink_moves} {
    update_parasitics
  }
}
utl::info FLW 1025 "ECO: $sink_moves flip-flops moved from branch nets to a leaf"

for {set round 0} {$round < 4} {incr round} {
  if {![eco_step clock]} {
    break
  }
  set register_mean [mean_clock_arrival clk slow]
  lassign [late_port_registers $port_pins $register_mean 25.0] gates ungated
  if {![dict size $gates] && ![dict size $ungated]} {
    break
  }
  set candidates [clk_tree_candidates $block]
  late_register_moves $block $ungated $register_mean $candidates $dbu
  dict for {gate_name arrivals} $gates {
    set gate [$block findInst $gate_name]
    set clock_input [$gate findITerm CLK]
    set late [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $register_mean}]
    set input_arrival [clock_arrival_ps [iterm_pin $clock_input]]
    set target [expr {$input_arrival - $late}]
    set choice [nearest_tree_net $candidates [$clock_input getNet] $target $clock_input $dbu]
    if {$choice eq ""} {
      continue
    }
    lassign $choice cost net arrival
    move_clock_input $clock_input $net
    utl::info FLW 971 [format "%s: registers %.1f ps late, clock input moved to %s at %.1f ps (target %.1f)" \
      $gate_name $late [$net getName] $arrival $target]
  }
  update_parasitics
}

# A register that the move left early gets a delay buffer on its own clock
# net, one a round, as in the clock-tree stage.
set serial 0
for {set round 0} {$round < 6} {incr round} {
  if {![eco_step clock]} {
    break
  }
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
      touch $old_net
    }
    incr serial
  }
  update_parasitics
}
utl::info FLW 973 "ECO: $serial clock delay buffers for early port registers"

# ============================================================================
# Nets that detailed routing left with a violation
# ============================================================================
# Their wires are taken out and routed again with the changed nets.
set drc_nets {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 976 "no detailed-route report $drc_report"
}
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
  foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend drc_nets $net
    }
  }
}
close $stream
set drc_nets [nets_by_name $drc_nets]
touch {*}$drc_nets
utl::info FLW 977 "ECO: [llength $drc_nets] nets with routing violations to route again"

# ============================================================================
# Slew, capacitance, setup and hold on the extraction
# ============================================================================
# Slew and capacitance first, since routed wires can leave pins over the
# 320 ps limit. Setup repair takes every failing endpoint, with
# the move bound of global route (flow/grt_pre.tcl); hold keeps the flow's
# margin of 10 ps. ECO_SLEW_MARGIN and ECO_CAP_MARGIN (percent, 10 and 5
# unless set) bound the slew and capacitance step. The flow sets the slew
# margin to 10% and the capacitance margin to 0 (config.mk, section ECO).
# repair_design reads wire-load models here, not the extraction (EST-0027),
# so it does not repair routed slew, which is left to the split step.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set cap_margin  [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 5}]
if {[eco_step design]} {
  utl::info FLW 1013 "ECO: slew margin $slew_margin%, capacitance margin $cap_margin%"
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  update_parasitics
}
# No buffer removal, because merging the routes of two nets fails
# (GRT-0703) where one of them is new and has no route yet.
if {[eco_step setup]} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 1500 -skip_buffer_removal -verbose
  update_parasitics
}
# ECO_HOLD_MARGIN (ps) bounds the hold step. The flow's 10 ps on both
# corners takes hundreds of endpoints that sign-off does not fail, and the
# router's second pass on that many changes can stop.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10.0}]
if {[eco_step hold]} {
  utl::info FLW 999 "ECO: hold margin $hold_margin ps"
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  size_far_hold_buffers $block $names $dbu
  update_parasitics
}

# ============================================================================
# Reset ports in shift mode
# ============================================================================
# In shift mode the reset ports act as tester inputs with a minimum input
# delay of 0 at the mean register arrival (flow/nsp_shift.sdc), and hold is
# timed at the reset synchronizers' reset pins; the flow repairs only the
# functional constraints, which do not time it (the second stage resolves
# any capture). Delay buffers go in front of each reset pin that misses,
# one a round at every such pin, until both corners hold 10 ps. The
# functional wire bound from the reset ports is 941 ps.
proc reset_hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -from [get_ports {rst_n reg_rst_n}] -path_delay min \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $margin} {
      set pin [get_property $path endpoint]
      utl::info FLW 987 [format "ECO: shift-mode reset hold %.1f ps at %s" $slack [get_full_name $pin]]
      lappend misses $pin
    }
  }
  return [pins_by_name $misses]
}
# The functional constraints, loaded here, take hold from the reset ports
# off; the shift constraints go on top and that exception comes off.
source $::env(NSP_FLOW_DIR)/nsp_shift.sdc
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
report_worst_slack -min > /dev/null
set reset_delays 0
for {set round 0} {$round < 20} {incr round} {
  if {![eco_step reset]} {
    break
  }
  set misses [reset_hold_misses 10]
  utl::info FLW 981 "ECO: shift-mode reset hold round $round, [llength $misses] pins under 10 ps"
  if {![llength $misses]} {
    break
  }
  # A wide miss is not what this section is for, and is left to sign-off
  # to show.
  if {[llength $misses] > 20} {
    utl::warn FLW 984 "ECO: [llength $misses] reset pins miss shift-mode hold; none delayed"
    break
  }
  foreach pin $misses {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name "eco_reset_delay_$reset_delays" -net_name "eco_reset_delay_net_$reset_delays"
    incr reset_delays
  }
  update_parasitics
}
set misses [reset_hold_misses 0]
if {[llength $misses]} {
  utl::warn FLW 978 "ECO: shift-mode reset hold still missed at [llength $misses] pins"
}
utl::info FLW 979 "ECO: $reset_delays delay buffers on the reset ports' shift-mode hold paths"
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
source $::env(NSP_FLOW_DIR)/nsp_flow.sdc

# ============================================================================
# Input ports without a buffer
# ============================================================================
# Scan chains are stitched after the ports are buffered, so some scan
# inputs reach a scan flip-flop directly. Each input port whose net feeds
# anything but buffers and inverters gets a buffer beside its pin. Clock
# ports are left to the tree, and test_mode and scan_en, which hold one
# value in each mode, as they are.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![eco_step ports]} {
    break
  }
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk reg_clk test_mode scan_en}} {
    continue
  }
  set buffered 1
  foreach load [$net getITerms] {
    if {![string match {BUF*} [[[$load getInst] getMaster] getName]] &&
        ![string match {INV*} [[[$load getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  utl::info FLW 988 "ECO: input port [$bterm getName] reaches [llength [$net getITerms]] pins, not all on buffers"
  lassign [$bterm getFirstPinLocation] ok x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + 500, min([$core xMax] - 1000, $x)) / $dbu}]
  set y [expr {max([$core yMin] + 500, min([$core yMax] - 1000, $y)) / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
    -buffer_name "eco_port_buffer_$port_buffers" -net_name "eco_port_net_$port_buffers"
  touch $net
  incr port_buffers
}
utl::info FLW 980 "ECO: $port_buffers input ports buffered"

# A cell of the same footprint stays where it is, and only the nets of its
# pins that changed net (the old net and the new) are routed again, so a
# hold buffer at one pin of a scan flip-flop does not take its scan-enable
# and clock nets along. This does not avoid DRT-1231 (see the recovery
# below). New and resized cells may move, so all their nets are routed
# again.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex $state 0]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
    set old_pins [lrange [dict get $before $name] 1 end]
    set new_pins [lrange $state 1 end]
    dict for {pin old_net} $old_pins {
      set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
      if {$old_net eq $new_net} {
        continue
      }
      foreach net_name [list $old_net $new_net] {
        set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
        if {$net ne "NULL" && ![$net isSpecial]} {
          touch $net
        }
      }
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        touch [$iterm getNet]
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
utl::info FLW 972 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength [lsort -unique $::touched_nets]] nets to route again"

# ============================================================================
# Route the changed nets
# ============================================================================
if {[info exists ::env(ECO_TRIAL)] || [info exists ::env(ECO_NO_ROUTE)]} {
  global_route -end_incremental
  report_tns
  report_wns
  return
}

# In the detailed router's own session (flow/route_eco.tcl) the router keeps
# its wires in memory, follows every cell and connection change, and routes
# again only what changed. A fresh session on a routed block instead routes
# every net once more, which takes about half an hour a pass and leaves over
# a thousand violations even for a change of a few cells.
if {![info exists ::nsp_eco_in_router]} {
  foreach net_name [lsort -unique $::touched_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
# detailed_route on a routed block can stop on a pin without an access
# point (DRT-1231) on a net that was not touched. The nets of the pins that
# its message names lose their wires too, and it runs once more, up to five
# times. The caught error holds only the message's code; the message itself
# goes to the log, so the router's output is teed into a string as well.
proc eco_detailed_route {block} {
  set routed 0
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      set routed 1
      break
    }
    utl::warn FLW 985 "ECO: detailed route stopped: $message"
    set again 0
    foreach {all inst_name pin_name} [regexp -all -inline {Pin (\S+)/([A-Za-z0-9_]+) does not have access point} $output] {
      # the database keeps the escapes of the netlist's names
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::warn FLW 989 "ECO: no instance $inst_name from the router's message"
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        utl::info FLW 1001 "ECO: wires of [[$iterm getNet] getName] taken out for $inst_name/$pin_name"
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr again
      }
    }
    if {!$again} {
      utl::error FLW 986 "ECO: detailed route stopped and its output names no pin to route again"
    }
  }
  if {!$routed} {
    utl::error FLW 1002 "ECO: detailed route stopped five times"
  }
}
eco_detailed_route $block
# Rerouted nets can break antenna rules again: one round of diodes, as the
# detailed-route stage does.
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
update_parasitics 1
# Hold after the ECO's routing, because the hold step above times its new
# nets without wires and can miss by a few ps once they are routed. On the
# extraction of the routed result, hold is repaired again at the same
# margin, the new cells are legalized and their nets routed, and the result
# extracted again, for at most two rounds.
# The SRAM clock leads are judged there too (sram_round at 42 to 78 ps, 2
# ps inside sign-off's window), since a lead set on unrouted new nets can
# move by tens of ps once routed.
proc sram_leads_outside {low high} {
  set block [ord::get_db_block]
  set register_mean [mean_clock_arrival clk slow]
  set outside 0
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set lead [expr {$register_mean - [clock_arrival_ps [iterm_pin [$inst findITerm clk]]]}]
      if {$lead < $low || $lead > $high} {
        incr outside
      }
    }
  }
  return $outside
}
# Late port registers as well, at 40 ps (7 ps inside sign-off's 47.05),
# because routing can make a register late that no earlier step moves.
proc late_ports_routed {port_pins} {
  set register_mean [mean_clock_arrival clk slow]
  lassign [late_port_registers $port_pins $register_mean 40.0] gates ungated
  set worst -1e9
  foreach pin $port_pins {
    set arrival [clock_arrival_ps $pin]
    if {$arrival ne ""} {
      set worst [expr {max($worst, $arrival - $register_mean)}]
    }
  }
  return [list $register_mean $gates $ungated $worst]
}
# Signal load slew as well, at ECO_ROUTED_SLEW on the extraction, with the
# split step's selection and buffer placement. A net that the split step
# leaves alone (a macro holds its point) can take a buffer from
# repair_design whose new net routes round the SRAMs and exceeds the
# 320 ps limit. The split comes first in a round because it reads the
# extraction, and the round's other changes leave their nets without
# wires. When only slew misses after the second round, a third round
# splits and routes once more.
set routed_slew [expr {[info exists ::env(ECO_ROUTED_SLEW)] ? $::env(ECO_ROUTED_SLEW) : 300.0}]
for {set round 0} {$round < 3} {incr round} {
  set worst [sta::worst_slack -min]
  set sram_outside [expr {[eco_step sram] ? [sram_leads_outside 42.0 78.0] : 0}]
  set late_ungated [dict create]
  set latest 0.0
  if {[eco_step clock]} {
    lassign [late_ports_routed $port_pins] register_mean late_gates late_ungated latest
  }
  utl::info FLW 1020 [format "ECO: routed round %d, worst hold %.2f ps, %d SRAM clock leads outside 42 to 78 ps, %d ungated port registers over 40 ps late (latest %.1f ps)" \
    $round $worst $sram_outside [dict size $late_ungated] $latest]
  set slow_nets {}
  if {[eco_step split]} {
    lassign [slow_signal_nets $block $routed_slew] slow_nets worst_slew worst_pin
    utl::info FLW 1041 [format "ECO: routed round %d, %d signal nets with a load over %.0f ps (worst %.1f ps at %s)" \
      $round [llength $slow_nets] $routed_slew $worst_slew $worst_pin]
  }
  set timing_met [expr {$worst >= 0.0 && !$sram_outside && ![dict size $late_ungated]}]
  if {$timing_met && ![llength $slow_nets]} {
    break
  }
  if {$round == 2 && !$timing_met} {
    break
  }
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  set ::touched_nets {}
  global_route -start_incremental
  set changes [split_slow_nets $block $slow_nets $routed_slew $dbu 1042 1043]
  if {$changes} {
    update_parasitics
  }
  if {$sram_outside} {
    incr changes [sram_round 42.0 78.0 1]
    update_parasitics
  }
  if {[dict size $late_ungated]} {
    incr changes [late_register_moves $block $late_ungated $register_mean [clk_tree_candidates $block] $dbu]
    update_parasitics
  }
  if {[sta::worst_slack -min] < 0.0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
    size_far_hold_buffers $block $names $dbu
    incr changes
  }
  if {!$changes} {
    global_route -end_incremental
    break
  }
  set nets {}
  foreach net_name [lsort -unique $::touched_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set nets [nets_by_name $nets]
  detailed_placement -max_displacement {100 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1021 "ECO: routed round $round, [llength $nets] nets to route"
  global_route -end_incremental
  eco_detailed_route $block
  update_parasitics 1
}
if {[eco_step clock]} {
  lassign [late_ports_routed $port_pins] register_mean late_gates late_ungated latest
  utl::info FLW 1039 [format "ECO: routed, worst hold %.2f ps, latest port register %.1f ps after the clk mean" \
    [sta::worst_slack -min] $latest]
}
lassign [slow_signal_nets $block $routed_slew] slow_nets worst_slew worst_pin
utl::info FLW 1044 [format "ECO: routed, worst signal load slew %.1f ps at %s, %d signal nets over %.0f ps" \
  $worst_slew $worst_pin [llength $slow_nets] $routed_slew]
report_tns
report_wns
report_worst_slack -min
