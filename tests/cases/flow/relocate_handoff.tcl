# ----------------------------------------------------------------------------
# relocate_handoff.tcl  leaf hand-off of cts_relocate.tcl on a small block
# ----------------------------------------------------------------------------
# RELOCATE_CASE names the placement and NSP_FLOW_DIR the flow scripts.

set case_dir [file dirname [file normalize [info script]]]
set case_leaf   clkbuf_1_1__f_clk
set case_handed {east_reg_0 east_reg_1}

proc relocate_fail {message} {
  puts "FAIL relocate hand-off: $message"
  exit 1
}

if {![info exists ::env(FLOW_HOME)] || ![file isdirectory $::env(FLOW_HOME)/platforms/asap7]} {
  relocate_fail "no ASAP7 platform under FLOW_HOME"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# ---- Block -----------------------------------------------------------------
read_lef     $platform/lef/asap7_tech_1x_201209.lef
read_lef     $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef     $platform/lef/fakeram7_64x256.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_verilog $case_dir/relocate_leaves.v
link_design relocate_leaves

initialize_floorplan -die_area {0 0 160 100} -core_area {2 2 158 98} -site asap7sc7p5t

# ---- Placement -------------------------------------------------------------
source $::env(RELOCATE_CASE)
set block [ord::get_db_block]
set case_micron [expr {double([$block getDbUnitsPerMicron])}]
foreach {name x y} $relocate_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    relocate_fail "no instance $name in relocate_leaves"
  }
  $inst setLocation [expr {round($x * $case_micron)}] [expr {round($y * $case_micron)}]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  } else {
    $inst setPlacementStatus PLACED
  }
}

# The flow's rows stop 2 um short of every SRAM (MACRO_ROWS_HALO_X and _Y).
# Ports stay unplaced, since no wire is routed.
cut_rows -halo_width_x 2 -halo_width_y 2
suppress_message DPL 387
detailed_placement

# The tree builder marks its nets as clock nets, and the script looks only
# at buffers that drive one.
foreach net [$block getNets] {
  if {[string match clk* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# ---- Positions -------------------------------------------------------------
proc relocate_centre {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::case_micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::case_micron}]]
}

proc relocate_sinks {leaf} {
  set names {}
  set net [[[$::block findInst $leaf] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names [[$iterm getInst] getName]
    }
  }
  return [lsort $names]
}

# Sides of u_ram that a point lies beyond. Two points are on one side when
# they share a side, which is stricter than the flow's own L-route test.
set case_ram_box [[$block findInst u_ram] getBBox]
proc relocate_sides {x y} {
  set sides {}
  if {$x < [$::case_ram_box xMin] / $::case_micron} { lappend sides west }
  if {$x > [$::case_ram_box xMax] / $::case_micron} { lappend sides east }
  if {$y < [$::case_ram_box yMin] / $::case_micron} { lappend sides south }
  if {$y > [$::case_ram_box yMax] / $::case_micron} { lappend sides north }
  return $sides
}

proc relocate_distance {first second} {
  return [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}]
}

set case_placed [relocate_centre $case_leaf]

# ---- Run the flow's script -------------------------------------------------
# The leaf is read when the script logs FLW-1206, and the FLW-1203 and
# FLW-1205 lines are kept.
unset -nocomplain ::env(NSP_RELOCATE_REPORT)
set case_after_handoff ""
set case_summaries {}
set case_handoffs {}
proc relocate_watch {command operation} {
  lassign $command name tool id message
  if {$tool ne "FLW"} {
    return
  }
  switch -- $id {
    1203 { lappend ::case_summaries $message }
    1205 { lappend ::case_handoffs $message }
    1206 { set ::case_after_handoff [list [relocate_centre $::case_leaf] [relocate_sinks $::case_leaf]] }
  }
}
trace add execution utl::info enter relocate_watch

source $::env(NSP_FLOW_DIR)/cts_relocate.tcl

trace remove execution utl::info enter relocate_watch

# ---- Report ----------------------------------------------------------------
set failures {}
set final [relocate_centre $case_leaf]

puts [format "relocate: %s placed at %.2f %.2f" $case_leaf {*}$case_placed]
if {$case_after_handoff ne ""} {
  puts [format "relocate: %s at %.2f %.2f after the hand-off, sinks %s" \
    $case_leaf {*}[lindex $case_after_handoff 0] [lindex $case_after_handoff 1]]
}
puts [format "relocate: %s at %.2f %.2f at the end, sinks %s" \
  $case_leaf {*}$final [relocate_sinks $case_leaf]]

# ---- First pass ------------------------------------------------------------
set first [lsearch -inline -regexp $case_summaries {pass 1, }]
if {$first eq ""} {
  lappend failures "no FLW-1203 summary of the first pass"
} elseif {![regexp {pass 1, [0-9]+ clock buffers, ([0-9]+) moved} $first -> first_moves]} {
  lappend failures "unparsed FLW-1203 line: $first"
} elseif {$first_moves != 0} {
  lappend failures "the first pass moved $first_moves clock buffers"
}

# ---- Hand-off --------------------------------------------------------------
if {$case_after_handoff eq ""} {
  lappend failures "the script never finished its hand-off (no FLW-1206)"
} else {
  lassign $case_after_handoff handoff_position handoff_sinks
  if {[relocate_distance $handoff_position $case_placed] > 0.01} {
    lappend failures [format "%s moved before the hand-off, to %.2f %.2f" $case_leaf {*}$handoff_position]
  }
  foreach name $case_handed {
    if {$name ni $handoff_sinks} {
      lappend failures "$name was not handed to $case_leaf"
    }
  }
}

# ---- Receiving leaf --------------------------------------------------------
set case_moved [expr {[relocate_distance $final $case_placed] > 0.01}]
if {$case_moved} {
  lappend failures [format "%s moved from %.2f %.2f to %.2f %.2f after the hand-off" \
    $case_leaf {*}$case_placed {*}$final]
}

# ---- Sides of u_ram --------------------------------------------------------
# Every flip-flop handed on must end on its receiving leaf's side.
set receivers {}
foreach handoff $case_handoffs {
  if {![regexp {^(\S+): from \S+ to (\S+),} $handoff -> register receiver]} {
    lappend failures "unparsed FLW-1205 line: $handoff"
    continue
  }
  dict set receivers $register $receiver
}
foreach name $case_handed {
  if {![dict exists $receivers $name] && $name in [relocate_sinks $case_leaf]} {
    dict set receivers $name $case_leaf
  }
}
dict for {register receiver} $receivers {
  if {$register ni [relocate_sinks $receiver]} {
    lappend failures "$register is not on $receiver's net at the end"
  }
  set register_position [relocate_centre $register]
  set receiver_position [relocate_centre $receiver]
  set register_sides [relocate_sides {*}$register_position]
  set receiver_sides [relocate_sides {*}$receiver_position]
  set shared 0
  foreach side $register_sides {
    if {$side in $receiver_sides} {
      set shared 1
    }
  }
  if {$shared} {
    continue
  }
  set where [format "%s at %.2f %.2f (%s), %s at %.2f %.2f (%s)" \
    $receiver {*}$receiver_position [join $receiver_sides /] \
    $register {*}$register_position [join $register_sides /]]
  if {$receiver eq $case_leaf && $case_moved} {
    lappend failures "$receiver moved across u_ram from $register: $where"
  } else {
    lappend failures "$register stands across u_ram from $receiver: $where"
  }
}

# ---- Verdict ---------------------------------------------------------------
foreach failure $failures {
  puts "FAIL relocate hand-off: $failure"
}
if {[llength $failures]} {
  exit 1
}
set case_side [relocate_sides {*}$final]
puts [format "PASS relocate hand-off: %s at %.2f %.2f before and %.2f %.2f after cts_relocate.tcl, %s of u_ram with %s handed to it" \
  $case_leaf {*}$case_placed {*}$final [join $case_side /] [join $case_handed " and "]]
