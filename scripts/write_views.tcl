# ----------------------------------------------------------------------------
# write_views.tcl  hand-off views of the routed block
# ----------------------------------------------------------------------------
# One corner a session, because with several corners loaded the fast view
# takes the slow clock-to-output.

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set corner $::env(CORNER)
set out    $::env(VIEWS)
set suffix [dict get {slow SS fast FF} $corner]

source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "no single $group $vt $suffix library under $platform"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $::env(DESIGN)
read_spef $::env(SPEF)

# The views carry no port driver, so that the integrator's own driver is
# counted once. The constraints are written out with their budgets resolved.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::env(NSP_FLOW_DIR) [file normalize [file dirname [info script]]/../flow]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc $::env(NSP_FLOW_DIR)/nsp_$mode.sdc
write_sdc -no_timestamp $out/nsp_$mode.sdc
if {$mode ne "func"} {
  exit 0
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name nsp_$suffix $out/nsp_$suffix.lib

# Corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/nsp.lef
  write_verilog $out/nsp.v
}
