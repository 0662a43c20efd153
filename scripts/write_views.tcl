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
# Timing views
# ============================================================================
# One corner a session, because with several corners loaded the fast view
# takes the slow clock-to-output.
set corner [dict get {slow SS fast FF} $::env(CORNER)]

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

# ---- Timing model ----------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc, the clock
# port's (55 ps at SS) too, so the model is written without them and the
# integrator's own drivers are counted once.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(NSP_FLOW_DIR)/nsp_func.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name nsp_$corner -cell_name nsp $out/nsp_$corner.lib
