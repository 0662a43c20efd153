# ----------------------------------------------------------------------------
# load_design.tcl  slow-corner libraries and one design for the reports
# ----------------------------------------------------------------------------

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set ::env(PLATFORM_DIR) $platform

source $platform/liberty_suppressions.tcl

foreach flavour {L SL} {
  set vt [dict get {L LVT SL SLVT} $flavour]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "no single $group $vt slow library under $platform"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# An .odb from the flow, a DEF, or a gate netlist with its top module.
set design $::env(DESIGN)
if {![file exists $design]} {
  error "no design $design"
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  if {[file extension $design] eq ".def"} {
    read_def $design
  } else {
    read_verilog $design
    link_design $::env(TOP)
  }
}
