# ----------------------------------------------------------------------------
# cts_split_gates.tcl  a clock gate's registers across an SRAM get a copy of
#                      the gate on their side
# ----------------------------------------------------------------------------
# On the derivative outline the input writer's registers stand on both sides
# of u_hbuf0 (its write pins face the core's middle, the stream pins the
# west edge), and one clock gate serves each half. The tree below such a
# gate must cross the SRAM somewhere. In run 025 the crossing fell on leaf
# nets (high_clk leaf 136.8 um routed against 53.3 um Steiner); with the
# leaves moved back to their registers (cts_relocate.tcl, trial 026) it fell
# on the net above them (u_input.low_clk's level-3 net, 148.8 um against
# 55.5 um), since global route took both around the SRAM's north end.
#
# Before the tree is built, each clock gate whose registers include some
# across an SRAM from it (both L-shaped routes between them run through one) gets
# a copy, with the same clock, enable and test-enable nets, at the centre of
# those registers, and they move to the copy's output. Only the enable, a
# data net that timing repair buffers, then crosses the SRAM; the tree
# builder gives each gate a tree on its own side. The copy is the same cell
# with the same inputs, so it gates the same cycles. A gate whose far
# registers have their centre on an SRAM or its halo is left as it is.
# NSP_SPLIT_REPORT=1 lists the copies and changes nothing.

source $::env(NSP_FLOW_DIR)/cts_sides.tcl

set split_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend split_gates [list [$inst getName] $inst]
  }
}
set split_gates [lsort -index 0 $split_gates]

set split_copies 0
set split_moved 0
set split_kept 0
foreach entry $split_gates {
  lassign $entry name gate
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    continue
  }

  # SRAM clock gates are off the tree until the SRAM branch (cts_pre.tcl)
  if {[[$gate findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  lassign [sides_centre $gate] gx gy
  set far {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [sides_centre [$iterm getInst]] sx sy
    if {[sides_crossing $gx $gy $sx $sy $dbu] ne ""} {
      lappend far [list [[$iterm getInst] getName] $iterm $sx $sy]
    }
  }
  if {![llength $far]} {
    continue
  }
  set far [lsort -index 0 $far]
  set far_insts {}
  foreach sink $far {
    lappend far_insts [[lindex $sink 1] getInst]
  }
  lassign [sides_mean $far_insts] cx cy
  set line [format "%s: %d of its registers across an SRAM, their centre %.2f %.2f, the gate at %.2f %.2f" \
    $name [llength $far] [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {$gx / $dbu}] [expr {$gy / $dbu}]]
  set inside [sides_macro_at $cx $cy $::sides_halo]
  if {$inside ne ""} {
    utl::info FLW 1210 "$line; kept, the centre is at $inside"
    incr split_kept
    continue
  }
  # Registers on the copy's side: those whose line to the centre crosses
  # no SRAM. Any other stays with the gate.
  set near_copy {}
  foreach sink $far {
    lassign $sink sink_name iterm sx sy
    if {[sides_crossing $cx $cy $sx $sy $dbu] eq ""} {
      lappend near_copy $iterm
    }
  }
  utl::info FLW 1211 "$line; copied for [llength $near_copy] registers"
  incr split_copies
  incr split_moved [llength $near_copy]
  if {[info exists ::env(NSP_SPLIT_REPORT)] || ![llength $near_copy]} {
    continue
  }
  set master [$gate getMaster]
  set copy_name "${name}_far"
  set net_name  "[$output getName]_far"
  if {[$block findInst $copy_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    utl::error FLW 1212 "cts_split_gates: $copy_name or $net_name exists already"
  }
  set copy [odb::dbInst_create $block $master $copy_name]
  set copy_net [odb::dbNet_create $block $net_name]
  $copy_net setSigType [$output getSigType]
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      [$copy findITerm $pin] connect $copy_net
    } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  foreach iterm $near_copy {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
  $copy setPlacementStatus PLACED
}
utl::info FLW 1213 "cts_split_gates: [llength $split_gates] clock gates, $split_copies copied for $split_moved registers, $split_kept kept"
if {$split_copies && ![info exists ::env(NSP_SPLIT_REPORT)]} {
  global_connect
  detailed_placement
}
