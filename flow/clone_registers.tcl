# ----------------------------------------------------------------------------
# clone_registers.tcl  split high-fanout flip-flops by placed location
# ----------------------------------------------------------------------------
# OpenROAD has no register cloning: repair_design buffers a wide net and
# repair_timing clones only gates. Here every scan flip-flop whose loads,
# counted through buffers and inverters, exceed the limit is copied, and its
# loads are shared out by recursive bisection of their placed locations. A
# copy has the same data, clock and scan enable, so all copies hold the same
# value. The limit leaves one load free for the scan chain.

set clone_limit 23

proc repeater_output {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Leaf loads of a net as {iterm inverted} pairs, and its output ports.
proc leaf_loads {net inverted} {
  set loads {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set flip [expr {[string match INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
      lassign [leaf_loads [$output getNet] $flip] more_loads more_ports
      lappend loads {*}$more_loads
      lappend ports {*}$more_ports
    } elseif {$output eq ""} {
      lappend loads [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ports $bterm
  }
  return [list $loads $ports]
}

proc load_location {load} {
  set box [[[lindex $load 0] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve along the wider side until every group fits the limit.
proc bisect {loads limit} {
  set count [llength $loads]
  if {$count <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach load $loads {
    lassign [load_location $load] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $load]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $keyed]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {int(round($count * double($groups / 2) / $groups))}]
  set lower {}
  set upper {}
  foreach item [lrange $sorted 0 [expr {$first - 1}]] {
    lappend lower [lindex $item 2]
  }
  foreach item [lrange $sorted $first end] {
    lappend upper [lindex $item 2]
  }
  return [concat [bisect $lower $limit] [bisect $upper $limit]]
}

set block    [ord::get_db_block]
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set cloned   0
set copies   0

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  lassign [leaf_loads $output 0] loads ports
  if {[llength $loads] + [llength $ports] <= $clone_limit} {
    continue
  }

  # Output ports stay on the original flip-flop.
  set groups [bisect $loads [expr {$clone_limit - [llength $ports]}]]
  set name [$flop getName]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set driver $flop
      set direct $output
    } else {
      set driver [odb::dbInst_create $block [$flop getMaster] "${name}_clone$index"]
      foreach pin {D CLK SE} {
        [$driver findITerm $pin] connect [[$flop findITerm $pin] getNet]
      }
      set direct [odb::dbNet_create $block "${name}_clone${index}_qn"]
      [$driver findITerm QN] connect $direct
      incr copies
    }

    set xs {}
    set ys {}
    foreach load $group {
      lassign [load_location $load] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    if {$index > 0} {
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }

    set complement ""
    foreach load $group {
      lassign $load iterm inverted
      $iterm disconnect
      if {!$inverted} {
        $iterm connect $direct
        continue
      }
      if {$complement eq ""} {
        set gate [odb::dbInst_create $block $inverter "${name}_clone${index}_inv"]
        set complement [odb::dbNet_create $block "${name}_clone${index}_q"]
        [$gate findITerm A] connect $direct
        [$gate findITerm Y] connect $complement
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
      }
      $iterm connect $complement
    }
    incr index
  }
  incr cloned
}

# Buffers and inverters left without loads by the rewiring
set removed 1
set swept 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [repeater_output $inst]
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    incr swept
  }
}

utl::info FLW 921 "cloned $cloned flip-flops into $copies copies, removed $swept idle buffers"
