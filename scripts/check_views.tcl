# ----------------------------------------------------------------------------
# check_views.tcl  hand-off views against the routed block
# ----------------------------------------------------------------------------

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set ::env(NSP_FLOW_DIR) [file normalize [file dirname [info script]]/../flow]
set step $::env(STEP)
set sdc  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::env(NSP_FLOW_DIR)/nsp_func.sdc"}]

# A view may read at most 2 ps better than the block, the residue of the
# timing checks that the model recomputes at its own slews and that the
# integration notes leave to the top's hold margin, and at most 8 ps worse,
# the hold uncertainty, which the constraints already keep. Clock latency
# must agree within 2 ps either way.
set optimism  2.0
set pessimism 8.0

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc read_text {path} {
  if {![file exists $path]} {
    fail "no file $path"
    return ""
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# seconds to ps, or none for an unconstrained figure
proc ps {seconds} {
  if {![string is double -strict $seconds]} {
    error "no time: '$seconds'"
  }
  if {abs($seconds) > 1e-3} {
    return none
  }
  return [format %.2f [expr {$seconds * 1e12}]]
}

# ============================================================================
# Views and report sections
# ============================================================================
if {$step eq "files"} {
  set views $::env(VIEWS)
  foreach name {nsp.gds nsp.lef nsp_SS_setup.lib nsp_SS_hold.lib nsp_FF_setup.lib nsp_FF_hold.lib nsp.v nsp_physical.v nsp.spef
                nsp_func.sdc nsp_shift.sdc} {
    if {![file exists $views/$name] || [file size $views/$name] == 0} {
      fail "view $name is missing or empty"
    }
  }

  # ---- Report sections -----------------------------------------------------
  set sections {
    vt.rpt     {{^flavour +cells} {^LVT +[0-9]} {^SLVT +[0-9]} {^area share +LVT} {^VT (PASS|FAIL)}}
    stages.rpt {{^register +bits} {^stages [0-9]+, below} {^STAGE (PASS|FAIL)}}
    fanout.rpt {{^flip-flops +[0-9]} {^largest fanout +[0-9]} {^FANOUT (PASS|FAIL)}}
  }
  foreach {report patterns} $sections {
    set text [read_text $views/reports/$report]
    foreach pattern $patterns {
      if {![regexp -line -- $pattern $text]} {
        fail "report $report has no line matching '$pattern'"
      }
    }
  }

  # ---- Outline ---------------------------------------------------------------
  set gds [string trim [read_text $::env(GDS_OUTLINE)]]
  if {![regexp {^nsp ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $gds -> gds_x0 gds_y0 gds_x1 gds_y1]} {
    fail "cannot parse the GDS outline '$gds'"
    lassign {0 0 0 0} gds_x0 gds_y0 gds_x1 gds_y1
  }

  set width 0
  set height 0
  set origin {0 0}
  set pin ""
  set pins 0
  set obstruction 0
  set obstructed [dict create]
  set rules {
    {^s_axis_}  west  M4
    {^m_axis_}  east  M4
    {^s_axil_}  north M5
    {^(clk|reg_clk|rst_n|reg_rst_n|test_mode|scan_en|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} south M5
  }
  set lef [read_text $views/nsp.lef]
  foreach line [split $lef \n] {
    if {[regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} {
      continue
    }
    if {[regexp {^\s*ORIGIN ([-0-9.]+) ([-0-9.]+) ;} $line -> origin_x origin_y]} {
      set origin [list $origin_x $origin_y]
      continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set use SIGNAL
      set shapes {}
      incr pins
      continue
    }
    if {$line eq "  OBS"} {
      set obstruction 1
      continue
    }
    if {$obstruction} {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        continue
      }
      if {[regexp {^\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x0 y0 x1 y1]} {
        dict lappend obstructed $layer [list $x0 $y0 $x1 $y1]
        continue
      }
      if {$line eq "  END"} {
        set obstruction 0
        continue
      }
      fail "cannot parse obstruction line '$line'"
      continue
    }
    if {$pin eq ""} {
      continue
    }

    # one pin
    regexp {^\s*USE (\S+) ;} $line -> use
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {[regexp {^\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
    if {$line ne "  END $pin"} {
      continue
    }
    if {![llength $shapes]} {
      fail "pin $pin has no shape"
    } elseif {$use in {POWER GROUND}} {
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      if {$layers ne "M9"} {
        fail "supply pin $pin on $layers, not M9 alone"
      }
    } else {
      lassign [lindex $shapes 0] layer x0 y0 x1 y1
      set side inside
      if {$x0 <= 0.001} {
        set side west
      } elseif {abs($x1 - $width) <= 0.001} {
        set side east
      } elseif {$y0 <= 0.001} {
        set side south
      } elseif {abs($y1 - $height) <= 0.001} {
        set side north
      }
      set expected {}
      foreach {pattern rule_side rule_layer} $rules {
        if {[regexp $pattern $pin]} {
          set expected [list $rule_side $rule_layer]
          break
        }
      }
      if {![llength $expected]} {
        fail "pin $pin belongs to no interface"
      } elseif {$expected ne [list $side $layer]} {
        fail "pin $pin is on the $side side in $layer, not [join $expected { in }]"
      }
    }
    set pin ""
  }

  if {abs($gds_x0 + [lindex $origin 0]) > 0.001 || abs($gds_y0 + [lindex $origin 1]) > 0.001
      || abs($gds_x1 - $gds_x0 - $width) > 0.001 || abs($gds_y1 - $gds_y0 - $height) > 0.001} {
    fail "LEF size $width x $height at origin $origin differs from the GDS outline $gds_x0 $gds_y0 $gds_x1 $gds_y1"
  }

  # every port of the netlist has a pin, and VDD and VSS
  set ports 0
  set stream [open $views/nsp.v]
  while {[gets $stream line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
    if {[regexp {^\s*(input|output|inout) \[([0-9]+):([0-9]+)\] \S+;} $line -> direction high low]} {
      incr ports [expr {abs($high - $low) + 1}]
    } elseif {[regexp {^\s*(input|output|inout) \S+;} $line]} {
      incr ports
    }
  }
  close $stream
  if {!$ports || $pins != $ports + 2} {
    fail "LEF has $pins pins for the netlist's $ports ports and two supplies"
  }

  # ---- Obstructions ----------------------------------------------------------
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set whole 0
    if {[dict exists $obstructed $layer]} {
      foreach box [dict get $obstructed $layer] {
        lassign $box x0 y0 x1 y1
        if {$x0 <= 0.001 && $y0 <= 0.001 && abs($x1 - $width) <= 0.001 && abs($y1 - $height) <= 0.001} {
          set whole 1
        }
      }
    }
    if {!$whole} {
      fail "LEF does not obstruct $layer over the whole block"
    }
  }
  foreach layer [dict keys $obstructed] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8}} {
      fail "LEF obstructs $layer"
    }
  }

  puts "views: LEF $width x $height at $origin with $pins pins ($ports ports), GDS $gds_x0 $gds_y0 $gds_x1 $gds_y1"
  puts "obstructions: [join [lmap {layer boxes} $obstructed {format "%s %d" $layer [llength $boxes]}] {, }]"
  if {$failures} {
    puts "VIEWS FAIL: $failures faults in the views and reports"
    exit 1
  }
  puts "VIEWS PASS"
  exit 0
}

# ============================================================================
# Block at one corner
# ============================================================================
set corner $::env(CORNER)
set ::clock_tree_built 1

if {$step eq "block"} {
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "no single $group $vt $corner library under $platform"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_db $::env(DESIGN)
  read_spef $::env(SPEF)
  read_sdc $sdc
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  set stream [open $::env(FIGURES) w]

  # reference registers of the port budgets
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$pin vertices] 0]
    set late  [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]
    set early [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]
    puts $stream "reference $clock late [ps $late] early [ps $early]"
  }

  # port paths
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk reg_clk} || $direction ni {input output}} {
      continue
    }
    set value [sta::pin_case_logic_value [sta::find_pin $name]]
    if {$value ne "X"} {
      puts $stream "port $name $direction constant $value"
      continue
    }
    set setup [ps [sta::time_ui_sta [get_property $port slack_max]]]
    set hold  [ps [sta::time_ui_sta [get_property $port slack_min]]]
    puts $stream "port $name $direction setup $setup hold $hold"
  }

  # register clock pins, early and late
  foreach clock {clk reg_clk} {
    set early 1.0
    set late -1.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      foreach time [dict values [::clock_arrival::edges $vertex rise min]] {
        set early [expr {min($early, $time)}]
      }
      foreach time [dict values [::clock_arrival::edges $vertex rise max]] {
        set late [expr {max($late, $time)}]
      }
    }
    set mean [mean_clock_arrival $clock]
    puts $stream "latency $clock min [ps $early] max [ps $late] mean [format %.2f $mean]"
  }
  close $stream
  puts "block figures at $corner written to $::env(FIGURES)"
  exit 0
}

# ============================================================================
# View in a one-instance wrapper
# ============================================================================
set references [dict create]
set latencies  [dict create]
set figures    [dict create]
set constants  {}
foreach line [split [string trim [read_text $::env(FIGURES)]] \n] {
  if {[regexp {^reference (\S+) late ([-0-9.]+) early ([-0-9.]+)$} $line -> clock late early]} {
    dict set references $clock [list $late $early]
  } elseif {[regexp {^port (\S+) (input|output) setup (\S+) hold (\S+)$} $line -> name direction setup hold]} {
    dict set figures $name [list $direction $setup $hold]
  } elseif {[regexp {^port (\S+) (input|output) constant [01]$} $line -> name]} {
    lappend constants $name
  } elseif {[regexp {^latency (\S+) min ([-0-9.]+) max ([-0-9.]+)( mean [-0-9.]+)?$} $line -> clock early late]} {
    dict set latencies $clock [list $early $late]
  } else {
    fail "cannot parse block figure '$line'"
  }
}
foreach clock {clk reg_clk} {
  if {![dict exists $references $clock] || ![dict exists $latencies $clock]} {
    fail "block figures have no reference or latency for $clock"
  }
}
if {![dict size $figures]} {
  fail "block figures hold no port"
}

# ---- Views and wrapper -------------------------------------------------------
# The setup view serves late delays and the hold view early ones, as a top
# reads them, beside the driver cell that the constraints name.
set driver [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]
if {[llength $driver] != 1} {
  error "no single INVBUF LVT $corner library under $platform"
}
read_liberty [lindex $driver 0]
set views [dict create setup $::env(LIBERTY) hold $::env(HOLD_LIBERTY)]
dict for {check liberty} $views {
  if {![file exists $liberty]} {
    puts "FAIL no $check view $liberty"
    puts "VIEW FAIL $corner: the $check view is missing"
    exit 1
  }
  if {![regexp -line {^library \((\S+)\)} [read_text $liberty] -> library]} {
    puts "FAIL $liberty has no library"
    puts "VIEW FAIL $corner: no library in the $check view"
    exit 1
  }
  read_liberty [expr {$check eq "setup" ? "-max" : "-min"}] $liberty
  dict set libraries $check $library
}
set cell [get_lib_cells -quiet [dict get $libraries setup]/nsp]
if {[llength $cell] != 1 || [llength [get_lib_cells -quiet [dict get $libraries hold]/nsp]] != 1} {
  puts "FAIL the views have no single cell nsp each"
  puts "VIEW FAIL $corner: no cell"
  exit 1
}

set names {}
set declarations {}
set connections {}
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus_bit]} {
    continue
  }
  set name [get_name $port]
  set range ""
  regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
  lappend names "  $name"
  lappend declarations "  [get_property $port direction] $range $name;"
  lappend connections "    .$name\($name\)"
}
set wrapper [file rootname $::env(FIGURES)]_wrapper.v
set stream [open $wrapper w]
puts $stream "module nsp_wrapper (\n[join $names ,\n]\n);"
puts $stream [join $declarations \n]
puts $stream "  nsp u_view (\n[join $connections ,\n]\n  );\nendmodule"
close $stream
read_verilog $wrapper
link_design nsp_wrapper

# ---- Constraints -------------------------------------------------------------
# The block's own SDC. Each budget is moved from the reference register
# inside the block to the clock port, by that register's arrival at this
# corner: late for -max, early for -min.
rename set_input_delay  view_set_input_delay
rename set_output_delay view_set_output_delay

proc shifted {command sign arguments} {
  set clock ""
  set sides {}
  set kept {}
  set referenced 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -reference_pin {
        incr index
        set referenced 1
        continue
      }
      -clock {
        incr index
        set clock [lindex $arguments $index]
        lappend kept -clock $clock
        continue
      }
      -min - -max {
        lappend sides [string range $word 1 end]
        continue
      }
    }
    lappend kept $word
  }
  if {!$referenced} {
    $command {*}$arguments
    return
  }
  if {![dict exists $::references $clock]} {
    error "no reference arrival for $clock"
  }
  lassign [dict get $::references $clock] late early
  set delay_index [lsearch -regexp $kept {^-?[0-9.]+$}]
  set delay [lindex $kept $delay_index]
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set offset [expr {$side eq "max" ? $late : $early}]
    lset kept $delay_index [expr {$delay + $sign * $offset}]
    $command -$side {*}$kept
  }
}

proc set_input_delay {args} {
  shifted view_set_input_delay 1 $args
}
proc set_output_delay {args} {
  shifted view_set_output_delay -1 $args
}

read_sdc $sdc

# The views carry the block's OCV, so the top's derates stop at the instance.
set_timing_derate -early 1.0 -cell_delay [get_cells u_view]
set_timing_derate -late  1.0 -cell_delay [get_cells u_view]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ---- Clock latency of the view ---------------------------------------------
# The arrival at the view's clock pin, which holds the driver that the
# constraints name, plus the view's own clock tree path.
set text [read_text [dict get $views setup]]
set view_latency [dict create]
foreach clock {clk reg_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "\n    \}" $text $start]
  if {$start < 0 || $end < 0} {
    fail "view has no pin $clock"
    continue
  }
  set tree [dict create]
  set type ""
  set rising 0
  foreach line [split [string range $text $start $end] \n] {
    regexp {timing_type : (\S+);} $line -> type
    if {[regexp {^\s*cell_rise} $line]} {
      set rising 1
    } elseif {[regexp {^\s*cell_fall} $line]} {
      set rising 0
    }
    if {[regexp {^\s*values\("([-0-9.]+)"\);} $line -> value] && $rising} {
      dict set tree $type $value
    }
  }
  set vertex [lindex [[get_pins u_view/$clock] vertices] 0]
  set early [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]
  set late  [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]
  foreach side {min max} arrival [list $early $late] {
    if {![dict exists $tree ${side}_clock_tree_path]} {
      fail "view has no ${side}_clock_tree_path on $clock"
      continue
    }
    dict set view_latency $clock $side [expr {[ps $arrival] + [dict get $tree ${side}_clock_tree_path]}]
  }
}

# ============================================================================
# Comparison
# ============================================================================
proc interface {name direction} {
  foreach {pattern label} {
    {^s_axis_} s_axis_
    {^m_axis_} m_axis_
    {^s_axil_} s_axil_
    {^scan_}   scan_
    {rst_n$}   reset
  } {
    if {[regexp $pattern $name]} {
      return "$label $direction"
    }
  }
  return "other $direction"
}

set rows [dict create]
set listed 0
dict for {name values} $figures {
  lassign $values direction block_setup block_hold
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "view has no port $name"
    continue
  }
  set view_setup [ps [sta::time_ui_sta [get_property $port slack_max]]]
  set view_hold  [ps [sta::time_ui_sta [get_property $port slack_min]]]
  set group [interface $name $direction]
  foreach check {setup hold} block [list $block_setup $block_hold] view [list $view_setup $view_hold] {
    if {$block eq "none" && $view eq "none"} {
      continue
    }
    if {$block eq "none" || $view eq "none"} {
      set difference none
    } else {
      set difference [format %.2f [expr {$view - $block}]]
    }
    dict lappend rows $group $check [list $name $block $view $difference]
  }
}

puts ""
puts "Views [file tail [dict get $views setup]] and [file tail [dict get $views hold]] against the block at $corner,"
puts "at most $optimism ps better and $pessimism ps worse"
puts ""
puts [format "%-16s %-6s %5s %10s %10s %8s %8s %6s" interface check ports "block ps" "view ps" better worse over]
foreach group [lsort [dict keys $rows]] {
  foreach check {setup hold} {
    set block_worst ""
    set view_worst  ""
    set better 0.0
    set worse  0.0
    set count 0
    set over 0
    foreach {key entry} [dict get $rows $group] {
      if {$key ne $check} {
        continue
      }
      lassign $entry name block view difference
      incr count
      if {$block ne "none" && ($block_worst eq "" || $block < $block_worst)} {
        set block_worst $block
      }
      if {$view ne "none" && ($view_worst eq "" || $view < $view_worst)} {
        set view_worst $view
      }
      if {$difference eq "none" || $difference > $optimism || $difference < -$pessimism} {
        incr over
        if {[incr listed] <= 20} {
          lappend messages "$name $check: block $block ps, view $view ps"
        }
      }
      if {$difference ne "none"} {
        set better [expr {max($better, $difference)}]
        set worse  [expr {min($worse, $difference)}]
      }
    }
    if {$count} {
      puts [format "%-16s %-6s %5d %10s %10s %+8.1f %+8.1f %6d" $group $check $count $block_worst $view_worst $better $worse $over]
    }
  }
}
foreach clock {clk reg_clk} {
  foreach side {min max} index {0 1} {
    if {![dict exists $latencies $clock] || ![dict exists $view_latency $clock $side]} {
      continue
    }
    set block [lindex [dict get $latencies $clock] $index]
    set view  [dict get $view_latency $clock $side]
    set difference [expr {$view - $block}]
    set over [expr {abs($difference) > $optimism}]
    puts [format "%-16s %-6s %5s %10.2f %10.2f %+8.1f %8s %6d" "$clock latency" $side "" $block $view $difference "" $over]
    if {$over} {
      lappend messages [format "%s latency %s: block %.2f ps, view %.2f ps" $clock $side $block $view]
    }
  }
}
puts ""
puts "not compared: [join $constants {, }] (held by case analysis)"
puts ""
if {[info exists messages]} {
  foreach message $messages {
    fail $message
  }
  if {$listed > 20} {
    fail "[expr {$listed - 20}] more port figures differ"
  }
}
if {$failures} {
  puts "VIEW FAIL $corner: $failures faults"
  exit 1
}
puts "VIEW PASS $corner"
exit 0
