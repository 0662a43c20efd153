# ----------------------------------------------------------------------------
# wire_lengths.tcl  routed length per layer and estimated length of each net
# ----------------------------------------------------------------------------
# Writes one line per routed signal and clock net of a routed database to
# CSV (env CSV): its class, the length that the flow's placement estimate
# gives it (the Steiner tree of estimate_parasitics -placement, read back
# with a wire estimate of 1 fF/um), and its routed length on M1 to M9 with
# its via count on V1 to V8, read from the detailed wires. The wire
# resistance and capacitance per layer are then fitted to the extraction
# by scripts/calibrate_rc.py.
#
# Classes: clock_trunk (a clock-tree net that drives tree buffers or clock
# gates), clock_leaf (a clock-tree net that drives registers or SRAMs) and
# signal.
#
# Env: DESIGN (routed .odb), CSV (output).

source [file dirname [info script]]/load_design.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts   {V1 V2 V3 V4 V5 V6 V7 V8}

# Steiner length: a wire of 1 fF/um and no resistance on every net
set_wire_rc -signal -resistance 0 -capacitance 1
set_wire_rc -clock  -resistance 0 -capacitance 1
estimate_parasitics -placement
set corner [sta::cmd_scene]

proc net_class {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return signal
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      return clock_trunk
    }
  }
  return clock_leaf
}

set stream [open $::env(CSV) w]
puts $stream [join [concat net class pins steiner_um $layers $cuts] ,]
set written 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set length [dict create]
  set vias [dict create]
  foreach layer $layers { dict set length $layer 0.0 }
  foreach cut $cuts { dict set vias $cut 0 }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION ||
        $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set layer [[$decoder getLayer] getName]
        set run [expr {(abs([lindex $point 0] - [lindex $previous 0]) +
                        abs([lindex $point 1] - [lindex $previous 1])) / $dbu}]
        if {[dict exists $length $layer]} {
          dict set length $layer [expr {[dict get $length $layer] + $run}]
        }
      }
      set previous $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set cut [[[$decoder getVia] getBottomLayer] getUpperLayer]
      if {$cut ne "NULL" && [dict exists $vias [$cut getName]]} {
        dict incr vias [$cut getName]
      }
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set cut [[[$decoder getTechVia] getBottomLayer] getUpperLayer]
      if {$cut ne "NULL" && [dict exists $vias [$cut getName]]} {
        dict incr vias [$cut getName]
      }
    }
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    error "net [$net getName] is not in the timing network"
  }
  set steiner [expr {[$sta_net wire_capacitance $corner max] * 1e15}]
  set row [list [$net getName] [net_class $net] $pins [format %.3f $steiner]]
  foreach layer $layers { lappend row [format %.3f [dict get $length $layer]] }
  foreach cut $cuts { lappend row [dict get $vias $cut] }
  puts $stream [join $row ,]
  incr written
}
close $stream
puts "wire_lengths: $written routed nets written to $::env(CSV), $unrouted nets without wires"
if {!$written} {
  error "wire_lengths: no routed net in $::env(DESIGN)"
}
