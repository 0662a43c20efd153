# ----------------------------------------------------------------------------
# fanout_report.tcl  loads of every flip-flop output
# ----------------------------------------------------------------------------
# A load is an input pin or output port reached through buffers and
# inverters, so buffering a wide net does not hide it. The limit is 24.

source [file dirname [info script]]/load_design.tcl

set limit 24

proc repeater_output {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [repeater_output [$iterm getInst]]
    if {$output eq ""} {
      incr count
    } elseif {[$output getNet] ne "NULL"} {
      incr count [load_count [$output getNet]]
    }
  }
  return $count
}

set block [ord::get_db_block]
set rows {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  incr flops
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [load_count [$iterm getNet]]
    }
  }
  lappend rows [list $loads [string map {\\ {}} [$inst getName]]]
}
if {!$flops} {
  puts "FANOUT FAIL: no flip-flops in $::env(DESIGN)"
  exit 1
}

set rows [lsort -integer -decreasing -index 0 $rows]
set over {}
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    lappend over $row
  }
}

puts "flip-flops        [format %8d $flops]"
puts "largest fanout    [format %8d [lindex $rows 0 0]]   [lindex $rows 0 1]"
puts "above $limit         [format %8d [llength $over]]"
puts ""
puts "  loads  flip-flop"
foreach row [lrange $rows 0 19] {
  puts [format "  %5d  %s" {*}$row]
}

if {[llength $over]} {
  puts "FANOUT FAIL: [llength $over] flip-flops drive more than $limit loads"
  exit 1
}
puts "FANOUT PASS"
exit 0
