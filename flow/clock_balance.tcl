# ----------------------------------------------------------------------------
# clock_balance.tcl  gated and ungated clk branches brought to one arrival
# ----------------------------------------------------------------------------
# Sourced by cts_post.tcl after the tree is built and before the SRAM
# branch, on the placement estimate with the fitted clock wire values.
#
# The tree builder puts the clock gates on one tree and the ungated
# registers on another, and balances them with delay buffers. On run 011
# that left the ungated registers behind a chain of five delay buffers that
# runs from the clk pin on the south edge to the middle of the block, and
# the gated groups spread on both sides of them. On the routed block the
# ungated group's mean was 71.5 ps after the mean of all clk registers and
# the gated groups' means spread over 134 ps (346.4 to 480.1 ps). The worst
# setup path ran from an ungated engine_pair clone, launched at 532 ps, into
# a lane operand register below its gate, captured at 388 ps.
#
# The step, with each group the registers below one clock gate or the
# ungated ones:
# 1. The chain between the clk port and the ungated tree's root comes out,
#    so that both trees start at the same port net in the middle.
# 2. The target is the register-weighted median of the gated groups' means.
# 3. A delay buffer of the builder comes out where every group below it is
#    late by most of a buffer's delay or more, and the target is measured
#    again.
# 4. A group more than 10 ps early gets delay buffers at one pin, placed
#    beside it: the gate's clock input, or for the ungated registers the
#    input of their tree's root. Later rounds use the delay per buffer
#    measured so far, and a group that overshoots by more than 10 ps loses
#    the last buffer it got and is then left as it is (a step of about
#    25 ps is wider than the window, and the trial's ungated group went back
#    and forth).

set balance_cell   BUFx4_ASAP7_75t_L
set balance_window 10.0

proc balance_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The clock gate above a register's clock pin through tree buffers, or "".
proc balance_gate_above {iterm} {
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

# Mean rising clk arrival at the slow corner over STA pins, ps
proc balance_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found clk slow]} {
      set sum [expr {$sum + [dict get $found clk slow] * 1e12}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# ---- 1. The ungated tree's root chain --------------------------------------
set port_net [[$block findBTerm clk] getNet]
set chain {}
set root_input ""
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal] || ![string match delaybuf_* [[$iterm getInst] getName]]} {
    continue
  }
  set cursor $iterm
  while {1} {
    set inst [$cursor getInst]
    if {![string match delaybuf_* [$inst getName]]} {
      break
    }
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    lappend chain $inst
    set cursor [lindex $loads 0]
  }
  if {[llength $chain] && ![string match delaybuf_* [[$cursor getInst] getName]]} {
    set root_input $cursor
    break
  }
  set chain {}
}
if {$root_input eq ""} {
  utl::error FLW 943 "clock balance: no delay chain from the clk port to a tree root"
}
set ungated_root [$root_input getInst]
foreach inst $chain {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
$root_input connect $port_net
utl::info FLW 944 "clock balance: [llength $chain] delay buffers taken out between clk and [$ungated_root getName]"

# ---- 2. Groups and target ----------------------------------------------------
set balance_groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set gate [balance_gate_above $clock]
  set key [expr {$gate eq "" ? "ungated" : [$gate getName]}]
  dict lappend balance_groups $key [balance_pin $clock]
}

# The pin that delays each group
set balance_pins [dict create ungated $root_input]
dict for {key pins} $balance_groups {
  if {$key ne "ungated"} {
    dict set balance_pins $key [[$block findInst $key] findITerm CLK]
  }
}

# Group means, and the register-weighted median of the gated ones
proc balance_measure {} {
  # The hook is sourced inside a procedure: its variables are the caller's.
  upvar 1 balance_groups groups balance_pins pins balance_means means balance_target target
  estimate_parasitics -placement
  update_arrivals
  set means [dict create]
  set weighted {}
  dict for {key group_pins} $groups {
    if {![dict exists $pins $key]} {
      continue
    }
    set mean [balance_mean $group_pins]
    if {$mean eq ""} {
      # reg_clk registers
      dict unset pins $key
      continue
    }
    dict set means $key $mean
    if {$key ne "ungated"} {
      lappend weighted [list $mean [llength $group_pins]]
    }
  }
  set weighted [lsort -real -index 0 $weighted]
  set total 0
  foreach item $weighted {
    incr total [lindex $item 1]
  }
  set running 0
  foreach item $weighted {
    incr running [lindex $item 1]
    if {$running * 2 >= $total} {
      set target [lindex $item 0]
      break
    }
  }
  return [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
}

set spread [balance_measure]
utl::info FLW 945 [format "clock balance: %d groups, target %.1f ps, ungated %.1f ps, group means over %.1f ps" \
  [dict size $balance_means] $balance_target [dict get $balance_means ungated] $spread]

# ---- 3. Late groups ------------------------------------------------------------
# The builder's own delay buffers (delaybuf_*) above the clock gates: one
# comes out where every group below it is later than the target by more
# than most of a buffer's delay. Buffers nearer the root go first, and the
# groups below a removed one count as a buffer earlier for the rest.
proc balance_below {inst} {
  set found {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    # The builder's dummy loads are buffers with no output net.
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set below [$load getInst]
      set master [[$below getMaster] getName]
      if {[string match ICG* $master]} {
        lappend found [$below getName]
      } elseif {[string match BUF* $master]} {
        lappend frontier $below
      } else {
        lappend found ungated
      }
    }
  }
  return [lsort -unique $found]
}

set late_step 25.0
set lateness [dict create]
dict for {key mean} $balance_means {
  dict set lateness $key [expr {$mean - $balance_target}]
}
set candidates {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    set below [balance_below $inst]
    lappend candidates [list $inst [llength $below] $below]
  }
}
set late_removed 0
foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
  lassign $candidate inst count below
  set late 1
  foreach key $below {
    if {![dict exists $lateness $key] || [dict get $lateness $key] < 0.75 * $late_step} {
      set late 0
      break
    }
  }
  if {!$late || !$count} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach load [$output_net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load connect $input_net
  }
  odb::dbNet_destroy $output_net
  foreach key $below {
    dict set lateness $key [expr {[dict get $lateness $key] - $late_step}]
  }
  incr late_removed
}
if {$late_removed} {
  set spread [balance_measure]
}
utl::info FLW 947 [format "clock balance: %d delay buffers above late groups taken out, target %.1f ps, group means over %.1f ps" \
  $late_removed $balance_target $spread]

# ---- 4. Delay buffers ---------------------------------------------------------
set balance_added [dict create]
set balance_serial 0
set balance_settled [dict create]
set per_buffer 20.0
for {set round 0} {$round < 6} {incr round} {
  set changes 0
  set round_added [dict create]
  # Overshoot first: the buffer nearest the pin comes out by odb, and the
  # estimate is renewed before any buffer goes in (insert_buffer stopped
  # with EST-0104 after a removal in a trial).
  dict for {key mean} $balance_means {
    if {![dict exists $balance_pins $key] || ![dict exists $balance_added $key]
        || ![llength [dict get $balance_added $key]]
        || $balance_target - $mean >= -$balance_window} {
      continue
    }
    set pin [dict get $balance_pins $key]
    set added [dict get $balance_added $key]
    set last [lindex $added end]
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm Y] getNet]
    odb::dbInst_destroy $last
    $pin connect $input_net
    odb::dbNet_destroy $output_net
    dict set balance_added $key [lrange $added 0 end-1]
    dict set balance_settled $key 1
    incr changes
  }
  if {$changes} {
    estimate_parasitics -placement
  }
  dict for {key mean} $balance_means {
    if {![dict exists $balance_pins $key]} {
      continue
    }
    set pin [dict get $balance_pins $key]
    set gap [expr {$balance_target - $mean}]
    if {$gap <= $balance_window || [dict exists $balance_settled $key]} {
      continue
    }
    set count [expr {max(1, int(round($gap / $per_buffer)))}]
    lassign [$pin getAvgXY] ok x y
    for {set index 0} {$index < $count} {incr index} {
      set name "clock_balance_$balance_serial"
      incr balance_serial
      insert_buffer -buffer_cell $balance_cell -load_pins [balance_pin $pin] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name $name -net_name "${name}_net"
      # insert_buffer may append a number to the name: take the new driver
      foreach candidate [[$pin getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          dict lappend balance_added $key [$candidate getInst]
          [$pin getNet] setSigType CLOCK
        }
      }
      dict incr round_added $key
      incr changes
    }
  }
  if {!$changes} {
    break
  }
  estimate_parasitics -placement
  update_arrivals
  set shift 0.0
  set shifted 0
  dict for {key mean} $balance_means {
    if {![dict exists $balance_pins $key]} {
      continue
    }
    set new_mean [balance_mean [dict get $balance_groups $key]]
    dict set balance_means $key $new_mean
    if {[dict exists $round_added $key]} {
      set shift [expr {$shift + $new_mean - $mean}]
      incr shifted [dict get $round_added $key]
    }
  }
  if {$shifted} {
    set per_buffer [expr {max(5.0, $shift / $shifted)}]
  }
  set total_buffers 0
  dict for {key added} $balance_added {
    incr total_buffers [llength $added]
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $balance_means]] - [tcl::mathfunc::min {*}[dict values $balance_means]]}]
  utl::info FLW 946 [format "clock balance: round %d, %d changes, %d buffers, %.1f ps a buffer, ungated %.1f ps, group means over %.1f ps" \
    $round $changes $total_buffers $per_buffer [dict get $balance_means ungated] $spread]
}

set rows {}
dict for {key mean} $balance_means {
  lappend rows [list $key $mean]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row key mean
  set count [expr {[dict exists $balance_added $key] ? [llength [dict get $balance_added $key]] : 0}]
  puts [format "clock balance: %-64s %5d regs %7.1f ps %+7.1f %d buffers" $key \
    [llength [dict get $balance_groups $key]] $mean [expr {$mean - $balance_target}] $count]
}
