# ----------------------------------------------------------------------------
# idle_power.tcl  power of a final netlist from simulated activity
# ----------------------------------------------------------------------------

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
  return $::env($name)
}

set netlist  [require POWER_NETLIST]
set spef     [require POWER_SPEF]
set saif     [require POWER_SAIF]
set scope    [require POWER_SCOPE]
set label    [require POWER_LABEL]
set macro_mw [require POWER_MACRO_MW]
set kit      [require FLOW_HOME]/platforms/asap7/lib/NLDM

foreach file [list $netlist $spef $saif] {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}

# ---- Libraries at TT -----------------------------------------------------------
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $kit/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz] 0]
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $kit/fakeram7_64x256.lib

# ---- Netlist and parasitics ----------------------------------------------------
read_verilog $netlist
link_design nsp
read_spef $spef

# ---- Clocks and ports ----------------------------------------------------------
# Only what sets power is given: clock periods, the mode, and the port drivers
# and loads of the sign-off configuration (BUFx2 driver, 4 fF load).
create_clock -name clk     -period 941  [get_ports clk]
create_clock -name reg_clk -period 1882 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---- Activity ------------------------------------------------------------------
read_saif -scope $scope $saif
report_activity_annotation

# Pins that the simulation did not cover would take default activity and
# make the figure a guess, so more than 5% of them stops the run.
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} continue
  if {[get_nets -quiet -of_objects $pin] eq ""} continue
  if {[lindex [get_property $pin activity] 2] in {saif vcd user}} {
    incr annotated
  } else {
    incr missing
  }
}
set share [expr {100.0 * $missing / max(1, $annotated + $missing)}]
puts [format "%s: pins annotated %d, not annotated %d (%.2f%%)" $label $annotated $missing $share]

# ---- Power -----------------------------------------------------------------------
report_power -digits 4

set macros [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
set macro_count [llength $macros]
set design [sta::design_power [sta::cmd_scene]]
set total_mw [expr {1e3 * [lindex $design 3]}]
set macro_view_mw 0.0
foreach macro $macros {
  set macro_view_mw [expr {$macro_view_mw + 1e3 * [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
}
set added_mw [expr {$macro_count * $macro_mw}]

puts ""
puts "$label:"
puts [format "  cells and macro views   %9.3f mW" $total_mw]
puts [format "  of which macro views    %9.3f mW  (%d macros)" $macro_view_mw $macro_count]
puts [format "  per-macro budget added  %9.3f mW  (%d x %.1f mW)" $added_mw $macro_count $macro_mw]
puts [format "  total                   %9.3f mW" [expr {$total_mw + $added_mw}]]

# ---- Instances -------------------------------------------------------------------
# Same columns as the sign-off table, so that scripts/power_groups.py reads it.
if {[info exists ::env(POWER_TSV)] && $::env(POWER_TSV) ne ""} {
  set table [open $::env(POWER_TSV) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
  }
  close $table
}

if {$share > 5.0} {
  puts "Error: $label: [format %.2f $share]% of pins have no simulated activity"
  exit 1
}
puts "POWER_RESULT $label [format %.3f [expr {$total_mw + $added_mw}]]"
