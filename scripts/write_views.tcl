# ----------------------------------------------------------------------------
# write_views.tcl  hand-off views of the routed block
# ----------------------------------------------------------------------------

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set ::env(NSP_FLOW_DIR) [file normalize [file dirname [info script]]/../flow]
set view $::env(VIEW)
set out  $::env(VIEWS)

# ============================================================================
# Extraction
# ============================================================================
# Only when the flow left no SPEF of the final block. extract_parasitics
# alters the database that it runs on, so DESIGN is a copy.
if {$view eq "extract"} {
  read_db $::env(DESIGN)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/nsp.spef
  exit 0
}

# ============================================================================
# Abstract and netlists
# ============================================================================
if {$view eq "abstract"} {
  read_db $::env(DESIGN)
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set die   [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

  # physical-only cells: fill, taps and decaps, which have supply pins only
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal && ![$master isBlock]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/nsp.v
  write_verilog -include_pwr_gnd $out/nsp_physical.v

  # The stock abstract obstructs every layer over the whole block, the
  # implant layers and M8 and M9 too, which covers the M9 supply pins. The
  # obstruction is rewritten as M1 to M7 over the block, where every signal
  # routes, and the block's own M8 straps as drawn, so that the top can
  # reach the M9 pins and route M8 between the straps.
  set stock $out/nsp_stock.lef
  write_abstract_lef -bloat_occupied_layers $stock
  set stream [open $stock]
  set text [read $stream]
  close $stream
  file delete $stock

  set start [string first "  OBS" $text]
  if {$start < 0} {
    error "no OBS section in the abstract"
  }
  lassign $outline x0 y0 x1 y1
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n     RECT  $x0 $y0 $x1 $y1 ;\n"
  }
  append obstruction "    LAYER M8 ;\n"
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          continue
        }
        append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        incr straps
      }
    }
  }
  append obstruction "  END\nEND nsp\n"
  if {!$straps} {
    error "no M8 supply straps in $::env(DESIGN)"
  }

  set stream [open $out/nsp.lef w]
  puts -nonewline $stream [string range $text 0 [expr {$start - 1}]]
  puts -nonewline $stream $obstruction
  puts $stream "\nEND LIBRARY"
  close $stream
  puts "abstract: die $outline, $straps M8 straps, [llength $physical] physical-only masters"
  exit 0
}

# ============================================================================
# Driver into each input pin
# ============================================================================
# A top computes its driver into the pin's whole capacitance, without the
# block's wire. The wire from each input pin is therefore annotated as the
# block's driver and wire less that driver alone, which this step computes
# for the SDC's driver in a netlist of the pins and nothing else.
if {$view eq "drivers"} {
  set corner [dict get {slow SS fast FF} $::env(CORNER)]
  set work $out/work
  set boundary [dict create]
  set capacitance [dict create]
  source $work/boundary_$corner.tcl
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]
  set cell [get_lib_cells */[lindex $driver [expr {[lsearch $driver -lib_cell] + 1}]]]
  foreach lib_pin [get_lib_pins -of_objects $cell] {
    if {[get_property $lib_pin direction] eq "input"} {
      set input [get_name $lib_pin]
    }
  }

  set names [dict keys $boundary]
  set stream [open $work/drivers_$corner.v w]
  puts $stream "module nsp_pins ([join [lmap name $names {string cat "\\$name "}] {, }]);"
  set index 0
  foreach name $names {
    puts $stream "  input \\$name ;"
    puts $stream "  [get_name $cell] load_$index (.$input\(\\$name ));"
    incr index
  }
  puts $stream "endmodule"
  close $stream
  read_verilog $work/drivers_$corner.v
  link_design nsp_pins

  create_clock -name reference -period 1000
  set_driving_cell {*}$driver [all_inputs]
  set_input_delay 0 -clock reference [all_inputs]
  set pin_load [get_property [get_lib_pins [get_name $cell]/$input] capacitance]
  foreach name $names {
    set_load -pin_load [expr {[dict get $capacitance $name] - $pin_load}] [get_ports $name]
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  set stream [open $work/wires_$corner.tcl w]
  set index 0
  foreach name $names {
    set vertex [lindex [[sta::find_pin load_$index/$input] vertices] 0]
    incr index
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        set alone [[$paths next] arrival]
        $paths finish
        dict set lumped $edge $side [expr {$alone * 1e12}]
      }
    }
    dict for {load values} [dict get $boundary $name] {
      foreach edge {rise rise fall fall} side {min max min max} value $values \
              factor [list {*}$net_derate {*}$net_derate] {
        puts $stream [format "set_assigned_delay -net -%s -%s -from \[get_ports {%s}\] -to \[sta::find_pin {%s}\] %.4f" \
          $edge $side $name $load [expr {($value - [dict get $lumped $edge $side]) * $factor}]]
      }
    }
  }
  close $stream
  puts "drivers: [llength $names] input pins"
  exit 0
}

# ============================================================================
# Timing views
# ============================================================================
# One corner a session, because with several corners loaded the fast view
# takes the slow clock-to-output.
set corner [dict get {slow SS fast FF} $::env(CORNER)]
set work   $out/work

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
set ::clock_tree_built 1

# ---- Constraints as read ---------------------------------------------------
# The mode's SDC as sign-off reads it, with the port budgets resolved
# against this corner's mean register arrival.
if {$view eq "sdc"} {
  read_sdc $::env(NSP_FLOW_DIR)/nsp_$::env(MODE).sdc
  write_sdc -no_timestamp $out/nsp_$::env(MODE).sdc
  exit 0
}

# ---- Delays with OCV -------------------------------------------------------
# write_timing_model sets every derate aside while it builds a model, so the
# block's OCV is carried in as annotated delays instead: early delays times
# the early derate, late ones times the late derate. They are computed with
# the drivers and loads of the SDC, as sign-off reads it.
if {$view eq "sdf"} {
  rename set_timing_derate sdc_set_timing_derate
  set derates [dict create]
  proc set_timing_derate {args} {
    sdc_set_timing_derate {*}$args
    set cells ""
    foreach word $args {
      switch -- $word {
        -early - -late {
          set side [string range $word 1 end]
        }
        -cell_delay - -net_delay {
          set type [string range $word 1 end]
        }
        default {
          if {[string is double -strict $word]} {
            set factor $word
          } elseif {[string match -* $word]} {
            error "set_timing_derate $word is not carried into the timing views"
          } else {
            set cells [lmap cell $word {get_name $cell}]
            if {![llength $cells]} {
              error "set_timing_derate on no library cell"
            }
          }
        }
      }
    }
    foreach cell [expr {$cells eq "" ? "*" : $cells}] {
      dict set ::derates $type $side $cell $factor
    }
  }
  rename set_driving_cell sdc_set_driving_cell
  set drivers {}
  proc set_driving_cell {args} {
    uplevel 1 [linsert $args 0 sdc_set_driving_cell]
    lappend ::drivers [lrange $args 0 end-1]
  }
  read_sdc $::env(NSP_FLOW_DIR)/nsp_func.sdc
  if {[llength [lsort -unique $drivers]] != 1} {
    error "the inputs have more than one kind of driver: $drivers"
  }
  write_sdf -digits 6 -no_timestamp -no_version $work/raw_$corner.sdf

  # Input pins: the driver's slew for the model, and for the driver step the
  # driver, the net derates and the capacitance that a top's driver sees
  set stream [open $work/ports_$corner.tcl w]
  set pins [open $work/boundary_$corner.tcl w]
  puts $pins "set driver {[lindex $drivers 0]}"
  puts $pins "set net_derate {[dict get $derates net_delay early *] [dict get $derates net_delay late *]}"
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    foreach side {max min} {
      foreach edge {rise fall} {
        puts $stream [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" \
          $edge $side [get_property $pin slew_${side}_$edge] $name]
      }
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {[$edges has_next]} {
      set net [[[$edges next] to_pin] net]
      puts $pins [format "dict set capacitance {%s} %.6f" $name \
        [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]]
    }
    $edges finish
  }
  close $stream

  # A pin's interconnect holds the driver's delay, which the top counts
  # itself: it is kept apart for the driver step. The timing checks are left
  # out, because the reader merges their conditions, scan enable among them.
  set raw [open $work/raw_$corner.sdf]
  set stream [open $work/nsp_$corner.sdf w]
  set celltype ""
  set scaled 0
  set checks 0
  set pattern {\(([-0-9.]+)::([-0-9.]+)\)}
  while {[gets $raw line] >= 0} {
    if {$line eq "  (TIMINGCHECK"} {
      set checks 1
      continue
    }
    if {$checks} {
      set checks [expr {$line ne "  )"}]
      continue
    }
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> celltype]} {
      puts $stream $line
      continue
    }
    if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) } $line -> from to]} {
      set type net_delay
    } elseif {[string match {*(IOPATH *} $line]} {
      set type cell_delay
    } else {
      puts $stream $line
      continue
    }
    foreach side {early late} {
      set factors [dict get $derates $type $side]
      set $side [expr {[dict exists $factors $celltype] ? [dict get $factors $celltype] : [dict get $factors *]}]
    }

    set values [regexp -all -inline $pattern $line]
    regsub -all $pattern $line \x01 template
    if {[regexp {\([-0-9.]} $template]} {
      error "delay in an unexpected form: $line"
    }

    # one delay where rise and fall are equal
    if {$type eq "net_delay" && [string first / $from] < 0} {
      if {[llength $values] == 3} {
        lappend values {*}$values
      }
      lassign $values - rise_min rise_max - fall_min fall_max
      puts $pins [list dict set boundary $from [regsub -all {\\} $to {}] \
        [list $rise_min $rise_max $fall_min $fall_max]]
      continue
    }
    set parts [split $template \x01]
    set text [lindex $parts 0]
    set index 1
    foreach {whole min max} $values {
      append text [format "(%.6f::%.6f)" [expr {$min * $early}] [expr {$max * $late}]] [lindex $parts $index]
      incr index
    }
    puts $stream $text
    incr scaled
  }
  close $raw
  close $stream
  close $pins
  file delete $work/raw_$corner.sdf
  puts "sdf: $scaled delay lines derated, [dict size [dict get $derates cell_delay early]] cell derates"
  exit 0
}

# ---- Setup and hold views ----------------------------------------------------
# The model is written from the annotated delays, without the SDC's drivers,
# loads, derates and port budgets. Its clock-to-output arcs are late delays,
# so it serves setup. The hold view is the same model with each
# clock-to-output arc moved to the early delay.
foreach command {set_driving_cell set_load set_timing_derate set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}

# Ports with a max delay that ignores clock latency, their clocks, and the
# output loads
set ignoring {}
set clocked [dict create]
set loads [dict create]
proc set_load {args} {
  foreach port [lindex $args end] {
    dict set ::loads [get_full_name $port] [lindex $args end-1]
  }
}
proc set_input_delay {args} {
  set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
  foreach port [lindex $args end] {
    dict set ::clocked [get_full_name $port] $clock
  }
}
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
  uplevel 1 [linsert $args 0 sdc_set_max_delay]
  if {"-ignore_clock_latency" in $args} {
    foreach port [lindex $args [expr {[lsearch $args -from] + 1}]] {
      lappend ::ignoring [get_full_name $port]
    }
  }
}
read_sdc $::env(NSP_FLOW_DIR)/nsp_func.sdc
source $work/ports_$corner.tcl

# Conditional arcs that the libraries do not name take the least early and
# the greatest late delay of their conditions. read_sdf -cond_use stops on a
# fault in its own argument check here, so the reader is called directly.
sta::read_sdf_file $work/nsp_$corner.sdf "" [sta::cmd_scene] 0 0 min_max
set_clock_latency -source 0 [all_clocks]
report_annotated_delay -cell -net -from_in_ports -to_out_ports

# input pins' wires from the driver step
source $work/wires_$corner.tcl

set setup_view $out/nsp_${corner}_setup.lib
write_timing_model -library_name nsp_${corner}_setup -cell_name nsp $setup_view

# ---- Early clock-to-output ---------------------------------------------------
# {clock edge rise|fall} -> seconds from the launching clock edge to the port
proc output_arrivals {name side} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set found [dict create]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
        continue
      }
      set launch [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      set key [list $clock $launch $edge]
      if {[dict exists $found $key]} {
        set time [tcl::mathfunc::$side $time [dict get $found $key]]
      }
      dict set found $key $time
    }
    $paths finish
  }
  return $found
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set changes [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set late [output_arrivals $name max]
  dict for {key early} [output_arrivals $name min] {
    lassign $key clock launch edge
    if {![dict exists $late $key]} {
      error "$name has an early $edge arrival from $clock and no late one"
    }
    set shift [expr {($early - [dict get $late $key]) * 1e12}]
    set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0.0}]
    dict set changes setup $name $clock $launch cell_$edge [list unload $load]
    dict set changes hold $name $clock $launch cell_$edge [list add $shift unload $load]
  }
}

# ---- Resets ------------------------------------------------------------------
# The model turns a max delay that ignores clock latency into a setup arc
# with the capture latency taken off. Each such arc is set to the delay from
# the pin to the synchronizer plus its setup time, so that the top can bound
# it with the same max delay.
foreach name [lsort -unique $ignoring] {
  set clock [dict get $clocked $name]
  sdc_set_input_delay 0 -clock $clock [get_ports $name]
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay max]
    if {[llength $ends] != 1} {
      error "no single max delay path from $name"
    }
    set end [lindex $ends 0]
    set arc [expr {([$end data_arrival_time] + [$end margin]) * 1e12}]
    foreach kind {setup hold} {
      dict set changes $kind $name $clock setup_rising ${edge}_constraint [list set $arc]
    }
    puts [format "reset %s %s: %.2f ps to the synchronizer, arc %.2f ps" $name $edge \
      [expr {[$end data_arrival_time] * 1e12}] $arc]
  }
}

# ---- Both views ------------------------------------------------------------------
# A table of the model at one load, linear between and beyond its points as
# the timer reads it
proc interpolate {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $load > [lindex $index [expr {$point + 1}]]} {incr point} {}
  lassign [lrange $index $point [expr {$point + 1}]] x0 x1
  lassign [lrange $values $point [expr {$point + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Each change must meet exactly one table of the model. The setup view's
# clock-to-output is taken back by what its table adds for the SDC's load,
# which the late delays already hold.
proc write_view {source target library comment changes} {
  set stream [open $source]
  set lines [split [read $stream] \n]
  close $stream
  set done [dict create]
  set pin ""
  set related ""
  set type ""
  set table ""
  set result {}
  foreach line $lines {
    if {[regexp {^library \(\S+\) \{$} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^(\s*)comment\s+:} $line -> indent]} {
      set line "${indent}comment : \"$comment\";"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set capacitance 0.0
    } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
      set index [split [string map {" " ""} $index] ,]
    } elseif {[regexp {^\s*related_pin : "(\S+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]
              && [dict exists $changes $pin $related $type $table]} {
      set values [split $values ,]
      foreach {operation amount} [dict get $changes $pin $related $type $table] {
      switch -- $operation {
        add {
          set values [lmap value $values {expr {$value + $amount}}]
        }
        set {
          set values [lmap value $values {expr {$amount}}]
        }
        unload {
          set offset [expr {[interpolate $index $values [expr {$capacitance + $amount}]]
                            - [interpolate $index $values $capacitance]}]
          set values [lmap value $values {expr {$value - $offset}}]
        }
      }
      }
      set values [lmap value $values {format %.5f $value}]
      set line $head[join $values ,]$tail
      dict incr done [list $pin $related $type $table]
    }
    lappend result $line
  }
  dict for {pin clocks} $changes {
    dict for {related types} $clocks {
      dict for {type tables} $types {
        foreach table [dict keys $tables] {
          set key [list $pin $related $type $table]
          if {![dict exists $done $key] || [dict get $done $key] != 1} {
            error "$source: no single $type $table of $pin to $related"
          }
        }
      }
    }
  }
  set stream [open $target w]
  puts -nonewline $stream [join $result \n]
  close $stream
}

write_view $setup_view $out/nsp_${corner}_hold.lib nsp_${corner}_hold \
  "nsp at $corner for hold: early delays with the block's OCV" [dict get $changes hold]
write_view $setup_view $setup_view nsp_${corner}_setup \
  "nsp at $corner for setup: late delays with the block's OCV" [dict get $changes setup]
puts "views: nsp_${corner}_setup.lib, nsp_${corner}_hold.lib, [dict size [dict get $changes hold]] ports moved to early delays"
