# ----------------------------------------------------------------------------
# scan_reorder.tcl  scan chains re-ordered by clock-tree leaf
# ----------------------------------------------------------------------------
# Chains stitched by location before the tree join flip-flops on different
# leaf buffers, and the skew between them becomes hold repair on the scan
# input. Each chain keeps its flip-flops and ports, and is re-stitched so that
# it visits one leaf net after another, nearest first, and runs through the
# flip-flops of each leaf in nearest-neighbour order.

set block [ord::get_db_block]

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour order of items {location payload} from a start point.
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance [distance $here [lindex $items 0 0]]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set length [distance $here [lindex $items $index 0]]
      if {$length < $best_distance} {
        set best $index
        set best_distance $length
      }
    }
    lappend order [lindex $items $best]
    set here [lindex $items $best 0]
    set items [lreplace $items $best $best]
  }
  return $order
}

# The flip-flop or port that feeds a scan input, through any repair buffers.
proc scan_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

# ---- Predecessors -------------------------------------------------------------------
set next_flop [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    utl::error FLW 960 "[$inst getName] has no scan input"
  }
  if {[dict exists $next_flop $source]} {
    utl::error FLW 963 "$source feeds two scan inputs"
  }
  dict set next_flop $source $inst
}

set total_before 0
set total_after 0
for {set chain 0} {$chain < 16} {incr chain} {

  # ---- Trace -----------------------------------------------------------------------
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 961 "scan_in\[$chain\] is not connected"
  }
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$out_buffer eq "NULL"} {
    utl::error FLW 962 "scan_out_buffer_$chain is missing"
  }
  set flops {}
  set source "scan_in\[$chain\]"
  while {[dict exists $next_flop $source]} {
    set flop [dict get $next_flop $source]
    lappend flops $flop
    set source $flop
    if {[llength $flops] > 2000} {
      utl::error FLW 964 "scan chain $chain does not end"
    }
  }
  if {[scan_source [$out_buffer findITerm A]] ne [lindex $flops end]} {
    utl::error FLW 965 "scan chain $chain does not end at scan_out_buffer_$chain"
  }

  # The first scan input's net stays the head, behind any port buffer.
  set head_net [[[lindex $flops 0] findITerm SI] getNet]

  # ---- Group by leaf net -----------------------------------------------------
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [flop_centre $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend groups [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $members]
  }

  # ---- New order ---------------------------------------------------------------
  lassign [$port getFirstPinLocation] ok port_x port_y
  set here [list $port_x $port_y]
  set order {}
  foreach group [nearest_order $groups $here] {
    set items {}
    foreach flop [lindex $group 1] {
      lappend items [list [flop_centre $flop] $flop]
    }
    foreach item [nearest_order $items $here] {
      lappend order [lindex $item 1]
      set here [lindex $item 0]
    }
  }

  # ---- Count of leaf changes, before and after ----------------------------------
  foreach {sequence name} [list $flops before $order after] {
    set changes 0
    set previous ""
    foreach flop $sequence {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr changes
      }
      set previous $leaf
    }
    set changes_$name $changes
  }
  incr total_before $changes_before
  incr total_after $changes_after

  # ---- Re-stitch -------------------------------------------------------------------
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect
  set previous $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_qn"]
      $output connect $previous
    }
  }
  [$out_buffer findITerm A] connect $previous
  lassign [flop_centre [lindex $order end]] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  utl::info FLW 966 "scan chain $chain: [llength $order] flip-flops, leaf changes $changes_before before, $changes_after after"
}
utl::info FLW 967 "scan chains: leaf changes $total_before before, $total_after after"

# Repair buffers left without loads, then empty nets
set removed 1
set buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    incr buffers_removed
    set removed 1
  }
}
utl::info FLW 968 "$buffers_removed buffers without loads removed"

foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
