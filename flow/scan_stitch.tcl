# ----------------------------------------------------------------------------
# scan_stitch.tcl  sixteen scan chains ordered by placed location
# ----------------------------------------------------------------------------
# Chains 0 to 14 share the clk flip-flops in vertical stripes of equal count,
# west to east, and chain 15 takes the reg_clk flip-flops. Each chain climbs
# the west half of its stripe and comes back down the east half, so that it
# starts and ends near the south edge where the scan ports are.

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# West half upward, east half downward.
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend keyed [list $x $y [$flop getName] $flop]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half  [expr {[llength $keyed] / 2}]
  set order {}
  foreach item [lsort -real -index 1 [lrange $keyed 0 [expr {$half - 1}]]] {
    lappend order [lindex $item 3]
  }
  foreach item [lsort -real -decreasing -index 1 [lrange $keyed $half end]] {
    lappend order [lindex $item 3]
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# ---- Flip-flops by domain ----------------------------------------------------
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  switch $source {
    clk     { lappend core_flops $inst }
    reg_clk { lappend register_flops $inst }
    default { utl::error FLW 932 "[$inst getName] is clocked from '$source'" }
  }
}

# ---- Chains ------------------------------------------------------------------
set keyed {}
foreach flop $core_flops {
  lassign [centre $flop] x y
  lappend keyed [list $x [$flop getName] $flop]
}
set keyed [lsort -real -index 0 $keyed]

set chains {}
set count [llength $keyed]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last  [expr {($chain + 1) * $count / 15 - 1}]
  set stripe {}
  foreach item [lrange $keyed $first $last] {
    lappend stripe [lindex $item 2]
  }
  lappend chains [serpentine $stripe]
}
lappend chains [serpentine $register_flops]

# ---- Stitch ------------------------------------------------------------------
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    utl::error FLW 933 "scan chain $chain is empty"
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_qn"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The tie, and any port buffer on it, goes.
  set port [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$port getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      utl::error FLW 934 "scan_out\[$chain\] is driven by $master"
    }
    odb::dbInst_destroy $inst
  }

  set last [lindex $flops end]
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $port
  lassign [centre $last] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  utl::info FLW 935 "scan chain $chain: [llength $flops] flip-flops"
}

# Ties and nets left without loads by the rewiring
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
