# ----------------------------------------------------------------------------
# cts_relocate.tcl  leaf clock buffers to the side of the SRAM where their
#                   registers are
# ----------------------------------------------------------------------------
# The tree builder puts each branch buffer at its branch point; where that
# point falls on an SRAM, the buffer is moved to the SRAM's edge, which may
# be the side away from its registers. On the derivative outline (run 025)
# two leaf buffers of the input writer's high_clk stood at the east edge of
# u_hbuf0 with all of their registers at its west edge: global route took
# one leaf 136.8 um against its 53.3 um Steiner length around the SRAM's
# north end, and the late capture clock began hold repair at -90.6 ps.
#
# A leaf buffer (one that drives no other clock buffer) moves to the centre
# of its sinks when an SRAM stands between them (both L-shaped routes run
# through it, cts_sides.tcl) and the centre lies outside every SRAM and its
# halo. Detailed placement then legalizes it. Only the buffer moves. A gate
# whose registers stand on both sides of an SRAM was copied before the tree
# was built (cts_split_gates.tcl), so that such an input net is rare; in
# trial 026, without the copies, one of them (u_input.low_clk's level-3
# net) went around the SRAM at 2.7 times its Steiner length.
# NSP_RELOCATE_REPORT=1 lists the moves and changes nothing.

source $::env(NSP_FLOW_DIR)/cts_sides.tcl

# Leaf clock buffers, in name order so that runs repeat.
set relocate_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![string match BUF* [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  lappend relocate_buffers [list [$inst getName] $inst $output]
}
set relocate_buffers [lsort -index 0 $relocate_buffers]

# One pass over the leaf buffers: each whose sinks' centre has an SRAM
# between it and the buffer, and lies clear of every SRAM, moves there.
# Returns the moves and the buffers kept.
proc relocate_pass {buffers dbu pass} {
  set moves 0
  set kept 0
  foreach entry $buffers {
    lassign $entry name inst net
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set sink [$iterm getInst]
      set sink_master [[$sink getMaster] getName]
      if {[string match BUF* $sink_master] || [string match INV* $sink_master]} {
        set leaf 0
        break
      }
      lappend sinks $sink
    }
    if {!$leaf || ![llength $sinks]} {
      continue
    }
    lassign [sides_mean $sinks] cx cy
    lassign [sides_centre $inst] bx by
    set crossed [sides_crossing $bx $by $cx $cy $dbu]
    if {$crossed eq ""} {
      continue
    }
    set inside [sides_macro_at $cx $cy $::sides_halo]
    set line [format "pass %d, %s: %d sinks, at %.2f %.2f, sinks' centre %.2f %.2f across %s" \
      $pass $name [llength $sinks] [expr {$bx / $dbu}] [expr {$by / $dbu}] \
      [expr {$cx / $dbu}] [expr {$cy / $dbu}] $crossed]
    if {$inside ne ""} {
      utl::info FLW 1201 "$line; kept, the centre is at $inside"
      incr kept
      continue
    }
    utl::info FLW 1202 "$line; moved"
    incr moves
    if {![info exists ::env(NSP_RELOCATE_REPORT)]} {
      set width  [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {round($cx - $width / 2.0)}] [expr {round($cy - $height / 2.0)}]
    }
  }
  utl::info FLW 1203 "cts_relocate: pass $pass, [llength $buffers] clock buffers, $moves moved, $kept kept"
  if {$moves && ![info exists ::env(NSP_RELOCATE_REPORT)]} {
    detailed_placement
  }
  return [list $moves $kept]
}

relocate_pass $relocate_buffers $dbu 1

# ---- Sinks across an SRAM from their leaf ----------------------------------
# A leaf that keeps a few registers on the far side of an SRAM (run 025:
# clkbuf_4_0__f_u_input.high_clk, five registers east of u_hbuf0 and
# high_half[35] west of it) hands each of those flip-flops to the nearest
# leaf, within 20 um, of the same tree level under the same clock source
# whose line to the flip-flop crosses no SRAM. Clock gates stay where the
# tree put them, since their own subtrees were balanced below them. The level is the number of clock buffers
# between the leaf and the source (a port or a clock gate's output), so the
# register's insertion delay keeps the same number of stages.

# Clock source net and buffer depth above a buffer's input.
proc relocate_level {inst} {
  set depth 0
  while 1 {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return [list "" $depth]
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list [$input getName] $depth]
    }
    set inst $driver
    incr depth
  }
}

set relocate_leaves {}
foreach entry $relocate_buffers {
  lassign $entry name inst net
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend relocate_leaves [list $name $inst $net [relocate_level $inst]]
  }
}

set relocate_handed 0
set relocate_reach [expr {20.0 * $dbu}]
set relocate_stranded 0
foreach entry $relocate_leaves {
  lassign $entry name inst net level
  lassign [sides_centre $inst] bx by
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} {
      continue
    }
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [sides_centre [$iterm getInst]] sx sy
    if {[sides_crossing $bx $by $sx $sy $dbu] ne ""} {
      lappend far [list [[$iterm getInst] getName] $iterm $sx $sy]
    }
  }
  foreach sink [lsort -index 0 $far] {
    lassign $sink sink_name iterm sx sy
    set best ""
    set best_distance 0
    foreach other $relocate_leaves {
      lassign $other other_name other_inst other_net other_level
      if {$other_inst eq $inst || $other_level ne $level} {
        continue
      }
      lassign [sides_centre $other_inst] ox oy
      if {[sides_crossing $ox $oy $sx $sy $dbu] ne ""} {
        continue
      }
      set distance [expr {hypot($ox - $sx, $oy - $sy)}]
      if {$distance > $relocate_reach} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::info FLW 1204 "$sink_name: across an SRAM from $name, no leaf of its level on its side within 20 um"
      incr relocate_stranded
      continue
    }
    lassign $best other_name other_inst other_net
    utl::info FLW 1205 [format "%s: from %s to %s, %.2f um away" $sink_name $name $other_name [expr {$best_distance / $dbu}]]
    incr relocate_handed
    if {![info exists ::env(NSP_RELOCATE_REPORT)]} {
      $iterm disconnect
      $iterm connect $other_net
    }
  }
}
utl::info FLW 1206 "cts_relocate: $relocate_handed registers handed to a leaf on their side, $relocate_stranded left"
# The leaves are not moved again after the hand-off. A second pass to the
# sinks' new centre took a leaf that had received flip-flops back across
# the SRAM from them (make relocate-selftest), and with one SRAM between
# them a leaf that hands flip-flops away was already judged in the pass
# above.
if {![info exists ::env(NSP_RELOCATE_REPORT)]} {
  check_placement -verbose
}
