# ----------------------------------------------------------------------------
# clock_gates.tcl  clock gate above a register, and its clk arrival
# ----------------------------------------------------------------------------

# Rising clk arrival at a clock pin (STA pin), ps, as sign-off counts it
proc clk_arrival_ps {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]
}

# The clock gate above a clock pin (odb iterm), through tree buffers
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "ungated"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return "ungated"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "ungated"
}
