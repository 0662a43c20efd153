# ----------------------------------------------------------------------------
# check_floorplan.tcl  placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "  FAIL $message"
  incr failures
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / $dbu}]
}

# Flow settings, as make sees them
proc setting {name} {
  set found ""
  set file [open [file dirname [info script]]/../flow/config.mk]
  foreach line [split [read $file] \n] {
    if {[regexp "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $line -> value]} {
      set found $value
    }
  }
  close $file
  if {[info exists ::env($name)]} {
    set found $::env($name)
  }
  return $found
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ============================================================================
# Outline and utilization
# ============================================================================
puts "outline"
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
puts [format "  core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height [um [$die dx]] [um [$die dy]]]
if {abs($core_width / $core_height - 1.5) > 0.01} {
  fail [format "core aspect %.3f, not 3:2" [expr {$core_width / $core_height}]]
}
set frozen [setting CORE_AREA]
set actual [format "%.2f %.2f %.2f %.2f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
if {[llength $frozen] != 4} {
  fail "no CORE_AREA in the flow settings"
} elseif {[format "%.2f %.2f %.2f %.2f" {*}$frozen] ne $actual} {
  fail "core $actual differs from CORE_AREA $frozen"
}

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  %d cells, %.1f um2 of cells, %.1f um2 of macros, utilization %.1f%%" \
  $cells $cell_area $macro_area $utilization]

# The starting figure counts the synthesized netlist, with every flip-flop
# but the synchronizer stages at the size of its scan twin.
if {[info exists ::env(SYNTH_DB)] && [file exists $::env(SYNTH_DB)]} {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(SYNTH_DB)
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavour]
        && ![string match *sync_stage* [$inst getName]] && ![string match *reset_sync* [$inst getName]]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set start [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
  puts [format "  starting utilization %.1f%% from %.1f um2 of synthesized cells" $start $synth_area]
  # The outlines were sized at 54% and 65% from the first synthesis and stay
  # fixed, and the span unit's cells raise the start to 60% and 73%.
  set planned [expr {[info exists ::env(NSP_VARIANT)] && $::env(NSP_VARIANT) eq "small" ? 73.0 : 60.0}]
  if {abs($start - $planned) > 2.0} {
    fail [format "starting utilization %.1f%% is not within 2 points of %.0f%%" $start $planned]
  }
} else {
  fail "no synthesized netlist (SYNTH_DB), starting utilization not checked"
}

# ============================================================================
# Macros
# ============================================================================
# place, orientation and, for the pair on the centre line, the shared edge
puts "macros"
set plan {
  u_cbuf0 west  north MY
  u_cbuf1 west  south R180
  u_hbuf0 centre_west  south MX
  u_hbuf1 centre_east  south R180
  u_vbuf  centre north MY
  u_pbuf  east  north R0
  u_ubuf  east  south MX
}
# The derivative outline stands its channel buffers face to face across a
# channel, at offsets from the core's west edge, and u_hbuf0 15.12 um above
# the core's south edge.
if {[info exists ::env(NSP_VARIANT)] && $::env(NSP_VARIANT) eq "small"} {
  set plan {
    u_cbuf0 west         north MY
    u_cbuf1 west         south R180
    u_hbuf0 x=60.264     y=15.12 R180
    u_hbuf1 x=131.004    south MX
    u_vbuf  centre       north MY
    u_pbuf  east         north R0
    u_ubuf  east         south MX
  }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set tolerance [expr {int(0.05 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  fail "[llength $macros] macros, expected 7"
}
foreach {wrapper across along orientation} $plan {
  set inst ""
  foreach macro $macros {
    if {[regexp "^${wrapper}\[./\]u_ram\$" [$macro getName]]} {
      set inst $macro
    }
  }
  if {$inst eq ""} {
    fail "no macro under $wrapper"
    continue
  }
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  puts [format "  %-16s %-5s (%8.3f %8.3f) %s" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $status]
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], planned $orientation"
  }
  if {$status ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ($status)"
  }
  set checks {}
  switch $along {
    north { lappend checks [expr {abs([$box yMax] - [$core yMax])}] }
    south { lappend checks [expr {abs([$box yMin] - [$core yMin])}] }
    default {
      if {[regexp {^y=(.*)$} $along -> offset]} {
        lappend checks [expr {abs([$box yMin] - [$core yMin] - round($offset * $dbu))}]
      } else {
        fail "unknown place $along for $wrapper"
      }
    }
  }
  switch $across {
    west        { lappend checks [expr {abs([$box xMin] - [$core xMin])}] }
    east        { lappend checks [expr {abs([$box xMax] - [$core xMax])}] }
    centre_west { lappend checks [expr {abs([$box xMax] - $middle)}] }
    centre_east { lappend checks [expr {abs([$box xMin] - $middle)}] }
    centre      { lappend checks [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}] }
    default {
      if {[regexp {^x=(.*)$} $across -> offset]} {
        lappend checks [expr {abs([$box xMin] - [$core xMin] - round($offset * $dbu))}]
      } else {
        fail "unknown place $across for $wrapper"
      }
    }
  }
  foreach offset $checks {
    if {$offset > $tolerance} {
      fail "[$inst getName] is [um $offset] um off its planned edge"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
}

# Gaps between macros are zero or at least 14 um, and none overlap.
set minimum_gap [expr {14.0 * $dbu}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < 0} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    } elseif {$gap > 0 && $gap < $minimum_gap} {
      fail "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are [um $gap] um apart"
    }
  }
}

# ============================================================================
# Keep-outs
# ============================================================================
# No standard cell inside the row halo around a macro.
puts "keep-outs"
if {[info exists ::env(GLOBAL_PLACEMENT)] && $::env(GLOBAL_PLACEMENT)} {
  puts "  note: not judged on a global placement, whose cells are not yet legal"
}
set halo_x [expr {int([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {int([setting MACRO_ROWS_HALO_Y] * $dbu)}]
puts "  halo [um $halo_x] x [um $halo_y] um"
set zones {}
foreach macro [expr {[info exists ::env(GLOBAL_PLACEMENT)] && $::env(GLOBAL_PLACEMENT) ? {} : $macros}] {
  set box [$macro getBBox]
  lappend zones [list [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
                      [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}] [$macro getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x1 y1 x2 y2 name
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      if {$intruders < 10} {
        fail "[$inst getName] inside the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders >= 10} {
  fail "$intruders cells inside keep-outs in all"
}

# ============================================================================
# Pins
# ============================================================================
puts "pins"
set unplaced 0
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    s_axis_* { set side west;  set layer M4 }
    m_axis_* { set side east;  set layer M4 }
    s_axil_* { set side north; set layer M5 }
    default  { set side south; set layer M5 }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set distances [list \
    [list [expr {[$box xMin] - [$die xMin]}] west] \
    [list [expr {[$die xMax] - [$box xMax]}] east] \
    [list [expr {[$box yMin] - [$die yMin]}] south] \
    [list [expr {[$die yMax] - [$box yMax]}] north]]
  set on [lindex [lsort -integer -index 0 $distances] 0 1]
  set pin_layer [[$box getTechLayer] getName]
  if {$on ne $side || $pin_layer ne $layer} {
    if {$wrong < 10} {
      fail "$name is on the $on edge in $pin_layer, planned $side in $layer"
    }
    incr wrong
  }
  # the derivative's clock pin stands in the middle of the channel between
  # u_hbuf0 and u_hbuf1 (93.51 to 131.00 um from the core's west edge)
  if {$name eq "clk"} {
    set planned_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set place "the south centre"
    if {[info exists ::env(NSP_VARIANT)] && $::env(NSP_VARIANT) eq "small"} {
      set planned_x [expr {[$core xMin] + round(112.259 * $dbu)}]
      set place "the middle of the channel between u_hbuf0 and u_hbuf1"
    }
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $planned_x)}]]
    puts [format "  clk %.3f um from %s" $offset $place]
    if {$offset > 2.0} {
      fail "clk is $offset um from $place"
    }
  }
}
puts "  [llength [$block getBTerms]] ports, $unplaced unplaced, $wrong on a wrong edge or layer"
if {$unplaced} {
  fail "$unplaced ports have no pin"
}

# ============================================================================
# Scan chains
# ============================================================================
# Each chain runs from scan_in[i] to scan_out[i] through buffers and
# inverters, within one clock domain, and covers every scan flip-flop once.
puts "scan chains"
proc through_repeaters {net} {
  # the input pins reached from a net, past buffers and inverters
  set reached {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reached {*}[through_repeaters [$output getNet]]
        }
      }
    } else {
      lappend reached $iterm
    }
  }
  return $reached
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
foreach name $plain_flops {
  if {![string match *sync_stage* $name] && ![string match *reset_sync* $name]} {
    fail "$name is not a scan flip-flop"
  }
}
puts "  $scan_flops scan flip-flops, [llength $plain_flops] synchronizer stages outside the chains"

set seen [dict create]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set ended 0
  while {1} {
    if {[reaches_port $net "scan_out\[$chain\]"]} {
      set ended 1
      break
    }
    set next {}
    foreach iterm [through_repeaters $net] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] scan inputs follow flip-flop $length"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      fail "chain $chain: [$flop getName] is in a chain already"
      break
    }
    dict set seen [$flop getName] $chain
    set domain [clock_source [$flop findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: [$flop getName] has no output"
      break
    }
  }
  lappend lengths $length
  puts [format "  chain %2d  %5d flip-flops  %s" $chain $length $domains]
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[llength $domains] != 1} {
    fail "chain $chain mixes clock domains $domains"
  }
  set expected [expr {$chain < 15 ? "clk" : "reg_clk"}]
  if {[lindex $domains 0] ne $expected} {
    fail "chain $chain is clocked by [lindex $domains 0], not $expected"
  }
}
if {[dict size $seen] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $seen]}] scan flip-flops are in no chain"
}
set core_lengths [lrange $lengths 0 14]
if {[llength $core_lengths] == 15} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if {$longest - $shortest > 1 + $longest / 20} {
    fail "clk chains run from $shortest to $longest flip-flops"
  }
}

# ============================================================================
# Routing layers
# ============================================================================
# Signals use M1 to M7, and M8 and M9 carry supply only.
puts "routing layers"
set lowest  [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
puts "  signal layers $lowest to $highest"
if {$lowest ne "M2" || $highest ne "M7"} {
  fail "signal routing set to $lowest to $highest, not M2 to M7"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # The wire's points, each on the layer that its path or via left it on
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {[[$decoder getLayer] getName] in {M8 M9}} {
        incr high_wires
      }
    }
  }
}
puts "  $high_wires signal wire points on M8 or M9"
if {$high_wires} {
  fail "$high_wires signal wire points on M8 or M9"
}
foreach layer {M8 M9} {
  set found 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr found
        }
      }
    }
  }
  puts "  $found supply straps on $layer"
  if {!$found} {
    fail "no supply straps on $layer"
  }
}

# ============================================================================
# Supplies
# ============================================================================
puts "supplies"
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_supply < 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
      incr open_supply
    }
  }
}
# Cells of a global placement are not on their rows yet, so there only the
# grid itself is traced.
set grid_scope {}
if {[info exists ::env(GLOBAL_PLACEMENT)] && $::env(GLOBAL_PLACEMENT)} {
  set grid_scope -floorplanning
  puts "  note: cell connections to the rails are not judged on a global placement"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    fail "$net grid: $message"
  }
}

puts ""
if {$failures} {
  puts "FLOORPLAN FAIL: $failures findings"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
